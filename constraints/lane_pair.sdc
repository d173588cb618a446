# =============================================================================
# lane_pair.sdc : lane pair constraints by mode
# =============================================================================
# Times in ps, loads in fF. MODE is func, shift or layout (func timing with
# scan_en left free, so that repair in the layout also fixes the shift paths).
set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
if {$mode ni {func shift layout}} {
    error "lane_pair.sdc: MODE is func, shift or layout, not $mode"
}

# -----------------------------------------------------------------------------
# Clock
# -----------------------------------------------------------------------------
set period [dict get {func 1000 layout 1000 shift 10000} $mode]
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
# Hold repair in the layout aims its margin past the uncertainty
set hold_repair_margin [expr {[info exists ::hold_repair_margin] ? $::hold_repair_margin : 0}]
set_clock_uncertainty -hold [expr {8 + $hold_repair_margin}] [get_clocks clk]

# -----------------------------------------------------------------------------
# Scan enable
# -----------------------------------------------------------------------------
if {$mode eq "func"} {
    # Functional mode holds the scan multiplexers on their data inputs
    set_case_analysis 0 [get_ports scan_en]
} elseif {$mode eq "shift"} {
    # Shift mode holds the scan multiplexers on the chain inputs
    set_case_analysis 1 [get_ports scan_en]
}

# -----------------------------------------------------------------------------
# Drive, load and derates
# -----------------------------------------------------------------------------
# Timing views are written without the driver, because the timing model
# would add its delay to every arc of the clock port.
if {![info exists ::env(SDC_FOR_VIEWS)]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# The memories have a typical view only, so they carry twice the derate
set memories [get_lib_cells {*/fakeram7_256x34 */fakeram7_128x64 */fakeram_256x128}]
set_timing_derate -early -cell_delay 0.90 $memories
set_timing_derate -late  -cell_delay 1.10 $memories
set_timing_derate -early -cell_check 1.10 $memories
set_timing_derate -late  -cell_check 1.10 $memories

# -----------------------------------------------------------------------------
# Port budgets against the mean clock arrival
# -----------------------------------------------------------------------------
source /opt/signoff/sdc.tcl
set clock [at_mean_arrival clk]

# Budgets are one set for all four instances, chained so that every output
# window, moved by the channel and the clock offset that the top allows
# between instances, lies inside the window of the input that it feeds, as
# the plan derives. An input's minimum lies a few ps above the earliest
# arrival that its registers hold without delay cells. A minimum (hold) and
# a maximum (setup) input delay bound an input's arrival; at an output the
# window runs from the hold uncertainty less the minimum output delay to the
# period less the setup uncertainty and the maximum output delay. The top
# delays every input that it drives, lane pair 0's bus_in among them, until
# it meets the minimum here. The scan inputs keep the top ports' hold budget
# of 0, and scan_en, which has no timed path in either mode, keeps the
# plan's budget. In shift the maximum of an input is the top's 2.0 ns, or
# the flat arrival and margin where the top's own ports feed the pin, and
# an output's follows the input that it feeds.
#                  min    max  shift
set budgets {
    core_rst        16    620   2000
    west_in         20    400   2000
    hold_in         20    390   2000
    table_in        20    480   2000
    port_open      -30    760   2000
    port_floor     -25    750   2000
    verdict_out    -20    730   2000
    event_out      -55    690   8010
    bus_in          28    820   2270
    bus_out        -50    620   7740
    scan_in          0    790   2300
    scan_enable      0    400   2000
    scan_out       -20    610   2500
}

set groups [dict create \
    core_rst    {in  core_rst} \
    west_in     {in  acc_*} \
    hold_in     {in  hold_*} \
    table_in    {in  tw_*} \
    port_open   {out port_open*} \
    port_floor  {out port_floor*} \
    verdict_out {out vrd_*} \
    event_out   {out evt_*} \
    bus_in      {in  bus_in*} \
    bus_out     {out bus_out*} \
    scan_in     {in  scan_in*} \
    scan_enable {in  scan_en} \
    scan_out    {out scan_out*}]

foreach {group floor limit shift_limit} $budgets {
    if {$mode eq "shift"} {
        set limit $shift_limit
    }
    lassign [dict get $groups $group] direction patterns
    set ports [get_ports $patterns]
    if {$direction eq "in"} {
        set_input_delay  {*}$clock -max $limit $ports
        set_input_delay  {*}$clock -min $floor $ports
    } else {
        set_output_delay {*}$clock -max $limit $ports
        set_output_delay {*}$clock -min $floor $ports
    }
}

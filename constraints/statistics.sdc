# =============================================================================
# statistics.sdc : statistics constraints by mode
# =============================================================================
# Times in ps, loads in fF. MODE is func, shift or layout (func timing with
# scan_en left free, so that repair in the layout also fixes the shift paths).
set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
if {$mode ni {func shift layout}} {
    error "statistics.sdc: MODE is func, shift or layout, not $mode"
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

# The counter banks have a typical view only, so they carry twice the derate
set memories [get_lib_cells */fakeram_256x128]
set_timing_derate -early -cell_delay 0.90 $memories
set_timing_derate -late  -cell_delay 1.10 $memories
set_timing_derate -early -cell_check 1.10 $memories
set_timing_derate -late  -cell_check 1.10 $memories

# -----------------------------------------------------------------------------
# Port budgets against the mean clock arrival
# -----------------------------------------------------------------------------
source /opt/signoff/sdc.tcl
set clock [at_mean_arrival clk]

# Budgets chained with the lane pair's and the top's, as the plan derives:
# the lane pairs' event window, moved by the channel and the clock offset
# that the top allows between partitions, lies inside event_in's, and an
# input's minimum lies a few ps above the earliest arrival that its
# registers hold without delay cells. A minimum (hold) and a maximum (setup)
# input delay bound an input's arrival; at an output the window is the hold
# uncertainty less the minimum output delay to the period less the setup
# uncertainty and the maximum output delay. The scan inputs come from the
# top's ports, whose hold budget of 0 they keep, and scan_en, which has no
# timed path in either mode, keeps the plan's budget. In shift the maximum
# is the top's 2.0 ns, or the flat arrival and margin where the top's own
# ports feed the pins. Every port is on the west edge.
#                  min    max  shift
set budgets {
    core_rst        22    500   2000
    event_in        33    320   2000
    command_in      15    490   2000
    response_out   -25    750   2000
    ready_out      -20    780   2000
    scan_in          0    770   2280
    scan_enable      0    500   2000
    scan_out       -20    630   2500
}

set groups [dict create \
    core_rst     {in  core_rst} \
    event_in     {in  evt_*} \
    command_in   {in  cnt_req_*} \
    response_out {out cnt_rsp_*} \
    ready_out    {out stats_ready} \
    scan_in      {in  scan_in*} \
    scan_enable  {in  scan_en} \
    scan_out     {out scan_out*}]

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

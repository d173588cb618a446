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
set_clock_uncertainty -hold 8 [get_clocks clk]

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

# Every port is on the west edge. Event links leave a lane pair by 450 ps and
# cross at most 12 um of channel, so 500 ps holds for all eight. Counter
# commands and the core reset come from the top's west strip through the
# channel between lane pairs 1 and 2 (about 150 um with repeaters), and the
# responses return the same way, so they get the same 500 ps in and 550 ps out.
#
# Every functional input is driven by a flop in a lane pair or the top, and
# those levels hold their outputs for 20 ps after the clock, as the outputs
# here do. Scan ports keep 0, because they come from the top's ports.
# The bound holds in shift too, because the timer still times the scan
# flops' data pins there.
set inputs [get_ports {core_rst evt_* cnt_req_*}]
set outputs [get_ports {cnt_rsp_* stats_ready}]
set scan_inputs [get_ports {scan_in* scan_en}]
set scan_outputs [get_ports {scan_out*}]
set budgets [dict get {
    func   {in 500 out 550}
    layout {in 500 out 550}
    shift  {in 2000 out 2000}
} $mode]
set hold 20

# West edge
set_input_delay  {*}$clock -max [dict get $budgets in] $inputs
set_input_delay  {*}$clock -min $hold $inputs
set_output_delay {*}$clock -max [dict get $budgets out] $outputs
set_output_delay {*}$clock -min [expr {-$hold}] $outputs

# Scan
set_input_delay  {*}$clock -max [dict get $budgets in] $scan_inputs
set_input_delay  {*}$clock -min 0 $scan_inputs
set_output_delay {*}$clock -max [dict get $budgets out] $scan_outputs
set_output_delay {*}$clock -min 0 $scan_outputs

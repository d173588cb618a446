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

# Budgets are one set for all four instances. West inputs come from flops in
# the top's west strip, one channel away: clock to output and about 30 um of
# wire take under 150 ps, so 400 ps leaves the top room for fan-out and the
# lane pair 570 ps to its input registers. West outputs feed the top's accept
# logic (a 48-bit compare on port_floor), so they must be out by 450 ps. The
# event links leave by 450 ps and cross a channel of at most 12 um into
# statistics, whose input budget is 500 ps.
#
# Every functional port is a flop's output, here or in the driving level,
# so each output holds its old value for at least 20 ps after the clock and
# each input may count on that. The top meets the same bound at lane pair
# 0's bus_in, which it takes from its own port. Scan ports keep 0, because
# they come from the top's ports.
# The bound holds in shift too, because the timer still times the scan
# flops' data pins there.
set west_inputs [get_ports {core_rst acc_* hold_* tw_*}]
set west_outputs [get_ports {port_open* port_floor* vrd_*}]
set east_outputs [get_ports {evt_*}]
set scan_inputs [get_ports {scan_in* scan_en}]
set scan_outputs [get_ports {scan_out*}]
set budgets [dict get {
    func   {west_in 400 west_out 550 east_out 550 bus_in 600 bus_out 550 scan_in 400 scan_out 550}
    layout {west_in 400 west_out 550 east_out 550 bus_in 600 bus_out 550 scan_in 400 scan_out 550}
    shift  {west_in 2000 west_out 2000 east_out 2000 bus_in 2000 bus_out 2000 scan_in 2000 scan_out 2000}
} $mode]
set hold 20

# West edge
set_input_delay  {*}$clock -max [dict get $budgets west_in] $west_inputs
set_input_delay  {*}$clock -min $hold $west_inputs
set_output_delay {*}$clock -max [dict get $budgets west_out] $west_outputs
set_output_delay {*}$clock -min [expr {-$hold}] $west_outputs

# East edge
set_output_delay {*}$clock -max [dict get $budgets east_out] $east_outputs
set_output_delay {*}$clock -min [expr {-$hold}] $east_outputs

# North and south edges: the bus station
set_input_delay  {*}$clock -max [dict get $budgets bus_in] [get_ports bus_in*]
set_input_delay  {*}$clock -min $hold [get_ports bus_in*]
set_output_delay {*}$clock -max [dict get $budgets bus_out] [get_ports bus_out*]
set_output_delay {*}$clock -min [expr {-$hold}] [get_ports bus_out*]

# Scan
set_input_delay  {*}$clock -max [dict get $budgets scan_in] $scan_inputs
set_input_delay  {*}$clock -min 0 $scan_inputs
set_output_delay {*}$clock -max [dict get $budgets scan_out] $scan_outputs
set_output_delay {*}$clock -min 0 $scan_outputs

# =============================================================================
# impairment_engine.sdc : top-level constraints by mode
# =============================================================================
# Times in ps, loads in fF. MODE is func, shift or layout (func timing with
# scan_en left free, so that repair in the layout also fixes the shift paths).
set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
if {$mode ni {func shift layout}} {
    error "impairment_engine.sdc: MODE is func, shift or layout, not $mode"
}

# -----------------------------------------------------------------------------
# Clocks
# -----------------------------------------------------------------------------
set period [dict get {func 1000 layout 1000 shift 10000} $mode]
create_clock -name clk -period $period [get_ports clk]

# axi_clk rises on every second rising edge of clk at the pins, so both are
# created in phase and every path between them is timed synchronously.
set axi_period [dict get {func 2000 layout 2000 shift 10000} $mode]
create_clock -name axi_clk -period $axi_period [get_ports axi_clk]

set_clock_uncertainty -setup 30 [get_clocks {clk axi_clk}]
# Hold repair in the layout aims its margin past the uncertainty, and a
# margin more on the paths between the two clocks
set hold_repair_margin [expr {[info exists ::hold_repair_margin] ? $::hold_repair_margin : 0}]
set crossing_repair_margin [expr {[info exists ::crossing_repair_margin] ? $::crossing_repair_margin : 0}]
set_clock_uncertainty -hold [expr {8 + $hold_repair_margin}] [get_clocks {clk axi_clk}]

# The pin-to-pin skew between the two clocks may reach 25 ps at any corner,
# so paths between them carry that much more on setup and hold.
set_clock_uncertainty -from clk -to axi_clk -setup 55
set_clock_uncertainty -from clk -to axi_clk -hold [expr {33 + $hold_repair_margin + $crossing_repair_margin}]
set_clock_uncertainty -from axi_clk -to clk -setup 55
set_clock_uncertainty -from axi_clk -to clk -hold [expr {33 + $hold_repair_margin + $crossing_repair_margin}]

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
# would add its delay to every arc of the clock ports.
if {![info exists ::env(SDC_FOR_VIEWS)]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# -----------------------------------------------------------------------------
# Port budgets against the mean clock arrival
# -----------------------------------------------------------------------------
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set axi [at_mean_arrival axi_clk]

set budgets [dict get {
    func   {desc_in 450 verdict_out 400 axi_in 800 axi_out 900 bus_in 550 bus_out 500 scan_in 500 scan_out 500}
    layout {desc_in 450 verdict_out 400 axi_in 800 axi_out 900 bus_in 550 bus_out 500 scan_in 500 scan_out 500}
    shift  {desc_in 2000 verdict_out 2000 axi_in 2000 axi_out 2000 bus_in 2000 bus_out 2000 scan_in 2000 scan_out 2000}
} $mode]

# West edge: descriptors and verdicts
set stream_inputs [get_ports {desc_valid* desc_flow* desc_length* desc_arrival* desc_handle*
                              desc_loss_profile* desc_delay_profile* desc_reorder* verdict_ready*}]
set stream_outputs [get_ports {desc_ready* verdict_valid* verdict_handle* verdict_drop* verdict_release*}]
set_input_delay  {*}$core -max [dict get $budgets desc_in] $stream_inputs

# Hold repair in the layout may aim the stream inputs further past the
# top's own register mean (input_hold_margin of the layout settings),
# since flat timing counts their budget from the mean of every register of
# the block, where the partitions' registers can lie earlier
set input_repair_margin [expr {$hold_repair_margin > 0 && [info exists ::input_hold_margin] ? $::input_hold_margin : 0}]
set_input_delay  {*}$core -min [expr {-$input_repair_margin}] $stream_inputs
set_output_delay {*}$core -max [dict get $budgets verdict_out] $stream_outputs
set_output_delay {*}$core -min 0 $stream_outputs

# West edge: AXI4-Lite
set axi_inputs [get_ports {axi_awaddr* axi_awvalid axi_wdata* axi_wstrb* axi_wvalid axi_bready
                           axi_araddr* axi_arvalid axi_rready}]
set axi_outputs [get_ports {axi_awready axi_wready axi_bresp* axi_bvalid axi_arready axi_rdata* axi_rresp* axi_rvalid}]
set_input_delay  {*}$axi -max [dict get $budgets axi_in] $axi_inputs
set_input_delay  {*}$axi -min 0 $axi_inputs
set_output_delay {*}$axi -max [dict get $budgets axi_out] $axi_outputs
set_output_delay {*}$axi -min 0 $axi_outputs

# North and south edges: the bus
set_input_delay  {*}$core -max [dict get $budgets bus_in] [get_ports bus_in*]
set_input_delay  {*}$core -min 0 [get_ports bus_in*]
set_output_delay {*}$core -max [dict get $budgets bus_out] [get_ports bus_out*]
set_output_delay {*}$core -min 0 [get_ports bus_out*]

# West edge: scan, where chain 23 holds the axi_clk flops alone
set core_scan_inputs [get_ports scan_en]
set core_scan_outputs {}
for {set chain 0} {$chain < 23} {incr chain} {
    lappend core_scan_inputs {*}[get_ports "scan_in\[$chain\]"]
    lappend core_scan_outputs {*}[get_ports "scan_out\[$chain\]"]
}
set_input_delay  {*}$core -max [dict get $budgets scan_in] $core_scan_inputs
set_input_delay  {*}$core -min 0 $core_scan_inputs
set_output_delay {*}$core -max [dict get $budgets scan_out] $core_scan_outputs
set_output_delay {*}$core -min 0 $core_scan_outputs
set_input_delay  {*}$axi -max [dict get $budgets scan_in] [get_ports {scan_in[23]}]
set_input_delay  {*}$axi -min 0 [get_ports {scan_in[23]}]
set_output_delay {*}$axi -max [dict get $budgets scan_out] [get_ports {scan_out[23]}]
set_output_delay {*}$axi -min 0 [get_ports {scan_out[23]}]

# -----------------------------------------------------------------------------
# Asynchronous resets
# -----------------------------------------------------------------------------
# Each reset pin enters a plain two-flop synchroniser of its own domain, so it
# has no port budget: one clk period bounds its wire to the first stage, and
# the synchroniser takes the place of a hold check.
set_max_delay -ignore_clock_latency 1000 -from [get_ports {rst_n axi_rst_n}]
set_false_path -hold -from [get_ports {rst_n axi_rst_n}]

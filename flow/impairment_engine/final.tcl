# =============================================================================
# final.tcl : top-level fill, final DEF, netlist and parasitics
# =============================================================================
source $::env(FLOW_DIR)/common/design.tcl
source $::env(FLOW_DIR)/common/grid.tcl
source $::env(FLOW_DIR)/common/report.tcl
source $::env(FLOW_DIR)/common/clock.tcl
source $::env(FLOW_DIR)/impairment_engine/settings.tcl
source $::env(FLOW_DIR)/impairment_engine/partitions.tcl
source $::env(FLOW_DIR)/impairment_engine/clocks.tcl
source $::env(FLOW_DIR)/impairment_engine/route.tcl

open_stage 8_trim $timing_corners

# -----------------------------------------------------------------------------
# Fill
# -----------------------------------------------------------------------------
filler_placement $filler_cells
connect_supplies
check_placement
save_stage 9_final

# The DEF is written before extraction, which drops the router's patches
set final_dir $::env(FINAL_DIR)
file mkdir $final_dir
write_def $final_dir/$::level.def
write_verilog -remove_cells [concat TAPCELL_ASAP7_75t_R $filler_cells] $final_dir/$::level.v

# -----------------------------------------------------------------------------
# Checks
# -----------------------------------------------------------------------------
drt::check_drc -output_file $::route_dir/final_drc.rpt
set violations [count_route_violations $::route_dir/final_drc.rpt]
write_route_record final_drc.txt [list "violations $violations"]
puts "route: $violations violations after fill"

# -----------------------------------------------------------------------------
# Extracted timing
# -----------------------------------------------------------------------------
# The kit has one set of extraction rules, so one SPEF serves both corners.
# It is read back by corner, so that each corner's timing is annotated.
update_partition_models
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_supply_layer_rc
extract_layout $final_dir/$::level.spef $timing_corners
# The port budgets count from the mean clock arrival, which the constraints
# take when they are read, so they are read again on the extracted routes.
# Read before extraction, a west input read hold 5.6 ps short (run F10).
read_constraints
set_propagated_clock [all_clocks]
report_partition_clocks final
report_clock_tree final $timing_corners
report_corner_timing final $timing_corners
report_design_area

set over [limit_violations]
if {$violations > 0 || $over > 0} {
    error "final: $violations routing violations, $over pins over their slew or load limit"
}

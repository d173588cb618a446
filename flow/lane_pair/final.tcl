# =============================================================================
# final.tcl : lane pair fill, final DEF and extracted timing
# =============================================================================
source $::env(FLOW_DIR)/common/design.tcl
source $::env(FLOW_DIR)/common/grid.tcl
source $::env(FLOW_DIR)/common/clock.tcl
source $::env(FLOW_DIR)/common/report.tcl
source $::env(FLOW_DIR)/lane_pair/settings.tcl

open_stage 8_trim $repair_corners
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

# -----------------------------------------------------------------------------
# Fill
# -----------------------------------------------------------------------------
# The pin bands' partial blockages only steer placement. Fill must cover
# them too, or the n-wells of the rows between them lose their taps.
foreach blockage [[ord::get_db_block] getBlockages] {
    odb::dbBlockage_destroy $blockage
}
filler_placement $filler_cells
connect_supplies
check_placement
save_stage 9_final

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
# One extraction serves both corners, since the kit has one set of rules. It
# is read back by corner, so that each corner's timing is annotated alike.
extract_layout $::route_dir/final.spef $repair_corners
report_clock_tree final $repair_corners
report_corner_timing final $repair_corners
report_design_area

set over [limit_violations]
if {$violations > 0 || $over > 0} {
    error "final: $violations routing violations, $over pins over their slew or load limit"
}

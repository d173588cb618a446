# =============================================================================
# final.tcl : statistics fill, final DEF and extracted timing
# =============================================================================
source $::env(FLOW_DIR)/common/design.tcl
source $::env(FLOW_DIR)/common/grid.tcl
source $::env(FLOW_DIR)/common/clock.tcl
source $::env(FLOW_DIR)/common/report.tcl
source $::env(FLOW_DIR)/statistics/settings.tcl

open_stage 8_detailed_route $repair_corners

# -----------------------------------------------------------------------------
# Hold repair on the extracted routes
# -----------------------------------------------------------------------------
# Delay cells go only where the extracted routes still miss the final
# margin, and their wires are routed as an ECO
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx* DFFLQ* DHL* DLL*}
unset_dont_use $hold_cells
extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
write_spef $::route_dir/routed.spef
foreach corner $repair_corners {
    read_spef -corner $corner $::route_dir/routed.spef
}
set before [llength [get_cells -filter "ref_name =~ HB*"]]
repair_hold $final_hold_margin $hold_buffer_percent
set added [expr {[llength [get_cells -filter "ref_name =~ HB*"]] - $before}]
puts "timing: $added delay cells added on the extracted routes"
write_route_record final_hold_repair.txt [list "delay_cells_added $added"]
if {$added > 0} {
    detailed_placement
    connect_supplies
    check_placement
    lassign [split $signal_layers -] bottom_layer top_layer
    detailed_route -output_drc $::route_dir/final_hold_drc.rpt \
        -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1
    set violations [count_route_violations $::route_dir/final_hold_drc.rpt]
    if {$violations > 0} {
        error "final: $violations violations after routing the delay cells"
    }
}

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
extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
write_spef $::route_dir/final.spef
foreach corner $repair_corners {
    read_spef -corner $corner $::route_dir/final.spef
}
report_clock_tree final $repair_corners
report_corner_timing final $repair_corners
report_design_area

if {$violations > 0} {
    error "final: $violations routing violations"
}

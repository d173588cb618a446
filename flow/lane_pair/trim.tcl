# =============================================================================
# trim.tcl : lane pair hold repair and delay cell trim
# =============================================================================
source $::env(FLOW_DIR)/common/design.tcl
source $::env(FLOW_DIR)/common/grid.tcl
source $::env(FLOW_DIR)/common/report.tcl
source $::env(FLOW_DIR)/common/delay_trim.tcl
source $::env(FLOW_DIR)/lane_pair/settings.tcl

open_stage 8_detailed_route $repair_corners
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx* DFFLQ* DHL* DLL*}

# -----------------------------------------------------------------------------
# Hold repair on the extracted routes
# -----------------------------------------------------------------------------
# Delay cells go only where the extracted routes still miss the final
# margin, and their wires are routed as an ECO
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers
extract_layout $::route_dir/routed.spef $repair_corners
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
# Delay cell trim
# -----------------------------------------------------------------------------
# After the last repair every delay cell is judged on the extracted routes.
# One goes, or takes a smaller size, where its paths keep the hold margin
# at both corners without it. The changes are routed as an ECO and the
# extraction is read back by corner.
extract_layout $::route_dir/repaired.spef $repair_corners
trim_delay_cells $hold_cells $final_hold_margin $trim_guard $repair_corners $::route_dir/delay_trim.txt
route_delay_cell_changes $final_hold_margin $hold_buffer_percent $repair_corners $signal_layers delay_trim

save_stage 8_trim

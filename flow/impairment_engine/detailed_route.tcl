# =============================================================================
# detailed_route.tcl : top-level detailed routing
# =============================================================================
source $::env(FLOW_DIR)/common/design.tcl
source $::env(FLOW_DIR)/common/grid.tcl
source $::env(FLOW_DIR)/common/report.tcl
source $::env(FLOW_DIR)/common/clock.tcl
source $::env(FLOW_DIR)/impairment_engine/settings.tcl
source $::env(FLOW_DIR)/impairment_engine/partitions.tcl
source $::env(FLOW_DIR)/impairment_engine/route.tcl
source $::env(FLOW_DIR)/impairment_engine/clocks.tcl

open_stage 7_global_route $timing_corners
update_partition_models
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_supply_layer_rc
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells

# -----------------------------------------------------------------------------
# Route
# -----------------------------------------------------------------------------
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -output_drc $::route_dir/detailed_route_drc.rpt \
    -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1
route_violations detailed_route $::route_dir/detailed_route_drc.rpt

# -----------------------------------------------------------------------------
# Clock balance and partition input hold on the extracted routes
# -----------------------------------------------------------------------------
# Estimates before routing take the top's clock wires as M5 wires, and its
# trunks run on M7, so the routed top registers came about 10 ps earlier
# than the tree was built for. The buffers at the partitions' clock pins are
# sized on the extracted routes, and a partition that stays further than the
# skew limit from the top's registers has the rest of its own branch sized.
# The estimates also put the counter command bits to statistics, which cross
# the column, 23 ps later than extraction does, so the partition inputs that
# the top drives are held to their hold budgets once more. The wires of the
# cells that change are routed again. The extraction is read back by corner,
# as the final stage reads it, since alone it left the axi_clk tree 10 ps
# earlier than the final stage saw it.
extract_layout $::route_dir/routed.spef $timing_corners
size_partition_clock_drivers $partition_clock_drivers {}
size_partition_branches $clock_buffers $clock_max_skew
puts "partition inputs: [pad_driven_partition_inputs $partition_input_margin $partition_input_delay_cells 4 \
    {}] delay cells in front of partition inputs on the extracted routes"
set before [llength [get_cells -filter "ref_name =~ HB*"]]
repair_hold $final_hold_margin $hold_buffer_percent
puts "timing: [expr {[llength [get_cells -filter "ref_name =~ HB*"]] - $before}] delay cells added by hold repair on the extracted routes"
detailed_placement
check_placement
detailed_route -output_drc $::route_dir/clock_balance_drc.rpt \
    -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1
route_violations clock_balance $::route_dir/clock_balance_drc.rpt
extract_layout $::route_dir/routed.spef $timing_corners
report_partition_clocks routed

save_stage 8_detailed_route

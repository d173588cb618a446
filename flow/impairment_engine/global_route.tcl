# =============================================================================
# global_route.tcl : top-level global routing and repair on its wires
# =============================================================================
source $::env(FLOW_DIR)/common/design.tcl
source $::env(FLOW_DIR)/common/grid.tcl
source $::env(FLOW_DIR)/common/report.tcl
source $::env(FLOW_DIR)/common/clock.tcl
source $::env(FLOW_DIR)/impairment_engine/settings.tcl
source $::env(FLOW_DIR)/impairment_engine/partitions.tcl
source $::env(FLOW_DIR)/impairment_engine/route.tcl
source $::env(FLOW_DIR)/impairment_engine/clocks.tcl

open_stage 6_cts $timing_corners
update_partition_models
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_supply_layer_rc
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells

# -----------------------------------------------------------------------------
# First route
# -----------------------------------------------------------------------------
route_globally first
estimate_parasitics -global_routing
report_corner_timing first_route $timing_corners

# -----------------------------------------------------------------------------
# Repair on the routes
# -----------------------------------------------------------------------------
repair_design
repair_timing -setup -setup_margin $setup_margin
puts "partition inputs: [pad_driven_partition_inputs $partition_input_margin $partition_input_delay_cells 6 \
    -global_routing] delay cells in front of partition inputs"
repair_hold $route_hold_margin $hold_buffer_percent
detailed_placement
check_placement
connect_supplies

# -----------------------------------------------------------------------------
# Final route
# -----------------------------------------------------------------------------
route_globally global
estimate_parasitics -global_routing
report_corner_timing global_route $timing_corners

save_stage 7_global_route

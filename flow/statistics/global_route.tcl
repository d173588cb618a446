# =============================================================================
# global_route.tcl : statistics global route and timing repair
# =============================================================================
source $::env(FLOW_DIR)/common/design.tcl
source $::env(FLOW_DIR)/common/grid.tcl
source $::env(FLOW_DIR)/common/report.tcl
source $::env(FLOW_DIR)/statistics/settings.tcl

open_stage 6_cts $repair_corners
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_wire_estimates
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx* DFFLQ* DHL* DLL*}

# -----------------------------------------------------------------------------
# Global route
# -----------------------------------------------------------------------------
set_global_routing_layer_adjustment $signal_layers $route_adjustment
global_route_with_record route_first.txt
estimate_parasitics -global_routing
report_corner_timing route_first $repair_corners

# -----------------------------------------------------------------------------
# Timing repair on routed wires
# -----------------------------------------------------------------------------
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_hold $route_hold_margin $hold_buffer_percent

# A delay cell from hold repair can drive a long wire with a slow edge, as
# one did at 347 ps against the limit of 320, so slews are repaired again
# and the hold that this costs is made up
repair_design
repair_hold $route_hold_margin $hold_buffer_percent
detailed_placement
connect_supplies
global_route -end_incremental

# The guides for detailed routing come from one whole route of the
# repaired design
global_route_with_record route.txt
estimate_parasitics -global_routing
report_corner_timing route $repair_corners

check_placement
save_stage 7_global_route

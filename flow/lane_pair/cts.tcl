# =============================================================================
# cts.tcl : lane pair clock tree and timing repair
# =============================================================================
source $::env(FLOW_DIR)/common/design.tcl
source $::env(FLOW_DIR)/common/grid.tcl
source $::env(FLOW_DIR)/common/clock.tcl
source $::env(FLOW_DIR)/common/report.tcl
source $::env(FLOW_DIR)/lane_pair/settings.tcl

open_stage 5_place $repair_corners
read_constraints
set_wire_estimates
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx* DFFLQ* DHL* DLL*}

# -----------------------------------------------------------------------------
# Port buffers
# -----------------------------------------------------------------------------
# Every input meets a buffer at its pin and every output leaves from one, so
# that the views state one cell's load and a sharp edge at each pin, and the
# wire behind a pin stays inside the partition where its delay is timed.
# Repair keeps these cells as they are, because a delay cell in their place
# would slow the wire again. Without the buffer at bus_in, the top's delay
# cell at the north port drove lane pair 0's wire to the station with an
# edge of 283 ps.
set port_buffers [port_buffer_cells $port_buffer $output_port_buffer]
set_dont_touch $port_buffers
puts "port buffers: [llength $port_buffers]"

# -----------------------------------------------------------------------------
# Clock tree
# -----------------------------------------------------------------------------
foreach gate [get_cells -filter "ref_name =~ ICG*"] {
    replace_cell $gate $clock_gate_cell
}

set memory_clocks [detach_memory_clocks]
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
    -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter
write_route_record memory_clocks.txt [attach_memory_clocks $memory_clocks $memory_clock_buffer]
detailed_placement

# Port budgets now count from the mean arrival of the built tree
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_tree cts $repair_corners
report_corner_timing tree $repair_corners

# -----------------------------------------------------------------------------
# Timing repair
# -----------------------------------------------------------------------------
repair_design
repair_timing -setup -setup_margin $setup_margin

detailed_placement
connect_supplies
estimate_parasitics -placement
report_corner_timing cts $repair_corners

check_placement
save_stage 6_cts

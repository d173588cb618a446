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
# Every input meets a buffer first, so that the load that a port drives is
# one known pin. The bus is left out: a buffer at the north edge would drive
# each bit's wire to its station flop from there, and 1,088 of them along
# that edge drew a static drop of 7.5% on VDD. The bus bits meet their hold
# delay cells first instead, and the few that need none get a buffer after
# hold repair.
set_dont_touch [get_nets bus_in*]
buffer_ports -inputs -buffer_cell $port_buffer
unset_dont_touch [get_nets bus_in*]

# -----------------------------------------------------------------------------
# Clock tree
# -----------------------------------------------------------------------------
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
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent

# A bus bit that hold repair left without a delay cell gets its port buffer
# now, since every input must meet a buffer first
set bus_buffered 0
foreach port [get_ports bus_in*] {
    set net [get_nets -of_objects $port]
    set loads [get_pins -of_objects $net -filter "direction == input"]
    set first [get_property [get_lib_cells -of_objects [get_cells -of_objects [lindex $loads 0]]] name]
    if {[llength $loads] == 1 && [regexp {^(BUF|HB)} $first]} {
        continue
    }
    insert_buffer -net [get_full_name $net] -buffer_cell $port_buffer
    incr bus_buffered
}
puts "port buffers: $bus_buffered bus bits buffered after hold repair"
detailed_placement
connect_supplies
estimate_parasitics -placement
report_corner_timing cts $repair_corners

check_placement
save_stage 6_cts

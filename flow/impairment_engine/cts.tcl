# =============================================================================
# cts.tcl : top-level clock trees and repair after them
# =============================================================================
source $::env(FLOW_DIR)/common/design.tcl
source $::env(FLOW_DIR)/common/grid.tcl
source $::env(FLOW_DIR)/common/report.tcl
source $::env(FLOW_DIR)/common/clock.tcl
source $::env(FLOW_DIR)/impairment_engine/settings.tcl
source $::env(FLOW_DIR)/impairment_engine/partitions.tcl
source $::env(FLOW_DIR)/impairment_engine/clocks.tcl

open_stage 5_place $timing_corners
read_constraints
set_wire_estimates
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells

# -----------------------------------------------------------------------------
# Clock trees
# -----------------------------------------------------------------------------
foreach gate [get_cells -filter "ref_name =~ ICG*"] {
    replace_cell $gate $clock_gate_cell
}

# clk enters at the middle of the west edge. Its tree serves the top's
# registers in the west strip and each partition's clock pin, which faces the
# strip (statistics across the channel between lane pairs 1 and 2). Each
# partition pin is a sink whose insertion delay its timing view gives, so
# the tree reaches it that much earlier than the top's registers. Without a
# skew limit the tree builder spends skew on data paths and left the
# partitions' registers 18 to 30 ps after the top's.
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
    -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter \
    -max_skew $clock_max_skew

set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_partition_clocks tree

delay_register_branches $register_branch_delay_cell $register_branch_least $register_branch_rounds
report_partition_clocks delayed

# The SDC measures port budgets from the mean arrival, so it is read again
# once the axi_clk tree has its final latency
balance_axi_clock $axi_clock_delay_cell $axi_clock_delay_most
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_partition_clocks balanced
report_corner_timing tree $timing_corners

# -----------------------------------------------------------------------------
# Repair
# -----------------------------------------------------------------------------
repair_design
repair_timing -setup -setup_margin $setup_margin
detailed_placement
check_placement
connect_supplies

estimate_parasitics -placement
report_partition_clocks cts
report_clock_tree cts $timing_corners
report_corner_timing cts $timing_corners

save_stage 6_cts

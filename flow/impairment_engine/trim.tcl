# =============================================================================
# trim.tcl : top-level delay cell trim
# =============================================================================
source $::env(FLOW_DIR)/common/design.tcl
source $::env(FLOW_DIR)/common/grid.tcl
source $::env(FLOW_DIR)/common/report.tcl
source $::env(FLOW_DIR)/common/clock.tcl
source $::env(FLOW_DIR)/common/delay_trim.tcl
source $::env(FLOW_DIR)/impairment_engine/settings.tcl
source $::env(FLOW_DIR)/impairment_engine/partitions.tcl
source $::env(FLOW_DIR)/impairment_engine/route.tcl
source $::env(FLOW_DIR)/impairment_engine/clocks.tcl

open_stage 8_detailed_route $timing_corners
update_partition_models
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_supply_layer_rc
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells

# -----------------------------------------------------------------------------
# Delay cell trim
# -----------------------------------------------------------------------------
# Every delay cell is judged on the extracted routes after the last repair.
# A cell in front of a partition input also keeps the input's earliest
# arrival at the partition's hold budget and the margin after its mean
# clock arrival, as the padding set it.
extract_layout $::route_dir/repaired.spef $timing_corners
set floors [partition_input_arrival_floors $partition_input_margin]
trim_delay_cells $hold_cells $final_hold_margin $trim_guard $timing_corners $::route_dir/delay_trim.txt $floors \
    $delay_trim_order
route_delay_cell_changes $final_hold_margin $hold_buffer_percent $timing_corners $signal_layers delay_trim
report_partition_clocks trimmed

save_stage 8_trim

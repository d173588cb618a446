# =============================================================================
# floorplan.tcl : derivative statistics outline, rows and scan flops
# =============================================================================
source $::env(FLOW_DIR)/common/design.tcl
source $::env(FLOW_DIR)/common/scan.tcl
source $::env(FLOW_DIR)/statistics/settings.tcl
set channel_width [level_setting impairment_engine channel_width]

open_netlist slow
read_constraints

# -----------------------------------------------------------------------------
# Outline
# -----------------------------------------------------------------------------
# Each lane pair's four counter memories stand in one row across four
# columns, each port's two facing across its update channel, with the event
# logic in a strip along the west edge. That sets the width, and the
# utilization sets the height. Statistics is centred on the lane-pair
# column, and the offset is recorded for the top and the pins.
set memory       [[ord::get_db] findMaster fakeram_256x128]
set memory_width [microns [$memory getWidth]]
set core_width   [expr {$event_strip + 4 * $memory_width + 2 * $bank_channel + 2 * $macro_halo}]
set die_width    [expr {ceil(($core_width + 2 * $core_margin) / $die_step_x) * $die_step_x}]
set core_width   [expr {$die_width - 2 * $core_margin}]

set cells       [cell_area]
set macros      [macro_area]
set core_height [expr {($cells + $macros) / $utilization / $core_width}]
set die_height  [expr {round(($core_height + 2 * $core_margin) / $die_step_y) * $die_step_y}]

set lane_pair     [read_record lane_pair outline.txt]
set column_height [expr {4 * [dict get $lane_pair die_height] + 3 * $channel_width}]
set column_offset [expr {round(($column_height - $die_height) / 2 / $die_step_y) * $die_step_y}]

initialize_floorplan -site asap7sc7p5t \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin \
                    [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $::platform_dir/openRoad/make_tracks.tcl

# -----------------------------------------------------------------------------
# Scan flops
# -----------------------------------------------------------------------------
lassign [swap_scan_flops $synchronisers] swapped kept gates

# -----------------------------------------------------------------------------
# Record
# -----------------------------------------------------------------------------
lassign [core_box] core_x0 core_y0 core_x1 core_y1
set core [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]
write_record outline.txt [list \
    [format "die_width   %.3f" $die_width] \
    [format "die_height  %.3f" $die_height] \
    [format "column_offset %.3f" $column_offset] \
    [format "cell_area   %.1f" [cell_area]] \
    [format "macro_area  %.1f" $macros] \
    [format "utilization %.3f" [expr {([cell_area] + $macros) / $core}]] \
    [format "scan_flops  %d" $swapped] \
    [format "clock_gates %d" $gates]]

save_stage 1_floorplan

# =============================================================================
# floorplan.tcl : lane pair outline, rows, tracks and scan flops
# =============================================================================
source $::env(FLOW_DIR)/common/design.tcl
source $::env(FLOW_DIR)/common/scan.tcl
source $::env(FLOW_DIR)/lane_pair/settings.tcl

open_netlist slow
read_constraints

# -----------------------------------------------------------------------------
# Outline
# -----------------------------------------------------------------------------
# The outline is the one fixed at RTL freeze, so the starting utilization
# follows from the cells. Its steps keep the pins on the M4 and M5 tracks and
# the rows whole wherever the top places it.
set macros [macro_area]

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
    [format "cell_area   %.1f" [cell_area]] \
    [format "macro_area  %.1f" $macros] \
    [format "utilization %.3f" [expr {([cell_area] + $macros) / $core}]] \
    [format "scan_flops  %d" $swapped] \
    [format "clock_gates %d" $gates]]

save_stage 1_floorplan

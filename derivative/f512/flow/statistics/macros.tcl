# =============================================================================
# macros.tcl : derivative statistics counter memory placement
# =============================================================================
source $::env(FLOW_DIR)/common/design.tcl
source $::env(FLOW_DIR)/common/macros.tcl
source $::env(FLOW_DIR)/statistics/settings.tcl
set channel_width [level_setting impairment_engine channel_width]

open_stage 1_floorplan slow

lassign [core_box] core_x0 core_y0 core_x1 core_y1
lassign [die_box] die_x0 die_y0 die_x1 die_y1
set lane_pair_height [dict get [read_record lane_pair outline.txt] die_height]
set column_offset    [dict get [read_record statistics outline.txt] column_offset]
set column_top       [expr {4 * $lane_pair_height + 3 * $channel_width - $column_offset}]

# -----------------------------------------------------------------------------
# Counter memories
# -----------------------------------------------------------------------------
# The four memories of ports 2k and 2k+1 stand in one row centred on lane
# pair k (lane pair 0 north), kept inside the core where statistics is
# shorter than the column. Each port's two memories face each other across
# the channel that holds its update logic, the west one mirrored. The
# ports' pairs stand back to back, port 2k+1 at the east edge.
set memory        [[ord::get_db] findMaster fakeram_256x128]
set memory_width  [microns [$memory getWidth]]
set memory_height [microns [$memory getHeight]]
set lowest        [expr {$core_y0 + $macro_step_y}]
set highest       [expr {$core_y1 - $memory_height}]

for {set pair 0} {$pair < 4} {incr pair} {
    set centre [expr {$column_top - $pair * ($lane_pair_height + $channel_width) - $lane_pair_height / 2}]
    set row_y  [expr {min(max($centre - $memory_height / 2, $lowest), $highest)}]
    set east_x $core_x1
    foreach port [list [expr {2 * $pair + 1}] [expr {2 * $pair}]] {
        set east [find_macro fakeram_256x128 "^g_bank\\W+$port\\W+\\..*g_macro\\W+1\\W+\\."]
        set west [find_macro fakeram_256x128 "^g_bank\\W+$port\\W+\\..*g_macro\\W+0\\W+\\."]
        set east_x [expr {$east_x - $memory_width}]
        place_macro $east $east_x $row_y R0
        set west_x [expr {[microns [lindex [$east getLocation] 0]] - $bank_channel - $memory_width}]
        place_macro $west $west_x $row_y MY
        set east_x [expr {[microns [lindex [$west getLocation] 0]] - 2 * $macro_halo}]
    }
}

# -----------------------------------------------------------------------------
# Keep-outs
# -----------------------------------------------------------------------------
foreach inst [macro_instances] {
    odb::dbBox_create $inst [dbu $macro_halo] [dbu $macro_halo] [dbu $macro_halo] [dbu $macro_halo]
}
reserve_pin_bands $pin_band_depth $pin_band_density $macro_halo

set faults [check_macros $pin_band_depth]
if {[llength $faults] > 0} {
    error "macros: [join $faults {; }]"
}

save_stage 2_macros

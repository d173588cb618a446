# =============================================================================
# macros.tcl : derivative top-level partition placement
# =============================================================================
source $::env(FLOW_DIR)/common/design.tcl
source $::env(FLOW_DIR)/common/macros.tcl
source $::env(FLOW_DIR)/impairment_engine/settings.tcl
source $::env(FLOW_DIR)/impairment_engine/partitions.tcl

open_stage 1_floorplan slow

set outline [read_record impairment_engine outline.txt]
set column_x [dict get $outline column_x]
set column_y [dict get $outline column_y]
set lane_pair_height [dict get [read_record lane_pair outline.txt] die_height]

# -----------------------------------------------------------------------------
# Partitions
# -----------------------------------------------------------------------------
# Lane pair 0 stands at the north end of the column, and all stand in R0 so
# that north stays north. Statistics stands beside the column, centred on
# it, because it is shorter.
for {set pair 0} {$pair < 4} {incr pair} {
    set inst [find_macro lane_pair "^u_lane_pair_$pair\$"]
    place_macro $inst $column_x [expr {$column_y + (3 - $pair) * ($lane_pair_height + $channel_width)}] R0
}
set column_offset [dict get [read_record statistics outline.txt] column_offset]
place_macro [find_macro statistics {^u_statistics$}] [dict get $outline statistics_x] [expr {$column_y + $column_offset}] R0

foreach inst [macro_instances] {
    odb::dbBox_create $inst [dbu $macro_halo] [dbu $macro_halo] [dbu $macro_halo] [dbu $macro_halo]
}

set faults [check_macros $pin_band_depth]
if {[llength $faults] > 0} {
    error "macros: [join $faults {; }]"
}

save_stage 2_macros

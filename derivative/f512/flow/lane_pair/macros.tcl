# =============================================================================
# macros.tcl : derivative lane pair memory placement
# =============================================================================
source $::env(FLOW_DIR)/common/design.tcl
source $::env(FLOW_DIR)/common/macros.tcl
source $::env(FLOW_DIR)/lane_pair/settings.tcl

open_stage 1_floorplan slow

lassign [core_box] core_x0 core_y0 core_x1 core_y1
set core_width  [expr {$core_x1 - $core_x0}]
set core_height [expr {$core_y1 - $core_y0}]

set delay_odd   [find_macro fakeram_256x128 {^u_delay_table_odd\.}]
set delay_even  [find_macro fakeram_256x128 {^u_delay_table_even\.}]
set loss        [find_macro fakeram7_128x64 {^u_loss_profile_table\.}]

# -----------------------------------------------------------------------------
# Delay tables
# -----------------------------------------------------------------------------
# Side by side at the east edge, pins facing each other across the channel
# that holds the point select. The west table is mirrored for that.
set table_width  [microns [[$delay_odd getMaster] getWidth]]
set table_height [microns [[$delay_odd getMaster] getHeight]]
set table_y      [expr {$core_y0 + ($core_height - $table_height) / 2}]
set odd_x        [expr {$core_x1 - $table_width}]
place_macro $delay_odd $odd_x $table_y R0
set even_x       [expr {[microns [lindex [$delay_odd getLocation] 0]] - $delay_channel - $table_width}]
place_macro $delay_even $even_x $table_y MY

# -----------------------------------------------------------------------------
# Loss profiles
# -----------------------------------------------------------------------------
# Between the port halves, against the back of the west delay table. The gap
# is twice the halo, so that no row piece is left between the two.
set loss_width  [microns [[$loss getMaster] getWidth]]
set loss_height [microns [[$loss getMaster] getHeight]]
set loss_x      [expr {[microns [lindex [$delay_even getLocation] 0]] - 2 * $macro_halo - $loss_width}]
set loss_y      [expr {$core_y0 + ($core_height - $loss_height) / 2}]
place_macro $loss $loss_x $loss_y R0

# -----------------------------------------------------------------------------
# Flow state
# -----------------------------------------------------------------------------
# Each port has two memories, flow bit 8 choosing between them. Port A's pair
# stands in the north half and port B's in the south half, west of the loss
# profiles. The pair's pins face each other across a channel that holds the
# port's flow-state update, so the write data reaches both memories within
# the loop. The west memory is mirrored for that. Both memories stand
# back from the core edge, and each is centred half a pitch off the M5
# straps, whose runs under a memory are cut. Centred on a strap, the straps
# beside a memory fall inside its halo, and the channel's VDD rails then
# reach M5 through the one strap in its middle.
# The grid stage puts a tap every tap_distance, rounded down to whole sites,
# on alternate rows from the core's west edge. A tap under a pin band's
# partial blockage is illegal, so the pair moves west by whole strap pitches
# until both its bands are clear of those columns.
proc band_clear_of_taps {x0 x1} {
    lassign [core_box] core_x0
    set site  [microns [[lindex [[ord::get_db_block] getRows] 0] getSpacing]]
    set pitch [expr {floor($::tap_distance / $site) * $site}]
    set first [expr {ceil(($x0 - $core_x0 - $site) / $pitch)}]
    set tap   [expr {$core_x0 + $first * $pitch}]
    return [expr {$tap > $x1}]
}

set state_master [[ord::get_db] findMaster fakeram7_256x34]
set state_width  [microns [$state_master getWidth]]
set state_height [microns [$state_master getHeight]]
set first_strap  [expr {$core_x0 + $strap_m5_offset}]
set strap_band   [expr {2 * $strap_m5_width + $strap_m5_spacing}]
set band_gap     [expr {$macro_halo + 0.216}]
set pair_step    [expr {ceil(($state_width + $state_channel) / $strap_m5_pitch) * $strap_m5_pitch}]
set pair_east    [expr {$loss_x - $pin_band_depth - 2 * $macro_halo}]
set east_target  [expr {$pair_east - $state_width / 2 - $strap_band / 2 - $strap_m5_pitch / 2}]
set east_strap   [expr {$first_strap + floor(($east_target - $first_strap) / $strap_m5_pitch) * $strap_m5_pitch}]
set east_x       [expr {$east_strap + $strap_band / 2 + $strap_m5_pitch / 2 - $state_width / 2}]
while {![band_clear_of_taps [expr {$east_x - $pin_band_depth}] [expr {$east_x - $band_gap}]] ||
       ![band_clear_of_taps [expr {$east_x - $pair_step + $state_width + $band_gap}] \
                            [expr {$east_x - $pair_step + $state_width + $pin_band_depth}]]} {
    set east_x [expr {$east_x - $strap_m5_pitch}]
}
set west_x [expr {$east_x - $pair_step}]
if {![band_clear_of_taps [expr {$loss_x - $pin_band_depth}] [expr {$loss_x - $band_gap}]]} {
    error "macros: a tap column lies under the loss profiles' pin band"
}

foreach port {0 1} y [list [expr {$core_y1 - $state_height - $flow_state_inset}] \
                         [expr {$core_y0 + $macro_step_y + $flow_state_inset}]] {
    set west [find_macro fakeram7_256x34 "^g_port\\W+$port\\W+\\..*g_macro\\W+0\\W+\\."]
    set east [find_macro fakeram7_256x34 "^g_port\\W+$port\\W+\\..*g_macro\\W+1\\W+\\."]
    place_macro $west $west_x $y MY
    place_macro $east $east_x $y R0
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

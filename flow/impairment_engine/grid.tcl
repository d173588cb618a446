# =============================================================================
# grid.tcl : top-level taps and power grid
# =============================================================================
source $::env(FLOW_DIR)/common/design.tcl
source $::env(FLOW_DIR)/common/grid.tcl
source $::env(FLOW_DIR)/impairment_engine/settings.tcl
source $::env(FLOW_DIR)/impairment_engine/partitions.tcl

open_stage 3_pins slow

# Row pieces under 14 um (the channel beside statistics) would get no tap
insert_taps $tap_distance $macro_halo
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width 14

# -----------------------------------------------------------------------------
# Grid
# -----------------------------------------------------------------------------
# Rails and M5/M6 straps feed the top's own cells. M7 straps cross the
# partitions and drop onto their M6 supply pins. M8 and M9 carry power only,
# with the supply pins on M9. The M5 straps continue the lane pairs' strap
# columns, which the bus pins keep clear of.
set column_x [dict get [read_record impairment_engine outline.txt] column_x]
set strap_m5_pitch [level_setting lane_pair strap_m5_pitch]
set partition_offset [level_setting lane_pair strap_m5_offset]
set strap_m5_offset [expr {fmod($column_x + $partition_offset, $strap_m5_pitch)}]

# One M9 pair centred over the lane-pair column
set column_centre [expr {$column_x + [dict get [read_record lane_pair outline.txt] die_width] / 2}]
set core_x0 [lindex [core_box] 0]
set pair_half [expr {$strap_m9_width + $strap_m9_spacing / 2}]
set strap_m9_offset [expr {fmod($column_centre - $pair_half - $core_x0, $strap_m9_pitch)}]

connect_supplies
set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $strap_m5_width -spacing $strap_m5_spacing \
    -pitch $strap_m5_pitch -offset $strap_m5_offset
add_pdn_stripe -grid core -layer M6 -width $strap_m6_width -spacing $strap_m6_spacing \
    -pitch $strap_m6_pitch -offset $strap_m6_offset
add_pdn_stripe -grid core -layer M7 -width $strap_m7_width -spacing $strap_m7_spacing \
    -pitch $strap_m7_pitch -offset [expr {$strap_m7_pitch / 2}]
add_pdn_stripe -grid core -layer M8 -width $strap_m8_width -spacing $strap_m8_spacing \
    -pitch $strap_m8_pitch -offset [expr {$strap_m8_pitch / 2}]
add_pdn_stripe -grid core -layer M9 -width $strap_m9_width -spacing $strap_m9_spacing \
    -pitch $strap_m9_pitch -offset $strap_m9_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Via spacing on V6 and V8 needs wider cut pitches than pdngen's own
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

define_pdn_grid -macro -cells {lane_pair statistics} -name partitions -voltage_domains CORE \
    -halo [lrepeat 4 [expr {$macro_halo / 2}]]
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.34 0.08}

pdngen

foreach net {VDD VSS} {
    check_power_grid -net $net -floorplanning
}

save_stage 4_grid

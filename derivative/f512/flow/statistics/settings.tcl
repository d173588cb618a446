# =============================================================================
# settings.tcl : layout settings of the derivative's statistics
# =============================================================================

# -----------------------------------------------------------------------------
# Floorplan
# -----------------------------------------------------------------------------
# The counter memories' columns set the width, and the utilization the
# height, which is less than the lane-pair column's
set utilization      0.52
set core_margin      1.08
set die_step_x       0.432
set die_step_y       2.16
set event_strip      8.64

# -----------------------------------------------------------------------------
# Macros
# -----------------------------------------------------------------------------
set macro_halo         1.08
set pin_band_depth     4.32
set pin_band_density   50
set bank_channel       17.28

# -----------------------------------------------------------------------------
# Pins
# -----------------------------------------------------------------------------
set edge_pin_layer     M4
set edge_pin_tracks    2

# -----------------------------------------------------------------------------
# Power grid
# -----------------------------------------------------------------------------
set rail_width         0.018
set strap_m5_width     0.12
set strap_m5_spacing   0.072
set strap_m5_pitch     10.8
set strap_m5_offset    5.4
set strap_m6_width     0.288
set strap_m6_spacing   0.096
set strap_m6_pitch     10.8
set strap_m6_offset    2.7
set macro_strap_pitch  5.4
set tap_distance       25

# -----------------------------------------------------------------------------
# Layers
# -----------------------------------------------------------------------------
set signal_layers      M2-M6
set clock_layers       M4-M6

# -----------------------------------------------------------------------------
# Placement and scan
# -----------------------------------------------------------------------------
set place_density      0.60
set max_fanout         24
set scan_band          10.8
set scan_chains        {0 1 2 3}
set scan_groups        {}
set synchronisers      {}

# -----------------------------------------------------------------------------
# Spare cells
# -----------------------------------------------------------------------------
# General groups on a 50 um grid, and wide groups over the counter update
# and the readout registers
set spare_pitch        50.0
set spare_regions      {
    {update  wide 4 g_bank*.u_counter_bank.write_* clk}
    {readout wide 1 cnt_rsp_* clk}
}
set spare_radius       10.0
set spare_margin       1.5
set spare_tie_loads    14
set spare_clock        clk

# -----------------------------------------------------------------------------
# Port buffers
# -----------------------------------------------------------------------------
set port_buffer            BUFx2_ASAP7_75t_R
set output_port_buffer     BUFx4_ASAP7_75t_R

# -----------------------------------------------------------------------------
# Clock tree
# -----------------------------------------------------------------------------
# SLVT buffers from x8 to x24. At the slow corner an x16f takes 26 to 32 ps
# into 20 to 40 fF, where the LVT x12 of release 1.1 took 38 to 48. The
# clock gates take the x4 SLVT cell, which drives its registers without a
# buffer behind it, so a gated branch is no deeper than a free one.
set clock_buffers          {BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL}
set clock_root_buffer      BUFx24_ASAP7_75t_SL
set clock_gate_cell        ICGx4_ASAP7_75t_SL
set clock_cluster_size     20
set clock_cluster_diameter 20
set memory_clock_buffer    BUFx16f_ASAP7_75t_SL

# -----------------------------------------------------------------------------
# Timing repair
# -----------------------------------------------------------------------------
# Hold is repaired on the global routes only where it misses by more than
# the estimates can be trusted, and to a margin on the extracted routes
# after detailed routing. That margin covers what sign-off's extraction and
# the clock pin's edge in flat timing may take off. The tree is built
# without hold repair, because placement estimates put delay cells on paths
# that hold once routed.
set setup_margin           10
set route_hold_margin      -4
set final_hold_margin      4
set trim_guard             2
set repair_corners         {slow fast}

# Hold repair pads the paths whose registers are clocked later than the
# inputs' hold budgets allow for. The kit's delay cells, which the platform
# bars with all weak cells, take that in one cell where buffers take three
# or four.
set hold_cells             {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
set hold_buffer_percent    40

# -----------------------------------------------------------------------------
# Routing
# -----------------------------------------------------------------------------
set route_adjustment       0.15

# Fillers come in every threshold flavour, because a gap takes the implant
# of the cells beside it
set filler_cells {}
foreach flavour {R L SL} {
    foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
        lappend filler_cells ${cell}_ASAP7_75t_$flavour
    }
}

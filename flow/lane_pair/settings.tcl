# =============================================================================
# settings.tcl : lane pair layout settings
# =============================================================================

# -----------------------------------------------------------------------------
# Floorplan
# -----------------------------------------------------------------------------
# The outline was fixed at RTL freeze from the cells at 54% starting
# utilization, 1.3 times as wide as tall, on steps of 0.432 um across and
# 2.16 um up (the plan, section 13)
set die_width        130.464
set die_height       101.520
set core_margin      1.08

# -----------------------------------------------------------------------------
# Macros
# -----------------------------------------------------------------------------
# Hold buffers at the memory pins need free rows close to the pin edge, so a
# band in front of every pin edge is kept half empty.
set macro_halo         1.08
set pin_band_depth     4.32
set pin_band_density   50
set delay_channel      10.8
set flow_state_x_share 0.32
set flow_state_inset   5.4

# -----------------------------------------------------------------------------
# Pins
# -----------------------------------------------------------------------------
set edge_pin_layer     M4
set edge_pin_tracks    2
set bus_pin_layer      M5

# -----------------------------------------------------------------------------
# Power grid
# -----------------------------------------------------------------------------
# M6 straps at half the statistics pitch, with the first and last pairs
# about a micron inside the core, because the bus buffers and their hold
# cells along the north and south edges draw several times the average
# current. M5 straps every 5.4 um keep the M1 and M2 rails' runs to the
# nearest via stack under 2.7 um, since at 10.8 um the rails above the
# loss-profile memory dropped 8.3 mV on VSS, over the 1% share.
set rail_width         0.018
set strap_m5_width     0.12
set strap_m5_spacing   0.072
set strap_m5_pitch     5.4
set strap_m5_offset    2.7
set strap_m6_width     0.288
set strap_m6_spacing   0.096
set strap_m6_pitch     5.4
set strap_m6_offset    1.0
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
# General groups on a 30 um grid, and wide groups over each port's
# flow-state update and the table-write landing registers
set spare_pitch        30.0
set spare_regions      {
    {statea wide 2 g_port??0??.u_port_pipeline.u_flow_state_unit.* clk}
    {stateb wide 2 g_port??1??.u_port_pipeline.u_flow_state_unit.* clk}
    {table   wide 1 command_* clk}
}
set spare_radius       10.0
set spare_margin       1.5
set spare_tie_loads    14
set spare_clock        clk

# -----------------------------------------------------------------------------
# Port buffers
# -----------------------------------------------------------------------------
# Outputs drive a channel and the next level's input buffer, or the top's
# port buffer, from a cell at the pin
set port_buffer            BUFx2_ASAP7_75t_R
set output_port_buffer     BUFx4_ASAP7_75t_R

# -----------------------------------------------------------------------------
# Clock tree
# -----------------------------------------------------------------------------
# SLVT buffers from x8 to x24. At the slow corner an x16f takes 26 to 32 ps
# into 20 to 40 fF, where the LVT x12 of release 1.1 took 38 to 48. The
# clock gates take the x4 SLVT cell, which drives its registers without a
# buffer behind it, so a gated branch is no deeper than a free one. The
# memories keep release 1.1's LVT x12: an x16f SLVT at the port 0 flow-state
# memory's clock pin, where the rows end at the macro, took the VDD drop
# there from 5.1 to 7.5 mV, over the lane pair's 1% share.
set clock_buffers          {BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL}
set clock_root_buffer      BUFx24_ASAP7_75t_SL
set clock_gate_cell        ICGx4_ASAP7_75t_SL
set clock_cluster_size     20
set clock_cluster_diameter 20
set memory_clock_buffer    BUFx12_ASAP7_75t_L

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

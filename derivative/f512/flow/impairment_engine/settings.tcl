# =============================================================================
# settings.tcl : layout settings of the derivative's top
# =============================================================================

# -----------------------------------------------------------------------------
# Floorplan
# -----------------------------------------------------------------------------
# From west to east lie the top's own strip, the lane-pair column (lane
# pair 0 north) and statistics, with plain channels between them. The margins above and
# below the column carry the bus from the top's pins.
set strip_width        18.144
set channel_width      6.48
set column_margin      4.32
set core_margin        1.08
set die_step_x         0.432
set die_step_y         2.16

# -----------------------------------------------------------------------------
# Pins
# -----------------------------------------------------------------------------
set edge_pin_layer     M4
set edge_pin_tracks    2
set bus_pin_layer      M5

# -----------------------------------------------------------------------------
# Power grid
# -----------------------------------------------------------------------------
set rail_width         0.018
set strap_m5_width     0.12
set strap_m5_spacing   0.072
set strap_m6_width     0.288
set strap_m6_spacing   0.096
set strap_m6_pitch     10.8
set strap_m6_offset    2.7

# Each partition draws its whole current through the M7 straps between M8
# rails. With M9 pairs 40 um apart the current of a lane pair crossed up to
# 20 um of M8 and dropped 2.9% on the second top layout, so M9 pairs stand
# 20 um apart with one pair over the middle of the lane-pair column, and M8
# pairs 10 um apart.
set strap_m7_width     0.544
set strap_m7_spacing   0.256
set strap_m7_pitch     5.4
set strap_m8_width     1.6
set strap_m8_spacing   1.6
set strap_m8_pitch     10.0
set strap_m9_width     1.6
set strap_m9_spacing   1.6
set strap_m9_pitch     20.0
set macro_halo         1.08
set tap_distance       25

# -----------------------------------------------------------------------------
# Layers
# -----------------------------------------------------------------------------
set signal_layers      M2-M7
set clock_layers       M4-M7

# -----------------------------------------------------------------------------
# Placement and scan
# -----------------------------------------------------------------------------
set place_density      0.60
set max_fanout         24
set scan_band          10.8
set scan_chains        {20 21 22 23}
set scan_groups        {23 axi_clk}
set synchronisers      {u_core_rst_sync u_axi_rst_sync}
set pin_band_depth     4.32
set dont_use_cells     {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx* DFFLQ* DHL* DLL*}

# The repair would pick SLVT port buffers, whose share of cells is limited
set port_buffer_cell   BUFx3_ASAP7_75t_L

# -----------------------------------------------------------------------------
# Spare cells
# -----------------------------------------------------------------------------
# General groups on a 55 um grid, moved into the strip and the channels,
# and groups spread over the AXI slave (wide groups, and general groups whose
# flops take axi_clk), the table-write fan-out and the bus bands along the
# north and south edges (delay cells and buffers alone)
set spare_pitch        55.0
set spare_regions      {
    {axi     wide    6 u_axi_lite_slave.* axi_clk}
    {axiclk  general 2 u_axi_lite_slave.* axi_clk}
    {fanout  wide    3 lane_tw_* clk}
    {north   band    2 ports:bus_in* clk}
    {south   band    2 ports:bus_out* clk}
}
set spare_radius       10.0
set spare_margin       1.5
set spare_tie_loads    14
set spare_clock        clk

# -----------------------------------------------------------------------------
# Clock tree
# -----------------------------------------------------------------------------
# The partitions' cells: SLVT buffers from x8 to x24 and x4 SLVT clock
# gates
set timing_corners         {slow fast}
set clock_buffers          {BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL}
set clock_root_buffer      BUFx24_ASAP7_75t_SL
set clock_gate_cell        ICGx4_ASAP7_75t_SL
set clock_cluster_size     20
set clock_cluster_diameter 20

# Partition registers within 10 ps of the top's at both corners. The
# buffer at each partition's clock pin takes one of these sizes once routed.
set clock_max_skew         10
set partition_clock_drivers {BUFx4_ASAP7_75t_L BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L
                             BUFx10_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L
                             BUFx12_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL}

# The top's own register branches are delayed while the partitions lie
# later than this at the slow corner
set register_branch_delay_cell BUFx16f_ASAP7_75t_SL
set register_branch_least      5
set register_branch_rounds     4

# axi_clk is delayed by buffers in front of its root until its registers
# are no earlier than the clk registers that they exchange data with
set axi_clock_delay_cell   BUFx16f_ASAP7_75t_SL
set axi_clock_delay_most   64

# -----------------------------------------------------------------------------
# Timing repair
# -----------------------------------------------------------------------------
set setup_margin           10

# Hold is repaired on the global routes and again on the extracted routes
# after detailed routing, each time to a margin that covers the difference
# between this extraction and sign-off's. The tree is built without hold
# repair, because placement estimates put delay cells on paths that hold
# once routed.
set route_hold_margin      4
set final_hold_margin      4
set trim_guard             2

# Paths between the two clocks share no clock path, so any difference
# between the layout's extraction and sign-off's on both trees counts in
# full there. Run F4 missed hold by 0.04 ps on one such path, where the
# router's own extraction read the clk tree 5.8 ps early. With the layout
# extracted as sign-off extracts it, the worst clock net of the two
# extractions differs by 0.00 ps at both corners (run X1), so these paths
# get no margin of their own.
set crossing_hold_margin   0

# The kit's delay cells, which the platform bars with all weak cells, give
# hold repair its delay in one cell where buffers take three or four
set hold_cells             {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
set hold_buffer_percent    40

# The trim after routing judges every delay cell for removal first,
# smallest first, then tries each pair in series as one cell, and downsizes
# the rest. Largest first left 332 west input bits with two cells where one
# would hold (run V6), since it shrinks the larger cell and must then keep
# the smaller.
set delay_trim_order       removal_first

# Partition inputs that the top drives, lane pair 0's bus_in among them,
# must not change before their partition's hold budget after its mean clock
# arrival, because the partition counts on that in every instance. The
# margin is the part of the clock offset between the top and a partition
# that this session does not see, as the plan derives: the 5% OCV of the
# top's branch to the partition's clock pin (up to 90 ps at the fast
# corner) and what extraction after the padding changes. The delay cells
# go with their delay at the fast corner into a light load, in ps.
set partition_input_margin 6

# The partitions' views state their insertion delay with the constraints'
# driving cell on clk, so the top's tree balances them against a figure
# later than their registers' clock in place. Flat timing of run V17 put
# the block's mean early arrival at the fast corner 8.1 ps before the top's
# own (191.7 against 199.8 ps), and the stream inputs, whose hold budget
# counts from that mean, missed by 1.5 ps. Hold repair and the trim aim
# those inputs 10 ps past the top's mean.
set input_hold_margin      10
set partition_input_delay_cells {HB1xp67_ASAP7_75t_R 13 HB2xp67_ASAP7_75t_R 20 HB3xp67_ASAP7_75t_R 28
                                 HB4xp67_ASAP7_75t_R 36}

# -----------------------------------------------------------------------------
# Routing
# -----------------------------------------------------------------------------
# M8 and M9 carry the supply mesh alone. The platform gives them no
# resistance, so the extraction rules' values stand in for estimates.
set supply_layer_rc        {M8 8.4e-3 M9 8.9e-3}

# Fillers come in every threshold flavour, because a gap takes the implant
# of the cells beside it
set filler_cells {}
foreach flavour {R L SL} {
    foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
        lappend filler_cells ${cell}_ASAP7_75t_$flavour
    }
}

# -----------------------------------------------------------------------------
# Hand-off views
# -----------------------------------------------------------------------------
# The margin that the top's timing view takes off every output's earliest
# change, in ps. Where neighbouring bus bits switch together, their coupling
# does not slow an edge. With the lane pairs' coupling at their bus ports
# left out, bus_out's earliest change at the slow corner came up to 6.75 ps
# before the view's unmargined time (bus_out[926], run V6), against 3.0 ps in
# the base, so the derivative's view takes 8 ps. The grounded check of run
# V17 found bus_out[933] 8.89 ps early, so it takes 10 ps.
set view_early_output_margin 10

# =============================================================================
# place.tcl : top-level global placement and scan stitching
# =============================================================================
source $::env(FLOW_DIR)/common/design.tcl
source $::env(FLOW_DIR)/common/macros.tcl
source $::env(FLOW_DIR)/common/grid.tcl
source $::env(FLOW_DIR)/common/scan.tcl
source $::env(FLOW_DIR)/common/report.tcl
source $::env(FLOW_DIR)/common/spares.tcl
source $::env(FLOW_DIR)/impairment_engine/settings.tcl
source $::env(FLOW_DIR)/impairment_engine/partitions.tcl

open_stage 4_grid slow
read_constraints
set_wire_estimates
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells

# The bus runs straight from each lane pair's south pins to the north pins
# of the one below, across a channel of a few microns, from an output
# buffer at one pin into an input buffer at the other. No stage buffers
# or pads those nets, since the station's clock-to-output covers the hold
# between two instances of one layout and the wire is a few microns.
set_dont_touch [bus_channel_nets]

# -----------------------------------------------------------------------------
# First placement
# -----------------------------------------------------------------------------
global_placement -timing_driven -density $place_density
report_placement_timing first

# -----------------------------------------------------------------------------
# Scan chains and high-fanout nets
# -----------------------------------------------------------------------------
write_record chains.txt [stitch_scan_chains $scan_chains $scan_groups $scan_band]

# Every port meets a buffer of its own, the bus ports too, whose other side
# is a lane pair pin. scan_en and the reset get buffer trees here, before
# the final placement.
buffer_ports -buffer_cell $port_buffer_cell

# The bus_in port buffers stay buffers. The delay that lane pair 0's hold
# budget asks for goes in behind them, and a delay cell in their place
# would add its slow-corner delay to the bus as well.
set_dont_touch [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects [get_ports bus_in*]] \
    -filter "direction == input"]]
set_max_fanout $max_fanout [current_design]
repair_design
connect_supplies

# -----------------------------------------------------------------------------
# Final placement
# -----------------------------------------------------------------------------
global_placement -incremental -timing_driven -density $place_density
report_placement_timing global

# Slew and load of the placed wires, then legal cells on the rows for the
# keep-out, tap and grid checks
estimate_parasitics -placement
repair_design

# Spare cell groups go in after the last repair, so that every grid point
# takes its cells where the logic already lies
write_record spares.txt [insert_spare_cells $::spare_mixes $spare_pitch $spare_regions $spare_radius $spare_margin \
    $spare_tie_loads $spare_clock]
connect_supplies
detailed_placement
report_placement_timing place

check_stage $pin_band_depth
save_stage 5_place
write_def $::place_dir/$::level.def
write_verilog -remove_cells {TAPCELL_ASAP7_75t_R} $::place_dir/$::level.v
report_congestion

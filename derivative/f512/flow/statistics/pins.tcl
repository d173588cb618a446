# =============================================================================
# pins.tcl : derivative statistics pin placement by edge
# =============================================================================
source $::env(FLOW_DIR)/common/design.tcl
source $::env(FLOW_DIR)/common/pins.tcl
source $::env(FLOW_DIR)/statistics/settings.tcl
set channel_width [level_setting impairment_engine channel_width]

open_stage 2_macros slow

lassign [die_box] die_x0 die_y0 die_x1 die_y1
set lane_pair_height [dict get [read_record lane_pair outline.txt] die_height]
set column_offset    [dict get [read_record statistics outline.txt] column_offset]
set column_top       [expr {4 * $lane_pair_height + 3 * $channel_width - $column_offset}]

# -----------------------------------------------------------------------------
# Event links
# -----------------------------------------------------------------------------
# Each event pin lies at the height of the lane pair's own event pin, so the
# links cross the channel as straight wires. Port 2k+s is slot s of lane
# pair k. Statistics is shorter than the column, so a port's pins that would
# lie past its end are moved inwards as one group, and those links run
# along the channel for that distance. The move is a whole number of 2.16 um
# steps, which keeps the pins on their M4 tracks.
set lane_pair_pins [read_record lane_pair pins.txt]
set event_fields {evt_valid evt_flow evt_length evt_drop evt_reorder}
set pin_margin   [expr {2 * $die_step_y}]

for {set pair 0} {$pair < 4} {incr pair} {
    set pair_bottom [expr {$column_top - ($pair + 1) * $lane_pair_height - $pair * $channel_width}]
    foreach slot {0 1} {
        set port [expr {2 * $pair + $slot}]
        set pins {}
        foreach field $event_fields {
            set names [port_bits $field $port 8]
            set width [llength $names]
            set bit 0
            foreach name $names {
                set source [expr {$width == 1 ? "$field\[$slot\]" : "$field\[[expr {$slot * $width + $bit}]\]"}]
                lappend pins $name [expr {$pair_bottom + [lindex [dict get $lane_pair_pins $source] 2]}]
                incr bit
            }
        }
        set heights [dict values $pins]
        set down  [expr {min(0.0, $die_y1 - $pin_margin - [tcl::mathfunc::max {*}$heights])}]
        set up    [expr {max(0.0, $die_y0 + $pin_margin - [tcl::mathfunc::min {*}$heights])}]
        set shift [expr {floor($down / $die_step_y) * $die_step_y + ceil($up / $die_step_y) * $die_step_y}]
        dict for {name y} $pins {
            place_edge_pin $name W $edge_pin_layer [expr {$y + $shift}]
        }
    }
}

# -----------------------------------------------------------------------------
# Counter requests, clock, reset and scan
# -----------------------------------------------------------------------------
# These come from the top's west strip through the channel between lane
# pairs 1 and 2
set middle [expr {$column_top - 2 * $lane_pair_height - 1.5 * $channel_width}]
set names {}
foreach field {cnt_req_valid cnt_req_op cnt_req_port cnt_req_flow cnt_req_word cnt_rsp_valid
               cnt_rsp_data stats_ready clk core_rst scan_en scan_in scan_out} {
    lappend names {*}[port_bits $field]
}
place_pin_column $names W $edge_pin_layer $middle $edge_pin_tracks

write_record pins.txt [pin_record]
save_stage 3_pins

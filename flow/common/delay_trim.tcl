# =============================================================================
# delay_trim.tcl : delay cells removed or downsized where hold allows
# =============================================================================

# -----------------------------------------------------------------------------
# Pin timing
# -----------------------------------------------------------------------------
# Early and late figures of report_slack or report_arrival by edge, each
# the least over the clocks: {rise {early late} fall {early late}}
proc pin_edge_times {report pin corner} {
    with_output_to_variable text [list $report -scene $corner -digits 3 $pin]
    set times {}
    foreach {match edge early late} [regexp -all -inline {([rf]) (-?\d+\.?\d*):(-?\d+\.?\d*)} $text] {
        if {abs($early) > 1e6 || abs($late) > 1e6} {
            continue
        }
        set edge [dict get {r rise f fall} $edge]
        if {[dict exists $times $edge]} {
            lassign [dict get $times $edge] least_early least_late
            set early [expr {min($early, $least_early)}]
            set late [expr {min($late, $least_late)}]
        }
        dict set times $edge [list $early $late]
    }
    return $times
}

proc pin_earliest_arrival {pin corner} {
    set earliest ""
    dict for {edge times} [pin_edge_times report_arrival $pin $corner] {
        set early [lindex $times 0]
        if {$earliest eq "" || $early < $earliest} {
            set earliest $early
        }
    }
    return $earliest
}

# Hold slack through a delay cell's output and the cell's own delay at each
# corner, on the edge where the slack less the delay (the room) is least,
# and the least setup slack there: {corner {slack delay room setup}}. Empty
# for a cell that no hold path passes.
proc delay_cell_timing {cell corners} {
    set input [get_pins -of_objects $cell -filter "direction == input"]
    set output [get_pins -of_objects $cell -filter "direction == output"]
    set timing {}
    foreach corner $corners {
        set slacks [pin_edge_times report_slack $output $corner]
        set before [pin_edge_times report_arrival $input $corner]
        set after [pin_edge_times report_arrival $output $corner]
        set worst {}
        set setup ""
        dict for {edge times} $slacks {
            if {![dict exists $before $edge] || ![dict exists $after $edge]} {
                continue
            }
            lassign $times slack late
            set delay [expr {[lindex [dict get $after $edge] 0] - [lindex [dict get $before $edge] 0]}]
            set room [expr {$slack - $delay}]
            if {[llength $worst] == 0 || $room < [lindex $worst 2]} {
                set worst [list $slack $delay $room]
            }
            if {$setup eq "" || $late < $setup} {
                set setup $late
            }
        }
        if {[llength $worst] == 0} {
            return {}
        }
        dict set timing $corner [list {*}$worst $setup]
    }
    return $timing
}

# Least hold slack of some pins
proc least_hold_slack {pins corner} {
    set least ""
    foreach pin $pins {
        dict for {edge times} [pin_edge_times report_slack $pin $corner] {
            set slack [lindex $times 0]
            if {$least eq "" || $slack < $least} {
                set least $slack
            }
        }
    }
    return $least
}

# What a change broke, or empty: hold under the guard at a load, setup
# through the driver, a limit on the net, or a partition input's floor
proc delay_change_fault {driver loads net corners guard floors} {
    foreach corner $corners {
        set slack [least_hold_slack $loads $corner]
        if {$slack ne "" && $slack < $guard} {
            return hold
        }
        dict for {edge times} [pin_edge_times report_slack $driver $corner] {
            if {[lindex $times 1] < 0} {
                return setup
            }
        }
    }
    with_output_to_variable text [list report_check_types -max_slew -max_capacitance -max_fanout -violators -net $net]
    if {[string trim $text] ne ""} {
        return limits
    }
    dict for {pin earliest} $floors {
        set arrival [pin_earliest_arrival $pin fast]
        if {$arrival eq "" || $arrival < $earliest + $guard} {
            return floor
        }
    }
    return {}
}

proc move_terms {iterms net} {
    foreach iterm $iterms {
        set inst [$iterm getInst]
        set held [$inst isDoNotTouch]
        $inst setDoNotTouch 0
        $iterm disconnect
        $iterm connect $net
        $inst setDoNotTouch $held
    }
}

# Partition input floors reached
proc delay_cell_floors {cell floors} {
    set reached {}
    if {[dict size $floors] == 0} {
        return $reached
    }
    set output [get_pins -of_objects $cell -filter "direction == output"]
    foreach pin [get_fanout -from $output -endpoints_only] {
        set name [get_full_name $pin]
        if {[dict exists $floors $name]} {
            dict set reached $pin [dict get $floors $name]
        }
    }
    return $reached
}

# -----------------------------------------------------------------------------
# Trim
# -----------------------------------------------------------------------------
# Each delay cell (a master of CELLS, smallest first) is taken out where its
# hold slack at every corner, counted over MARGIN, less its own delay keeps
# GUARD, which covers the change of wire. Where that fails it takes the
# smallest size that keeps the guard. Each cell is judged on the timing left
# by the changes before it, so of the cells in series on one path only as
# many go as the path has room for. The timer updates only around each
# change, so this costs less than rounds with the cells of changed paths
# locked, and it leaves none that a round would have kept. The largest cells
# are judged first. FLOORS, at the top only, holds the earliest fast arrival
# that each partition input must keep. The changed cells are listed in
# TABLE. With ORDER removal_first, every cell is first judged for removal
# alone, smallest first, then each pair of cells in series is tried as one
# cell, and only then are the rest downsized, largest first. Largest first
# cannot take a path back from two cells to one: it shrinks the larger cell
# and must then keep the smaller.
proc trim_delay_cells {cells margin guard corners table {floors {}} {order largest}} {
    # Slack over the margin, delay cells free
    set saved_margin [expr {[info exists ::hold_repair_margin] ? $::hold_repair_margin : 0}]
    set ::hold_repair_margin $margin
    set ::crossing_repair_margin [crossing_margin]
    read_constraints
    set_propagated_clock [all_clocks]
    unset_dont_use $cells

    set before {}
    foreach corner $corners {
        dict set before $corner [worst_slack -min -corner $corner]
    }

    # Largest first, and of one size the most room first
    set entries {}
    foreach cell [get_cells -filter "ref_name =~ HB*"] {
        set size [lsearch -exact $cells [get_property $cell ref_name]]
        if {$size < 0 || [string match $::spare_prefix* [get_full_name $cell]]} {
            continue
        }
        set timing [delay_cell_timing $cell $corners]
        set room -1e9
        if {[llength $timing] > 0} {
            set room [tcl::mathfunc::min {*}[lmap {corner values} $timing {lindex $values 2}]]
        }
        lappend entries [list $cell $size $room [get_full_name $cell]]
    }
    set entries [lsort -integer -decreasing -index 1 [lsort -real -decreasing -index 2 $entries]]
    if {$order eq "removal_first"} {
        set passes [list remove [lsort -integer -increasing -index 1 [lsort -real -decreasing -index 2 $entries]] \
            merge {} resize $entries]
    } elseif {$order eq "largest"} {
        set passes [list resize $entries]
    } else {
        error "delay cell trim: order is largest or removal_first, not $order"
    }

    set removed 0
    set merged 0
    set gone {}
    set downsized {}
    set kept {}
    set lines [list [format "%-48s %-20s %-20s %s" cell master change \
        [join [lmap corner $corners {format "%-5s slack_ps delay_ps after_ps" $corner}] "  "]]]
    foreach {pass pass_entries} $passes {
        if {$pass eq "merge"} {
            foreach {name line} [merge_delay_cell_pairs $cells $corners $guard $floors $gone] {
                dict set gone $name 1
                lappend lines $line
                incr merged
            }
            continue
        }
        foreach entry $pass_entries {
            lassign $entry cell size room name
            if {[dict exists $gone $name]} {
                continue
            }
            set master [get_property $cell ref_name]
            set size [lsearch -exact $cells $master]
            set inst [sta::sta_to_db_inst $cell]
            set input [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == input"]]
            set output [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]

            # Figures on the timing as it now stands
            set timing [delay_cell_timing $cell $corners]
            if {[llength $timing] == 0} {
                if {$pass eq "resize"} { dict incr kept untimed }
                continue
            }
            if {[$inst isDoNotTouch] || $input eq "" || $output eq ""} {
                if {$pass eq "resize"} { dict incr kept fixed }
                continue
            }
            set room [tcl::mathfunc::min {*}[lmap {corner values} $timing {lindex $values 2}]]
            set setup [tcl::mathfunc::min {*}[lmap {corner values} $timing {lindex $values 3}]]
            set reached [delay_cell_floors $cell $floors]
            set floor_room 1e9
            dict for {pin earliest} $reached {
                set delay [lindex [dict get $timing fast] 1]
                set floor_room [expr {min($floor_room, [pin_earliest_arrival $pin fast] - $delay - $earliest)}]
            }

            # Removal. The loads join the input net. Port buffers are dont_touch,
            # which bars moving their pins, so a load's cell is released for the
            # move and held again, and the buffer itself stays as it was. Moving
            # the driver to the output net instead would leave the timer the
            # output net's short wire alone, and in trials on release 1.1's
            # layouts it read hold some 10 ps short.
            set input_net [sta::sta_to_db_net $input]
            set output_net [sta::sta_to_db_net $output]
            set driver [get_pins -quiet -of_objects $input -filter "direction == output"]
            if {$driver eq ""} {
                set driver [get_ports -quiet -of_objects $input -filter "direction == input"]
            }
            set fault {}
            if {$driver eq "" || [$input_net getSigType] ne "SIGNAL" || [$output_net getSigType] ne "SIGNAL"
                || [$input_net isDoNotTouch] || [$output_net isDoNotTouch] || [llength [$output_net getBTerms]] > 0} {
                set fault fixed
            } elseif {$setup < 0} {
                set fault setup
            } elseif {$room < $guard} {
                set fault hold
            } elseif {$floor_room < $guard} {
                set fault floor
            } else {
                set loads [get_pins -of_objects $output -filter "direction == input"]

                # Trial, taken back if it breaks anything
                set terms {}
                foreach iterm [$inst getITerms] {
                    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
                        lappend terms $iterm [$iterm getNet]
                        $iterm disconnect
                    }
                }
                set moved [$output_net getITerms]
                move_terms $moved $input_net
                set fault [delay_change_fault $driver $loads $input $corners $guard $reached]
                if {$fault eq ""} {
                    set after [lmap corner $corners {least_hold_slack $loads $corner}]
                    odb::dbInst_destroy $inst
                    odb::dbNet_destroy $output_net
                    incr removed
                    dict set gone $name 1
                    lappend lines [delay_trim_line $name $master removed $corners $timing $after]
                    continue
                }
                move_terms $moved $output_net
                foreach {iterm net} $terms {
                    $iterm connect $net
                }
            }
            if {$pass eq "remove"} {
                continue
            }

            # Downsizing, one size at a time while the guard holds
            set best $size
            set after {}
            for {set smaller [expr {$size - 1}]} {$smaller >= 0} {incr smaller -1} {
                replace_cell $cell [lindex $cells $smaller]
                set pin [get_pins -of_objects $cell -filter "direction == output"]
                if {[delay_change_fault $pin [list $pin] $output $corners $guard $reached] ne ""} {
                    break
                }
                set best $smaller
                set after [lmap corner $corners {least_hold_slack [list $pin] $corner}]
            }
            if {[get_property $cell ref_name] ne [lindex $cells $best]} {
                replace_cell $cell [lindex $cells $best]
            }
            if {$best == $size} {
                dict incr kept $fault
                continue
            }
            dict incr downsized [lindex $cells $best]
            lappend lines [delay_trim_line $name $master [lindex $cells $best] $corners $timing $after]
        }
    }

    # Summary and table
    set after {}
    foreach corner $corners {
        dict set after $corner [worst_slack -min -corner $corner]
    }
    set_dont_use $cells
    set ::hold_repair_margin $saved_margin
    set ::crossing_repair_margin 0
    read_constraints
    set_propagated_clock [all_clocks]

    set file [open $table w]
    puts $file [join $lines \n]
    close $file

    set total_downsized [tcl::mathop::+ 0 {*}[dict values $downsized]]
    set total_kept [tcl::mathop::+ 0 {*}[dict values $kept]]
    puts [format "delay cells: %d examined, %d removed, %d downsized (%s), %d kept (%s)" [llength $entries] $removed \
        $total_downsized [join [lmap {key count} $downsized {list $key $count}] ", "] $total_kept \
        [join [lmap {key count} $kept {list $key $count}] ", "]]
    if {$order eq "removal_first"} {
        puts "delay cells: $merged pairs in series replaced by one cell"
    }
    foreach corner $corners {
        puts [format "delay cells: %-5s worst hold slack over the %.0f ps margin %.1f ps before, %.1f ps after" \
            $corner $margin [dict get $before $corner] [dict get $after $corner]]
    }
    return [dict create examined [llength $entries] removed $removed merged $merged downsized $downsized kept $kept \
        before $before after $after]
}

# Pairs of delay cells in series, where the first drives the second alone,
# tried as one cell: the second is taken out and the first takes the
# smallest size of CELLS that keeps GUARD at the second's loads, or the
# pair is put back. Returns the removed cells' names, each with its line of
# the table. GONE names cells already removed.
proc merge_delay_cell_pairs {cells corners guard floors gone} {
    set result {}
    foreach cell [get_cells -filter "ref_name =~ HB*"] {
        set name [get_full_name $cell]
        if {[dict exists $gone $name]} {
            continue
        }
        set master [get_property $cell ref_name]
        if {[lsearch -exact $cells $master] < 0 || [string match $::spare_prefix* $name]} {
            continue
        }
        set inst [sta::sta_to_db_inst $cell]
        set input [get_nets -quiet -of_objects [get_pins -of_objects $cell -filter "direction == input"]]
        set output [get_nets -quiet -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
        if {[$inst isDoNotTouch] || $input eq "" || $output eq ""} {
            continue
        }
        set source [get_pins -quiet -of_objects $input -filter "direction == output"]
        if {$source eq "" || [llength [get_pins -of_objects $input -filter "direction == input"]] != 1} {
            continue
        }
        set first [get_cells -of_objects $source]
        set first_master [get_property $first ref_name]
        set first_inst [sta::sta_to_db_inst $first]
        if {[lsearch -exact $cells $first_master] < 0 || [$first_inst isDoNotTouch]
            || [string match $::spare_prefix* [get_full_name $first]]} {
            continue
        }
        set input_net [sta::sta_to_db_net $input]
        set output_net [sta::sta_to_db_net $output]
        if {[$input_net getSigType] ne "SIGNAL" || [$output_net getSigType] ne "SIGNAL"
            || [$input_net isDoNotTouch] || [$output_net isDoNotTouch] || [llength [$output_net getBTerms]] > 0} {
            continue
        }
        set timing [delay_cell_timing $cell $corners]
        if {[llength $timing] == 0} {
            continue
        }
        set reached [delay_cell_floors $cell $floors]
        set loads [get_pins -of_objects $output -filter "direction == input"]

        # Trial: the second cell out, the first sized up from the smallest
        set terms {}
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
                lappend terms $iterm [$iterm getNet]
                $iterm disconnect
            }
        }
        set moved [$output_net getITerms]
        move_terms $moved $input_net
        set chosen ""
        foreach size $cells {
            replace_cell $first $size
            set source [get_pins -of_objects $first -filter "direction == output"]
            if {[delay_change_fault $source $loads $input $corners $guard $reached] eq ""} {
                set chosen $size
                break
            }
        }
        if {$chosen eq ""} {
            replace_cell $first $first_master
            move_terms $moved $output_net
            foreach {iterm net} $terms {
                $iterm connect $net
            }
            continue
        }
        set after [lmap corner $corners {least_hold_slack $loads $corner}]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $output_net
        dict set gone $name 1
        lappend result $name [delay_trim_line $name $master "into [get_full_name $first] $chosen" $corners $timing $after]
    }
    return $result
}

# One line of the table
proc delay_trim_line {name master change corners timing after} {
    set fields {}
    foreach corner $corners slack $after {
        lassign [dict get $timing $corner] before delay
        set slack [expr {$slack eq "" ? "-" : [format %.1f $slack]}]
        lappend fields [format "%-5s %8.1f %8.1f %8s" $corner $before $delay $slack]
    }
    return [format "%-48s %-20s %-20s %s" $name $master $change [join $fields "  "]]
}

# -----------------------------------------------------------------------------
# Partition input floors
# -----------------------------------------------------------------------------
# At the top, the earliest fast arrival that each partition input driven by
# the top must keep: the partition's hold budget and MARGIN after its mean
# clock arrival, as pad_partition_inputs holds it. Needs the top's
# partitions.tcl and clocks.tcl.
proc partition_input_arrival_floors {margin} {
    set views [block_views]
    set floors {}
    foreach inst [get_cells -filter "is_macro == 1"] {
        set master [get_property $inst ref_name]
        if {![dict exists $views $master]} {
            continue
        }
        set name [get_full_name $inst]
        set mean [expr {[clock_pin_arrival [get_pins $name/clk] fast clk] \
            + [view_insertion_delay [dict get $views $master fast]]}]
        foreach {pattern floor} [partition_input_floors $master] {
            foreach pin [get_pins -quiet $name/$pattern] {
                set net [get_nets -quiet -of_objects $pin]
                if {$net eq ""} {
                    continue
                }
                set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
                if {$driver ne "" && [dict exists $views [get_property [get_cells -of_objects $driver] ref_name]]} {
                    continue
                }
                dict set floors [get_full_name $pin] [expr {$mean + $floor + $margin}]
            }
        }
    }
    return $floors
}

# -----------------------------------------------------------------------------
# Routing the changes
# -----------------------------------------------------------------------------
# The changed nets keep their wires, and the router mends their ends. The
# trim judged every change on those wires. With them destroyed and routed
# afresh, the top's extracted hold fell up to 2.5 ps below the trim's
# figures in trials on release 1.1's layouts. Hold repair to the margin then catches what extraction shows, and
# its delay cells are routed in the same way.
proc route_delay_cell_changes {margin buffer_percent corners signal_layers prefix} {
    lassign [split $signal_layers -] bottom_layer top_layer

    # Route
    detailed_placement
    connect_supplies
    check_placement
    detailed_route -output_drc $::route_dir/${prefix}_drc.rpt \
        -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1
    set violations [count_route_violations $::route_dir/${prefix}_drc.rpt]

    # Extract and catch misses
    extract_layout $::route_dir/$prefix.spef $corners
    set before [llength [get_cells -filter "ref_name =~ HB*"]]
    repair_hold $margin $buffer_percent
    set added [expr {[llength [get_cells -filter "ref_name =~ HB*"]] - $before}]

    # Route the repair's cells
    if {$added > 0} {
        detailed_placement
        connect_supplies
        check_placement
        detailed_route -output_drc $::route_dir/${prefix}_hold_drc.rpt \
            -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1
        set violations [count_route_violations $::route_dir/${prefix}_hold_drc.rpt]
        extract_layout $::route_dir/$prefix.spef $corners
        read_constraints
        set_propagated_clock [all_clocks]
    }

    # Slew and load on the extracted routes. A delay cell of the hold repair
    # drove a memory address pin of statistics 18 ps over the slew limit
    # once routed (run K6), so a level with a violation gets the repair of
    # slew and load, and its changes are routed as an ECO.
    set over [limit_violations]
    if {$over > 0} {
        repair_design
        detailed_placement
        connect_supplies
        check_placement
        detailed_route -output_drc $::route_dir/${prefix}_limits_drc.rpt \
            -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1
        set violations [count_route_violations $::route_dir/${prefix}_limits_drc.rpt]
        extract_layout $::route_dir/$prefix.spef $corners
        read_constraints
        set_propagated_clock [all_clocks]
        puts "delay cells: $over pins over their slew or load limit repaired, [limit_violations] left"
    }

    puts "delay cells: $added added by hold repair after routing the trim, $violations routing violations"
    if {$violations > 0} {
        error "delay cells: $violations routing violations after the trim"
    }
    return $added
}

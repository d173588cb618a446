# =============================================================================
# clocks.tcl : clock latency, skew and partition insertion reports
# =============================================================================

# Rising-edge arrival of a clock at a pin, midway between early and late, in
# ps, or nothing where the clock does not arrive
proc clock_pin_arrival {pin corner clock} {
    with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
    set head "($clock ^) r "
    set at [string first $head $text]
    if {$at < 0} {
        return ""
    }
    if {[scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
        return ""
    }
    return [expr {($early + $late) / 2}]
}

# Insertion delay inside a partition, as the max_clock_tree_path arc of its
# clock pin in the timing view states it for the sharpest clock edge
proc view_insertion_delay {lib_file} {
    set file [open $lib_file]
    set text [read $file]
    close $file
    set pin [string first {pin("clk")} $text]
    if {$pin < 0} {
        set pin [string first {pin(clk)} $text]
    }
    set arc [string first {max_clock_tree_path} $text $pin]
    if {$pin < 0 || $arc < 0 || ![regexp -start $arc {cell_rise\([^)]*\)\s*\{[^\}]*?values\("([-\d.eE]+)} $text -> delay]} {
        error "clock tree: no insertion delay of clk in $lib_file"
    }
    return $delay
}

proc average {values} {
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Register clock pins of a clock, macros and clock gates left out
proc register_clock_pins {clock} {
    set pins {}
    foreach pin [all_registers -clock $clock -clock_pins] {
        set cell [get_cells -of_objects $pin]
        if {[get_property $cell is_macro] || [string match ICG* [get_property [get_lib_cells -of_objects $cell] name]]} {
            continue
        }
        lappend pins $pin
    }
    return $pins
}

# Registers of clk that launch into or capture from the axi_clk registers
proc exchange_clock_pins {} {
    set clk_registers {}
    foreach pin [register_clock_pins clk] {
        dict set clk_registers [get_full_name [get_cells -of_objects $pin]] $pin
    }
    set axi_cells [all_registers -clock axi_clk -cells]
    set outputs [get_pins -of_objects $axi_cells -filter "direction == output"]
    set inputs [get_pins -of_objects $axi_cells -filter "direction == input"]
    set exchange {}
    foreach pin [concat [get_fanout -from $outputs -endpoints_only] \
                        [get_fanin -to $inputs -startpoints_only]] {
        set cell [get_cells -quiet -of_objects $pin]
        if {$cell ne "" && [dict exists $clk_registers [get_full_name $cell]]} {
            dict set exchange [get_full_name $cell] [dict get $clk_registers [get_full_name $cell]]
        }
    }
    return [dict values $exchange]
}

# Latency of the top's registers, of each partition's registers (pin
# arrival and view insertion delay) and of the two clocks' exchange
# registers, per corner, as a table in the route folder. Returns the summary
# line of the slow corner.
proc report_partition_clocks {prefix} {
    set views [block_views]
    set lines {}
    set summary ""
    set clk_pins [register_clock_pins clk]
    set axi_pins [register_clock_pins axi_clk]
    set exchange_pins [exchange_clock_pins]
    foreach corner $::timing_corners {
        set groups [list "clk registers ([llength $clk_pins])" clk $clk_pins \
                         "axi_clk registers ([llength $axi_pins])" axi_clk $axi_pins \
                         "clk exchange registers ([llength $exchange_pins])" clk $exchange_pins]
        set register_mean {}
        lappend lines [format "%-8s %-34s %10s %10s %10s" corner registers "min ps" "mean ps" "max ps"]
        foreach {label clock pins} $groups {
            set arrivals {}
            foreach pin $pins {
                set arrival [clock_pin_arrival $pin $corner $clock]
                if {$arrival ne ""} {
                    lappend arrivals $arrival
                }
            }
            if {[llength $arrivals] == 0} {
                error "clock tree: $label have no arrival of $clock at $corner"
            }
            set sorted [lsort -real $arrivals]
            lappend lines [format "%-8s %-34s %10.1f %10.1f %10.1f" $corner $label \
                [lindex $sorted 0] [average $arrivals] [lindex $sorted end]]
            dict set register_mean $label [average $arrivals]
        }
        set clk_mean [dict get $register_mean [lindex $groups 0]]
        set partition_latencies {}
        lappend lines [format "%-8s %-34s %10s %10s %10s" corner partition "pin ps" "view ps" "total ps"]
        foreach inst [get_cells -filter "is_macro == 1"] {
            set master [get_property [get_lib_cells -of_objects $inst] name]
            if {![dict exists $views $master]} {
                continue
            }
            set arrival [clock_pin_arrival [get_pins [get_full_name $inst]/clk] $corner clk]
            set insertion [view_insertion_delay [dict get $views $master $corner]]
            set latency [expr {$arrival + $insertion}]
            lappend partition_latencies $latency
            lappend lines [format "%-8s %-34s %10.1f %10.1f %10.1f" $corner \
                [get_full_name $inst] $arrival $insertion $latency]
        }
        set spread [expr {[tcl::mathfunc::max $clk_mean {*}$partition_latencies] - [tcl::mathfunc::min $clk_mean {*}$partition_latencies]}]
        set offset [expr {[dict get $register_mean [lindex $groups 3]] - [dict get $register_mean [lindex $groups 6]]}]
        lappend lines [format "%-8s partitions and top registers spread %.1f ps, axi_clk minus exchange registers %.1f ps" \
            $corner $spread $offset]
        if {$summary eq ""} {
            set summary [format "clk_mean_ps %.1f partition_spread_ps %.1f axi_offset_ps %.1f" $clk_mean $spread $offset]
        }
    }
    write_route_record ${prefix}_partition_clocks.txt $lines
    puts "clock tree $prefix: $summary"
    return $summary
}

# Mean axi_clk register arrival less the mean arrival at the clk registers
# that exchange data with them, at one corner
proc axi_clock_offset {corner axi_pins exchange_pins} {
    set means {}
    foreach {clock pins} [list axi_clk $axi_pins clk $exchange_pins] {
        set arrivals {}
        foreach pin $pins {
            set arrival [clock_pin_arrival $pin $corner $clock]
            if {$arrival ne ""} {
                lappend arrivals $arrival
            }
        }
        if {[llength $arrivals] == 0} {
            error "clock tree: no arrival of $clock at $corner"
        }
        lappend means [average $arrivals]
    }
    return [expr {[lindex $means 0] - [lindex $means 1]}]
}

# The axi_clk tree serves a few hundred registers and comes out far earlier
# than the clk tree, which also waits for the partitions' insertion delay.
# Buffers of the clk tree's own cell in front of its root delay it until its
# registers are no earlier than the clk registers that they exchange data
# with, at the slow corner. Both clocks then reach those registers through
# cells of one kind, so the offset keeps its sign at the fast corner.
proc balance_axi_clock {buffer_cell most} {
    set axi_pins [register_clock_pins axi_clk]
    set exchange_pins [exchange_clock_pins]
    set port_net [get_nets -of_objects [get_ports axi_clk]]
    set added 0
    set offset [axi_clock_offset slow $axi_pins $exchange_pins]
    while {$offset < 0 && $added < $most} {
        insert_buffer -net $port_net -buffer_cell $buffer_cell -buffer_name axi_clock_delay -net_name axi_clock_delay
        incr added
        estimate_parasitics -placement
        set offset [axi_clock_offset slow $axi_pins $exchange_pins]
    }
    puts [format "clock tree: axi_clk delayed by %d buffers, offset %.1f ps" $added $offset]
    if {$offset < 0} {
        error "clock tree: axi_clk still $offset ps ahead of its exchange registers"
    }
}

# Mean arrival at the top's clk registers, by timing corner
proc top_register_means {} {
    set clk_pins [register_clock_pins clk]
    set means {}
    foreach corner $::timing_corners {
        set arrivals {}
        foreach pin $clk_pins {
            set arrival [clock_pin_arrival $pin $corner clk]
            if {$arrival ne ""} {
                lappend arrivals $arrival
            }
        }
        dict set means $corner [average $arrivals]
    }
    return $means
}

# A partition's register latency (pin arrival and view insertion delay)
# less the mean of the top's clk registers: the largest at any corner
proc partition_clock_offset {inst means} {
    set views [block_views]
    set master [get_property [get_lib_cells -of_objects $inst] name]
    set largest 0.0
    dict for {corner mean} $means {
        set arrival [clock_pin_arrival [get_pins [get_full_name $inst]/clk] $corner clk]
        set insertion [view_insertion_delay [dict get $views $master $corner]]
        set offset [expr {$arrival + $insertion - $mean}]
        if {abs($offset) > abs($largest)} {
            set largest $offset
        }
    }
    return $largest
}

# The tree builder leaves each partition's clock pin on a buffer of its own.
# Each such buffer takes the size of the list that brings its partition
# closest to the mean of the top's registers at every corner. PARASITICS
# are the options of estimate_parasitics after each change, or none where
# the routes are extracted.
proc size_partition_clock_drivers {cells parasitics} {
    set means [top_register_means]
    foreach inst [get_cells -filter "is_macro == 1"] {
        if {![dict exists [block_views] [get_property $inst ref_name]]} {
            continue
        }
        set net [get_nets -of_objects [get_pins [get_full_name $inst]/clk]]
        set driver [get_cells -of_objects [get_pins -of_objects $net -filter "direction == output"]]
        set name [get_full_name $inst]
        if {[llength [get_pins -of_objects $net -filter "direction == input"]] != 1 \
                || ![string match BUF* [get_property $driver ref_name]]} {
            error "clock tree: the clock pin of $name has no buffer of its own"
        }
        set best_cell [get_property $driver ref_name]
        set before [partition_clock_offset $inst $means]
        set best $before
        foreach cell $cells {
            replace_cell $driver $cell
            if {$parasitics ne ""} { estimate_parasitics $parasitics }
            set offset [partition_clock_offset $inst $means]
            if {abs($offset) < abs($best)} {
                set best $offset
                set best_cell $cell
            }
        }
        replace_cell $driver $best_cell
        puts [format "clock tree: %s driven by %s, offset %.1f ps, %.1f before" $name $best_cell $best $before]
    }
    if {$parasitics ne ""} { estimate_parasitics $parasitics }
}

# A partition that its pin's buffer leaves more than LIMIT ps from the top's
# registers has the other buffers of its own branch sized as well, from the
# pin upwards while a buffer drives that branch alone. In the derivative's
# taller outline, statistics' tree grew by 20 ps and its pin buffer alone
# left it 11 ps after the top's registers.
proc size_partition_branches {cells limit} {
    set means [top_register_means]
    foreach inst [get_cells -filter "is_macro == 1"] {
        if {![dict exists [block_views] [get_property $inst ref_name]]} {
            continue
        }
        set name [get_full_name $inst]
        set before [partition_clock_offset $inst $means]
        if {abs($before) <= $limit} {
            continue
        }
        set best $before
        set net [get_nets -of_objects [get_pins $name/clk]]
        set driver [get_cells -of_objects [get_pins -of_objects $net -filter "direction == output"]]
        set sized {}
        while {1} {
            set net [get_nets -of_objects [get_pins -of_objects $driver -filter "direction == input"]]
            set source [get_pins -quiet -of_objects $net -filter "direction == output"]
            if {[llength [get_pins -of_objects $net -filter "direction == input"]] != 1 || $source eq ""} {
                break
            }
            set driver [get_cells -of_objects $source]
            if {![string match BUF* [get_property $driver ref_name]]} {
                break
            }
            set best_cell [get_property $driver ref_name]
            foreach cell $cells {
                replace_cell $driver $cell
                set offset [partition_clock_offset $inst $means]
                if {abs($offset) < abs($best)} {
                    set best $offset
                    set best_cell $cell
                }
            }
            replace_cell $driver $best_cell
            lappend sized "[get_full_name $driver] $best_cell"
        }
        puts [format "clock tree: %s branch sized (%s), offset %.1f ps, %.1f before" \
            $name [join $sized {, }] $best $before]
    }
}

# Whether a clock net's fanout reaches a partition's clock pin
proc clock_net_reaches_partition {net memo_name} {
    upvar $memo_name memo
    set key [$net getName]
    if {[info exists memo($key)]} {
        return $memo($key)
    }
    set reached 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[[$inst getMaster] isBlock]} {
            set reached 1
            continue
        }
        set output [$inst findITerm Y]
        if {$output ne "NULL" && [$output getNet] ne "NULL" && [[$output getNet] getSigType] eq "CLOCK"
            && [clock_net_reaches_partition [$output getNet] memo]} {
            set reached 1
        }
    }
    set memo($key) $reached
    return $reached
}

# Buffers of the clk tree that lead to the top's own registers alone, fed
# from a net that also leads to a partition
proc register_branch_buffers {} {
    set block [ord::get_db_block]
    set branches {}
    set queue [list [[$block findBTerm clk] getNet]]
    array set memo {}
    while {[llength $queue] > 0} {
        set queue [lassign $queue net]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set output [$inst findITerm Y]
            if {[$iterm isOutputSignal] || $output eq "NULL" || ![string match BUF* [[$inst getMaster] getName]]} {
                continue
            }
            set next [$output getNet]
            if {$next eq "NULL"} {
                continue
            }
            if {[clock_net_reaches_partition $next memo]} {
                lappend queue $next
            } else {
                lappend branches $inst
            }
        }
    }
    return $branches
}

# Mean of the partitions' register latency (pin arrival and view insertion
# delay) less the mean of the top's clk registers, at one corner
proc partition_mean_offset {corner} {
    set mean [dict get [top_register_means] $corner]
    set views [block_views]
    set offsets {}
    foreach inst [get_cells -filter "is_macro == 1"] {
        set master [get_property $inst ref_name]
        if {![dict exists $views $master]} {
            continue
        }
        set arrival [clock_pin_arrival [get_pins [get_full_name $inst]/clk] $corner clk]
        set insertion [view_insertion_delay [dict get $views $master $corner]]
        lappend offsets [expr {$arrival + $insertion - $mean}]
    }
    return [average $offsets]
}

# The tree builder leaves the partitions' registers later than the top's
# own, by more than its skew limit (16 to 18 ps at both corners on the
# first layouts with SLVT trees). Each branch that leads to the top's
# registers alone then takes a buffer in front, a round at a time, while
# that brings the partitions' mean offset at the slow corner closer to 0.
# The buffers at the partitions' clock pins settle the rest once routed.
proc delay_register_branches {cell least rounds} {
    set offset [partition_mean_offset slow]
    for {set round 0} {$round < $rounds && $offset > $least} {incr round} {
        set added {}
        foreach buffer [register_branch_buffers] {
            lappend added [insert_buffer -load_pins [get_pins [$buffer getName]/A] -buffer_cell $cell \
                -buffer_name register_branch_delay -net_name register_branch_delay]
        }
        if {[llength $added] == 0} {
            error "clock tree: no branch leads to the top's registers alone"
        }
        estimate_parasitics -placement
        set after [partition_mean_offset slow]
        puts [format "clock tree: %d register branches delayed, partitions %.1f ps after the top's registers, %.1f before" \
            [llength $added] $after $offset]
        if {abs($after) >= abs($offset)} {
            remove_buffers {*}$added
            estimate_parasitics -placement
            break
        }
        set offset $after
    }
}

# =============================================================================
# partitions.tcl : partition views of the top level
# =============================================================================

# PARTITION_VIEWS names the folder below build/NAME that holds each
# partition's LEF and Liberty: place for the placed abstracts, views for the
# routed views. This replaces the common procedure, which reads only the
# placed abstracts.
proc block_views {} {
    set source [expr {[info exists ::env(PARTITION_VIEWS)] ? $::env(PARTITION_VIEWS) : "place"}]
    set views {}
    foreach block $::env(BLOCK_VIEWS) {
        set folder [file normalize [file join [file dirname $::place_dir] .. $block $source]]
        dict set views $block [dict create \
            lef     $folder/$block.lef \
            slow    $folder/${block}_slow.lib \
            typical $folder/${block}_typical.lib \
            fast    $folder/${block}_fast.lib]
        dict for {kind file} [dict get $views $block] {
            if {![file exists $file]} {
                error "partition views: no $kind view $file"
            }
        }
    }
    return $views
}

# The partition models warn once at the first timing update, about pins that
# switch together. The constraint check would take that for a fault of the
# SDC, so after the tree, when reading the SDC updates timing, the first
# update is made before it.
proc update_partition_models {} {
    set_wire_estimates
    estimate_parasitics -placement
}

# Bus nets that cross the channels between stacked lane pairs, from one lane
# pair's south pins to the north pins of the one below
proc bus_channel_nets {} {
    return [get_nets -of_objects [get_pins {u_lane_pair_0/bus_out* u_lane_pair_1/bus_out* u_lane_pair_2/bus_out*}]]
}

# Earliest arrival of data at a pin, rise or fall, at one corner, in ps
proc pin_early_arrival {pin corner} {
    with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
    set earliest ""
    foreach {match early} [regexp -all -inline {[rf] ([-\d.]+):[-\d.]+} $text] {
        if {$earliest eq "" || $early < $earliest} {
            set earliest $early
        }
    }
    return $earliest
}

# Lane pair 0 takes the bus from the top's north port, so the top's layout
# sets when its bus_in bits may first change. Each pin must see its data no
# earlier than the lane pair's hold budget after the lane pair's mean clock
# arrival, with a margin, at the fast corner. A delay cell goes in front of
# every pin that is still short, a round at a time: the first of CELLS
# (pairs of a cell and its delay at the fast corner, quickest first) that
# makes up the shortfall, or the slowest.
proc pad_partition_inputs {pattern floor margin cells rounds parasitics} {
    set views [block_views]
    set pins [get_pins $pattern]
    set inst [get_cells -of_objects [lindex $pins 0]]
    set master [get_property $inst ref_name]
    set clock_pin [get_pins [get_full_name $inst]/clk]
    set added 0
    for {set round 0} {$round < $rounds} {incr round} {
        set mean [expr {[clock_pin_arrival $clock_pin fast clk] + [view_insertion_delay [dict get $views $master fast]]}]
        set short {}
        set earliest ""
        foreach pin $pins {
            set early [expr {[pin_early_arrival $pin fast] - $mean}]
            if {$earliest eq "" || $early < $earliest} {
                set earliest $early
            }
            if {$early < $floor + $margin} {
                lappend short $pin [expr {$floor + $margin - $early}]
            }
        }
        puts [format "partition inputs: %s earliest %.1f ps after the mean clock, %d short of %.0f ps" \
            $pattern $earliest [expr {[llength $short] / 2}] [expr {$floor + $margin}]]
        if {[llength $short] == 0} {
            break
        }
        foreach {pin shortfall} $short {
            foreach {cell delay} $cells {
                if {$delay >= $shortfall} {
                    break
                }
            }
            insert_buffer -load_pins $pin -buffer_cell $cell -buffer_name input_delay -net_name input_delay
            incr added
        }
        estimate_parasitics $parasitics
    }
    if {[llength $short] > 0} {
        error "partition inputs: $pattern still short after $rounds rounds"
    }
    return $added
}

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

# The top's layout sets when each partition input that it drives may first
# change: lane pair 0's bus_in from the north port, and every input from the
# top's own logic. Each pin must see its data no earlier than the
# partition's hold budget after the partition's mean clock arrival, with a
# margin, at the fast corner. A delay cell goes in front of every pin that
# is still short, a round at a time: the first of CELLS (pairs of a cell and
# its delay at the fast corner, quickest first) that makes up the
# shortfall, or the slowest.
proc pad_partition_inputs {pins floor margin cells rounds parasitics} {
    set views [block_views]
    set pattern [get_full_name [lindex $pins 0]]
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
            unset_dont_use $cell
            insert_buffer -load_pins $pin -buffer_cell $cell -buffer_name input_delay -net_name input_delay
            set_dont_use $cell
            incr added
        }
        if {$parasitics ne ""} {
            estimate_parasitics $parasitics
        }
    }
    if {[llength $short] > 0} {
        error "partition inputs: [expr {[llength $short] / 2}] pins from $pattern still short after $rounds rounds"
    }
    return $added
}

# Hold budgets of a partition's inputs, as pairs of a port pattern and its
# -min input delay, read from its constraints in an interpreter of their own
proc partition_input_floors {block} {
    set child [interp create]
    $child eval {
        set ::env(MODE) func
        set ::floors {}
        proc set_input_delay {args} {
            set at [lsearch -exact $args -min]
            if {$at >= 0} {
                foreach pattern [lindex $args end] {
                    lappend ::floors $pattern [lindex $args [expr {$at + 1}]]
                }
            }
        }
        proc get_ports {patterns} { return $patterns }
        proc at_mean_arrival {clock} { return [list -clock $clock] }
        foreach command {create_clock set_clock_uncertainty set_case_analysis set_driving_cell set_load
                         set_timing_derate get_clocks get_lib_cells all_inputs all_outputs set_output_delay} {
            proc $command {args} { return {} }
        }
        rename source tcl_source
        proc source {file} {
            if {![string match */signoff/sdc.tcl $file]} {
                uplevel 1 [list tcl_source $file]
            }
        }
    }
    $child eval [list tcl_source [file join [file dirname $::flow_dir] constraints $block.sdc]]
    set floors [$child eval {set ::floors}]
    interp delete $child
    return $floors
}

# Every partition input that the top drives, by instance and port pattern,
# held to its partition's hold budget. Inputs driven from another
# partition's pin are left to that partition.
proc pad_driven_partition_inputs {margin cells rounds parasitics} {
    set added 0
    foreach inst [get_cells -filter "is_macro == 1"] {
        set master [get_property $inst ref_name]
        if {![dict exists [block_views] $master]} {
            continue
        }
        foreach {pattern floor} [partition_input_floors $master] {
            set pins {}
            foreach pin [get_pins -quiet [get_full_name $inst]/$pattern] {
                set net [get_nets -quiet -of_objects $pin]
                if {$net eq ""} {
                    continue
                }
                set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
                if {$driver ne "" && [dict exists [block_views] [get_property [get_cells -of_objects $driver] ref_name]]} {
                    continue
                }
                lappend pins $pin
            }
            if {[llength $pins] > 0} {
                incr added [pad_partition_inputs $pins $floor $margin $cells $rounds $parasitics]
            }
        }
    }
    return $added
}

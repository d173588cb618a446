# =============================================================================
# clock.tcl : memory clock pins and clock tree records
# =============================================================================

# -----------------------------------------------------------------------------
# Memory clock pins
# -----------------------------------------------------------------------------
# The tree builder would give the memories a tree of their own, clocked
# apart from the registers that read and write them. Their clock pins are
# taken off the clock before the tree is built and hung on the register tree
# afterwards.
proc detach_memory_clocks {} {
    set detached {}
    foreach inst [macro_instances] {
        if {![string match fakeram* [[$inst getMaster] getName]]} {
            continue
        }
        set iterm [$inst findITerm clk]
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            error "clock: [$inst getName] has no clock"
        }
        $iterm disconnect
        lappend detached [list $inst [$net getName]]
    }
    return $detached
}

# Leaf buffers of the tree: buffers that drive register clock pins and
# reach the clock net through buffers alone, so never behind a clock gate
proc leaf_clock_buffers {clock_net} {
    set leaves {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ne "CLOCK" || [$net getName] eq $clock_net} {
            continue
        }
        set driver ""
        set registers 0
        foreach iterm [$net getITerms] {
            set master [[$iterm getInst] getMaster]
            if {[$iterm isOutputSignal]} {
                if {[string match BUF* [$master getName]]} {
                    set driver [$iterm getInst]
                }
            } elseif {[$master findMTerm CLK] ne "NULL" && ![string match ICG* [$master getName]]} {
                incr registers
            }
        }
        if {$driver ne "" && $registers > 0 && [buffered_from $driver $clock_net]} {
            lappend leaves $driver
        }
    }
    return $leaves
}

proc buffered_from {buffer clock_net} {
    while {1} {
        set net [[$buffer findITerm A] getNet]
        if {$net eq "NULL"} {
            return 0
        }
        if {[$net getName] eq $clock_net} {
            return 1
        }
        set buffer ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
                set buffer [$iterm getInst]
            }
        }
        if {$buffer eq ""} {
            return 0
        }
    }
}

proc box_centre {box} {
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Each memory gets a buffer of its own, fed from the same net as the
# nearest leaf buffer, so that its clock pin sees about the registers'
# arrival without loading their leaf. The buffer is stronger than a leaf's,
# because a memory's clock pin is as heavy as 40 register pins.
proc attach_memory_clocks {detached buffer_master} {
    set block [ord::get_db_block]
    set record {}
    foreach entry $detached {
        lassign $entry inst clock_net
        set iterm [$inst findITerm clk]
        lassign [box_centre [$iterm getBBox]] px py
        set nearest ""
        set best 0
        foreach buffer [leaf_clock_buffers $clock_net] {
            lassign [box_centre [$buffer getBBox]] bx by
            set distance [expr {abs($bx - $px) + abs($by - $py)}]
            if {$nearest eq "" || $distance < $best} {
                set nearest $buffer
                set best $distance
            }
        }
        if {$nearest eq ""} {
            error "clock: no leaf buffer for [$inst getName]"
        }
        set feed [[$nearest findITerm A] getNet]
        set name "clock_memory_[regsub -all {\W+} [$inst getName] _]"
        set master [[ord::get_db] findMaster $buffer_master]
        set copy [odb::dbInst_create $block $master $name]
        set net [odb::dbNet_create $block ${name}_net]
        $net setSigType CLOCK
        [$copy findITerm A] connect $feed
        [$copy findITerm Y] connect $net
        $iterm connect $net
        $copy setLocation [expr {$px - [$master getWidth]}] [expr {$py - [$master getHeight] / 2}]
        $copy setPlacementStatus PLACED
        lappend record [format "memory %-70s fed beside %s, %.1f um away" [$inst getName] [$nearest getName] \
            [microns $best]]
    }
    connect_supplies
    return $record
}

# -----------------------------------------------------------------------------
# Records
# -----------------------------------------------------------------------------
# Mean latency from the clock port at each corner, and at the slowest
# corner the spread of register arrivals, the farthest arrival of a port
# register from the mean, and the worst slew at register and memory clock
# pins
proc report_clock_tree {prefix corners} {
    set lines {}
    foreach corner $corners {
        lappend lines [format "%-5s latency_mean_ps %6.1f" $corner [mean_clock_arrival clk $corner]]
        report_clock_skew -corner $corner -digits 1 > $::route_dir/${prefix}_skew_$corner.txt
        report_clock_latency -corner $corner -digits 1 > $::route_dir/${prefix}_latency_$corner.txt
    }

    set arrivals {}
    foreach pin [all_registers -clock_pins] {
        set cell [get_cells -of_objects $pin]
        if {![get_property $cell is_macro]} {
            dict set arrivals [[sta::sta_to_db_inst $cell] getName] [get_property $pin arrival_max_rise]
        }
    }
    set times [dict values $arrivals]
    set mean  [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set low   [tcl::mathfunc::min {*}$times]
    set high  [tcl::mathfunc::max {*}$times]

    set port_registers {}
    foreach name [port_registers] {
        if {[dict exists $arrivals $name]} {
            dict set port_registers $name [expr {abs([dict get $arrivals $name] - $mean)}]
        }
    }
    set port_worst [tcl::mathfunc::max 0 {*}[dict values $port_registers]]

    set worst_slew 0.0
    set worst_pin ""
    foreach pin [get_pins -of_objects [all_registers] -filter "is_clock == 1"] {
        set slew [get_property $pin slew_max]
        if {$slew > $worst_slew} {
            set worst_slew $slew
            set worst_pin [get_full_name $pin]
        }
    }
    lappend lines [format "late  arrival_mean_ps %6.1f min %6.1f max %6.1f spread %5.1f" $mean $low $high [expr {$high - $low}]]
    lappend lines [format "late  port_registers %d farthest_from_mean_ps %5.1f" [dict size $port_registers] $port_worst]
    lappend lines [format "late  clock_pin_slew_ps %5.1f at %s" $worst_slew $worst_pin]

    write_route_record ${prefix}_clock.txt $lines
    foreach line $lines {
        puts "clock $prefix: $line"
    }
}

# Registers that a data port reaches through logic alone, or that reach an
# output so, traced through the netlist. Scan ports are left out, because
# functional timing holds the scan multiplexers on their data inputs.
proc port_registers {} {
    set block [ord::get_db_block]
    set found {}
    set visited {}
    set queue {}
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        if {[string match scan_* [$bterm getName]]} {
            continue
        }
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
            lappend queue [list $net [expr {[$bterm getIoType] eq "INPUT" ? "forward" : "backward"}]]
        }
    }
    while {[llength $queue] > 0} {
        set queue [lassign $queue item]
        lassign $item net direction
        if {[dict exists $visited [$net getName],$direction]} {
            continue
        }
        dict set visited [$net getName],$direction 1
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[$master isBlock]} {
                continue
            }
            set reached [expr {$direction eq "forward" ? [$iterm isInputSignal] : [$iterm isOutputSignal]}]
            if {!$reached} {
                continue
            }
            if {[$master findMTerm CLK] ne "NULL"} {
                dict set found [$inst getName] 1
                continue
            }
            foreach other [$inst getITerms] {
                set next [$other getNet]
                set onward [expr {$direction eq "forward" ? [$other isOutputSignal] : [$other isInputSignal]}]
                if {$onward && $next ne "NULL"} {
                    lappend queue [list $next $direction]
                }
            }
        }
    }
    return [dict keys $found]
}

# -----------------------------------------------------------------------------
# Timing view insertion delay
# -----------------------------------------------------------------------------
# The timing model states the clock tree path of clk with an ideal driver,
# short of the flops' arrival when a clock buffer drives the pin, as the
# top's tree does. The mean arrival with the SDC's driving cell, midway
# between early and late, is the figure that the port budgets count from and
# that the top's tree must balance against, so every clock tree path table
# of clk is set to it, and the arrivals go into a record beside the view.
proc state_register_latency {lib_file record_file} {
    set times {}
    foreach pin [all_registers -clock_pins] {
        if {[get_property [get_cells -of_objects $pin] is_macro]} {
            continue
        }
        set early [get_property $pin arrival_min_rise]
        set late [get_property $pin arrival_max_rise]
        if {![string is double -strict $early] || ![string is double -strict $late] || abs($late) > 1e9} {
            error "clock: no arrival at [get_full_name $pin]"
        }
        lappend times [expr {($early + $late) / 2}]
    }
    if {[llength $times] == 0} {
        error "clock: no register clock pins"
    }
    set mean [mean_clock_arrival clk]
    set lines [list [format "registers %d min_ps %.1f mean_ps %.1f max_ps %.1f" [llength $times] \
        [tcl::mathfunc::min {*}$times] $mean [tcl::mathfunc::max {*}$times]]]

    set file [open $lib_file]
    set text [read $file]
    close $file
    set clock_pin [regexp -inline -indices {pin\("?clk"?\)} $text]
    if {$clock_pin eq ""} {
        error "clock: no clk pin in $lib_file"
    }
    set start [lindex $clock_pin 0 1]
    foreach role {min_clock_tree_path max_clock_tree_path} {
        foreach edge {rise fall} {
            set arc [string first "timing_type : $role;" $text $start]
            set pattern [string cat cell_$edge {\([^)]*\)\s*\{\s*values\("([^"]*)"}]
            if {$arc < 0 || ![regexp -indices -start $arc $pattern $text -> values]} {
                error "clock: no $role cell_$edge arc of clk in $lib_file"
            }
            set old [split [string range $text {*}$values] ,]
            set new [join [lrepeat [llength $old] [format %.2f $mean]] ,]
            set text [string replace $text {*}$values $new]
            lappend lines [format "%s %s was %.1f to %.1f ps" $role $edge [lindex $old 0] [lindex $old end]]
        }
    }

    set file [open $lib_file w]
    puts -nonewline $file $text
    close $file
    set file [open $record_file w]
    puts $file [join $lines \n]
    close $file
    foreach line $lines {
        puts "view latency: $line"
    }
}

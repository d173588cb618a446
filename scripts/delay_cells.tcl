# =============================================================================
# delay_cells.tcl : delay cells by the hold path that they protect
# =============================================================================

# Owner of a leaf instance: the partition instance that holds it, or the
# level itself
proc delay_cell_owner {name instances} {
    set first [lindex [split $name /] 0]
    return [expr {$first in $instances ? $first : $::delay_cell_level}]
}

# Kind of a path's start or end point, seen from the owner of the cell:
# a port of the design, a pin of another partition instance or of the
# owner's own boundary, a register, a register's scan input or a memory
proc delay_cell_point {point owner instances side} {
    if {[get_ports -quiet [get_full_name $point]] ne ""} {
        return [expr {[llength $instances] > 0 ? "top port" : "partition pin"}]
    }
    set name [get_full_name $point]
    set place [delay_cell_owner $name $instances]
    if {$place ne $owner} {
        return "partition pin"
    }
    set cell [get_cells -of_objects $point]
    if {[string match fakeram* [get_property $cell ref_name]]} {
        return [expr {$side eq "start" ? "memory" : "memory pin"}]
    }
    if {$side eq "end" && [get_property $point lib_pin_name] eq "SI"} {
        return "scan input"
    }
    return register
}

# Delay cells on a path and the time that they add, from the arrivals at
# the path's points
proc path_delay_cells {path} {
    set count 0
    set added 0.0
    set before ""
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        set arrival [get_property $point arrival]
        if {$before ne "" && [get_property $pin direction] eq "output"
            && [string match HB* [get_property [get_cells -of_objects $pin] ref_name]]} {
            incr count
            set added [expr {$added + $arrival - $before}]
        }
        set before $arrival
    }
    return [list $count $added]
}

# One line for each delay cell: owner, name, worst hold slack through
# its output, its own delay (the earliest arrival at its output less that
# at its input, rise and fall alike), the slack less that delay, the delay
# cells on the worst hold path through it and the slack less all of their
# delay, and that path's start and end
proc classify_delay_cells {out_file level instances owners} {
    set ::delay_cell_level $level
    set file [open $out_file w]
    puts $file [join {owner cell master slack_ps delay_ps without_ps path_cells path_without_ps start end start_point end_point} \t]
    set cells {}
    foreach cell [get_cells -hierarchical -filter "ref_name =~ HB*"] {
        if {[string match spare_* [lindex [split [get_full_name $cell] /] end]]} {
            continue
        }
        if {[delay_cell_owner [get_full_name $cell] $instances] in $owners} {
            lappend cells $cell
        }
    }

    # One search gives the worst hold path to every end behind a delay cell.
    # A cell whose own worst slack is that of a path through it takes the
    # path, and the others are searched one at a time.
    set outputs [lmap cell $cells {get_pins [get_full_name $cell]/Y}]
    # Path objects do not outlive the next search, so each is read at once.
    set found {}
    if {[llength $outputs] > 0} {
        foreach path [find_timing_paths -through $outputs -path_delay min \
                          -group_path_count [llength $outputs] -endpoint_path_count 1] {
            set facts [list [get_property $path slack] [get_property $path startpoint] \
                           [get_property $path endpoint] [path_delay_cells $path]]
            foreach point [get_property $path points] {
                set pin [get_full_name [get_property $point pin]]
                if {[string match */Y $pin] && ![dict exists $found [file dirname $pin]]} {
                    dict set found [file dirname $pin] $facts
                }
            }
        }
    }

    set count 0
    foreach cell $cells {
        set name [get_full_name $cell]
        set owner [delay_cell_owner $name $instances]
        set input [get_pins $name/A]
        set output [get_pins $name/Y]
        set slack [get_property $output slack_min]
        set delay ""
        foreach edge {rise fall} {
            set late [get_property $output arrival_min_$edge]
            set early [get_property $input arrival_min_$edge]
            if {[string is double -strict $late] && [string is double -strict $early] && abs($late) < 1e6 && abs($early) < 1e6} {
                set step [expr {$late - $early}]
                if {$delay eq "" || $step < $delay} {
                    set delay $step
                }
            }
        }
        set facts {}
        if {[dict exists $found $name] && [string is double -strict $slack]
            && abs([lindex [dict get $found $name] 0] - $slack) < 0.05} {
            set facts [dict get $found $name]
        } else {
            set paths [find_timing_paths -through $output -path_delay min -group_path_count 1 -endpoint_path_count 1]
            if {[llength $paths] > 0} {
                set path [lindex $paths 0]
                set facts [list [get_property $path slack] [get_property $path startpoint] \
                               [get_property $path endpoint] [path_delay_cells $path]]
            }
        }
        if {[llength $facts] == 0 || $delay eq "" || ![string is double -strict $slack] || abs($slack) > 1e6} {
            puts $file [join [list $owner $name [get_property $cell ref_name] - - - - - untimed untimed - -] \t]
            incr count
            continue
        }
        lassign $facts - start end added
        lassign $added path_cells path_added
        puts $file [join [list $owner $name [get_property $cell ref_name] [format %.1f $slack] [format %.1f $delay] \
            [format %.1f [expr {$slack - $delay}]] $path_cells [format %.1f [expr {$slack - $path_added}]] \
            [delay_cell_point $start $owner $instances start] [delay_cell_point $end $owner $instances end] \
            [get_full_name $start] [get_full_name $end]] \t]
        incr count
    }
    close $file
    puts "delay cells: $count classified in $out_file"
    if {$count == 0} {
        error "delay cells: none found"
    }
}

# Each port's worst hold path, with the slack that it would have without
# its delay cells (spare): an input's -min delay could move that much
# earlier, and an output's earliest change lies that much after the window
# that its -min delay allows. The arrival is counted from the mean clock
# arrival.
proc port_hold_needs {out_file} {
    set mean [mean_clock_arrival clk]
    set file [open $out_file w]
    puts $file [join {port direction arrival_ps slack_ps path_cells spare_ps end_point} \t]
    foreach port [get_ports *] {
        set name [get_full_name $port]
        set direction [get_property $port direction]
        if {$name eq "clk" || $direction ni {input output}} {
            continue
        }
        set option [expr {$direction eq "input" ? "-from" : "-to"}]
        set paths [find_timing_paths $option $port -path_delay min -group_path_count 1 -endpoint_path_count 1]
        if {[llength $paths] == 0} {
            puts $file [join [list $name $direction - - - - untimed] \t]
            continue
        }
        set path [lindex $paths 0]
        set slack [get_property $path slack]
        lassign [path_delay_cells $path] path_cells path_added
        set spare [expr {$slack - $path_added}]
        set points [get_property $path points]
        set point [lindex $points [expr {$direction eq "input" ? 0 : "end"}]]
        set arrival [expr {[get_property $point arrival] - $mean}]
        puts $file [join [list $name $direction [format %.1f $arrival] [format %.1f $slack] $path_cells \
            [format %.1f $spare] [get_full_name [get_property $path endpoint]]] \t]
    }
    close $file
}

# -----------------------------------------------------------------------------
# One partition alone
# -----------------------------------------------------------------------------
# sta -no_init -exit scripts/delay_cells.tcl with DELAY_LEVEL, DELAY_VIEWS
# (the folder of its routed netlist and parasitics), DELAY_CORNER,
# DELAY_MODE and DELAY_OUT: the partition's own constraints, as its sign-off
# times it. Flat timing sources this file for the whole block.
if {[info exists ::env(DELAY_LEVEL)]} {
    set level $::env(DELAY_LEVEL)
    set views $::env(DELAY_VIEWS)
    set platform $::env(PLATFORM_DIR)
    set corner $::env(DELAY_CORNER)
    set tag [dict get {slow SS fast FF} $corner]
    foreach file [list $views/$level.v $views/${level}_$corner.spef constraints/$level.sdc] {
        if {![file readable $file]} {
            error "delay cells: no file $file"
        }
    }
    foreach vt {RVT LVT SLVT} {
        foreach group {INVBUF SIMPLE AO OA SEQ} {
            read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${tag}_nldm_2*.lib*]] 0]
        }
    }
    foreach memory {fakeram7_256x34 fakeram7_128x64 fakeram_256x128} {
        read_liberty $platform/lib/NLDM/$memory.lib
    }
    read_verilog $views/$level.v
    link_design $level
    read_spef $views/${level}_$corner.spef
    set ::env(MODE) $::env(DELAY_MODE)
    set ::clock_tree_built 1
    read_sdc constraints/$level.sdc
    classify_delay_cells $::env(DELAY_OUT) $level {} $level
    port_hold_needs [file rootname $::env(DELAY_OUT)]_ports.tsv
}

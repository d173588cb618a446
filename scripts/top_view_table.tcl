# =============================================================================
# top_view_table.tcl : top-level timing view against flat timing, by group
# =============================================================================
# tclsh scripts/top_view_table.tcl RECORDS CORNERS TABLE, after the sessions
# of top_view_check.tcl. Exits 1 where the view states less than flat timing.
lassign $argv records_dir corners table_file

# Setup, hold and late clock-to-output times must be no smaller in the view,
# and early clock-to-output times no larger
set measures {setup 1 hold 1 late 1 early -1}

proc read_record {file} {
    if {![file readable $file]} {
        error "top view table: no record $file"
    }
    set channel [open $file]
    set values {}
    foreach line [split [read $channel] \n] {
        if {[llength $line] == 0} {
            continue
        }
        lassign $line condition group port
        foreach {measure value} [lrange $line 3 end] {
            dict set values [list $condition $group $port $measure] $value
        }
    }
    close $channel
    if {[dict size $values] == 0} {
        error "top view table: $file is empty"
    }
    return $values
}

set lines {}
set faults 0
lappend lines [format "%-6s %-7s %-14s %-6s %6s %10s %10s %10s  %s" \
    corner drivers group time ports "flat ps" "view ps" "margin ps" "least margin at"]
foreach corner $corners {
    set flat [read_record $records_dir/flat_$corner.txt]
    set view [read_record $records_dir/view_$corner.txt]
    if {[lsort [dict keys $flat]] ne [lsort [dict keys $view]]} {
        error "top view table: flat and view records of $corner name different ports"
    }

    # Worst figure of each side and least margin, by group and time
    set rows {}
    dict for {key flat_value} $flat {
        lassign $key condition group port measure
        set row [list $condition $group $measure]
        set view_value [dict get $view $key]
        set sign [dict get $measures $measure]
        if {![dict exists $rows $row]} {
            dict set rows $row [dict create ports 0 flat_worst "" view_worst "" margin "" at "" missing {}]
        }
        if {$flat_value eq "untimed"} {
            continue
        }
        dict with rows $row {
            incr ports
            if {$view_value eq "untimed"} {
                lappend missing $port
                continue
            }
            if {$flat_worst eq "" || $sign * ($flat_value - $flat_worst) > 0} {
                set flat_worst $flat_value
            }
            if {$view_worst eq "" || $sign * ($view_value - $view_worst) > 0} {
                set view_worst $view_value
            }
            set gap [expr {$sign * ($view_value - $flat_value)}]
            if {$margin eq "" || $gap < $margin} {
                set margin $gap
                set at $port
            }
        }
    }

    foreach row [lsort -index 1 [lsort -index 0 [dict keys $rows]]] {
        lassign $row condition group measure
        dict with rows $row {
            set fault [expr {[llength $missing] > 0 || ($margin ne "" && $margin < -0.005)}]
            if {$ports == 0} {
                set text [format "%-6s %-7s %-14s %-6s %6d %10s %10s %10s  %s" \
                    $corner $condition $group $measure 0 - - - "untimed"]
            } elseif {[llength $missing] > 0} {
                set text [format "%-6s %-7s %-14s %-6s %6d %10s %10s %10s  %s" \
                    $corner $condition $group $measure $ports $flat_worst $view_worst - \
                    "view untimed at [llength $missing] ports, such as [lindex $missing 0]"]
            } else {
                set text [format "%-6s %-7s %-14s %-6s %6d %10.2f %10.2f %10.2f  %s" \
                    $corner $condition $group $measure $ports $flat_worst $view_worst $margin $at]
            }
            if {$fault} {
                incr faults
                append text "  FAIL"
            }
            lappend lines $text
        }
    }
}

set summary [format "top view check: %d of the groups' times stated less in the view than flat" $faults]
set channel [open $table_file w]
puts $channel $summary
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]
puts $summary
exit [expr {$faults > 0}]

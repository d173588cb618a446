# =============================================================================
# report.tcl : placement timing reports and stage checks
# =============================================================================

proc report_placement_timing {prefix} {
    estimate_parasitics -placement
    # The timer answers in seconds
    set worst [expr {1e12 * [sta::worst_slack_cmd max]}]
    set wns [expr {min(0.0, $worst)}]
    set tns [expr {1e12 * [sta::total_negative_slack_cmd max]}]
    report_checks -path_delay max -group_path_count 25 -endpoint_path_count 1 -format end \
        > $::place_dir/${prefix}_endpoints.txt
    report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 \
        > $::place_dir/${prefix}_paths.txt
    report_checks -path_delay min -group_path_count 10 -format end > $::place_dir/${prefix}_hold.txt
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $::place_dir/${prefix}_limits.txt
    set line [format "worst_slack_ps %.1f wns_ps %.1f tns_ps %.1f" $worst $wns $tns]
    write_record ${prefix}_summary.txt [list $line]
    puts "timing $prefix: $line"
    return [list $wns $tns]
}

# An endpoint without a constraint, an illegal macro or placement, or a cell
# without supply stops the stage
proc check_stage {band_depth} {
    set faults {}

    # The timer also lists endpoints that only a set_max_delay bounds (the
    # reset synchronisers' inputs), so each listed pin is asked for a slack
    check_setup -verbose -unconstrained_endpoints > $::place_dir/unconstrained.txt
    set file [open $::place_dir/unconstrained.txt]
    set listed [split [read $file] \n]
    close $file
    set unconstrained {}
    foreach line $listed {
        if {![regexp {^\s+(\S+)$} $line -> name]} {
            continue
        }

        # Spare flops hold a tied input, which no path reaches
        if {[string match $::spare_prefix* $name]} {
            continue
        }
        set pin [get_pins -quiet $name]
        if {$pin eq ""} {
            set pin [get_ports -quiet $name]
        }
        if {$pin eq "" || [get_property $pin slack_max] eq "INF"} {
            lappend unconstrained $name
        }
    }
    if {[llength $unconstrained] > 0} {
        lappend faults "[llength $unconstrained] unconstrained endpoints, such as [lindex $unconstrained 0]"
    }

    lappend faults {*}[check_macros $band_depth]

    set unsupplied 0
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
                incr unsupplied
            }
        }
    }
    if {$unsupplied > 0} {
        lappend faults "$unsupplied supply pins unconnected"
    }
    if {[catch {check_placement} message]} {
        lappend faults "placement: $message"
    }
    foreach net {VDD VSS} {
        if {[catch {check_power_grid -net $net} message]} {
            lappend faults "$net: $message"
        }
    }

    if {[llength $faults] > 0} {
        error "checks: [join $faults {; }]"
    }
}

# Routing demand by layer from a trial global route, taken after the stage is
# saved so that its routes stay out of the database
proc report_congestion {} {
    utl::teeStringBegin
    global_route -allow_congestion -verbose
    set log [utl::teeStringEnd]
    set lines {}
    foreach line [split $log \n] {
        if {[regexp {^(M\d+)\s+(\d+)\s+(\d+)\s+([\d.]+)%\s+(\d+) /\s+(\d+) /\s+(\d+)} $line -> layer resource demand usage h v total]} {
            lappend lines [format "%-3s usage %6.2f%%  overflow %d" $layer $usage $total]
        }
    }
    write_record congestion.txt $lines
    puts "congestion: [join $lines {, }]"
}

# Setup and hold of every corner loaded, on the parasitics at hand, and
# the ports, cells and nets over their slew, load or fanout limits
proc report_corner_timing {prefix corners} {
    set lines {}
    foreach corner $corners {
        lappend lines [format "%-5s setup_ps %7.1f setup_tns_ps %9.1f hold_ps %7.1f hold_tns_ps %9.1f" $corner \
            [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
            [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
        report_checks -path_delay max -corner $corner -group_path_count 5 -fields {slew cap fanout} -digits 1 \
            > $::route_dir/${prefix}_paths_$corner.txt
        report_checks -path_delay min -corner $corner -group_path_count 10 -format end \
            > $::route_dir/${prefix}_hold_$corner.txt
    }
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $::route_dir/${prefix}_limits.txt
    write_route_record ${prefix}_summary.txt $lines
    foreach line $lines {
        puts "timing $prefix: $line"
    }
}

# Global route with its usage and overflow by layer kept as a record
proc global_route_with_record {name args} {
    utl::teeStringBegin
    set failed [catch {global_route -verbose {*}$args} message]
    set log [utl::teeStringEnd]
    set lines {}
    foreach line [split $log \n] {
        if {[regexp {^(M\d+|Total)\s+(\d+)\s+(\d+)\s+([\d.]+)%\s+(\d+) /\s+(\d+) /\s+(\d+)} $line -> layer resource demand usage h v total]} {
            lappend lines [format "%-5s usage %6.2f%%  overflow %d" $layer $usage $total]
        }
    }
    write_route_record $name $lines
    puts "route: [join $lines {, }]"
    if {$failed} {
        error "global route: $message"
    }
}

# Violations that the router's own check reports on the routed design
# Pins over their slew or load limit
proc limit_violations {} {
    utl::teeStringBegin
    report_check_types -max_slew -max_capacitance -violators
    set report [utl::teeStringEnd]
    return [regexp -all {VIOLATED} $report]
}

proc count_route_violations {report} {
    set count 0
    set file [open $report]
    foreach line [split [read $file] \n] {
        if {[string match "*violation type:*" $line]} {
            incr count
        }
    }
    close $file
    return $count
}

# =============================================================================
# flat_timing.tcl : flat timing of the top and its partitions
# =============================================================================
# sta -no_init -exit scripts/flat_timing.tcl, one corner and mode a session.
# Environment: PLATFORM_DIR, FLAT_CORNER (slow or fast), FLAT_MODE (func or
# shift), FLAT_TOP_NETLIST, FLAT_TOP_SPEF, FLAT_PARTITIONS (NAME=FOLDER
# pairs, each folder holding NAME.v and NAME_CORNER.spef), FLAT_OUT, and
# FLAT_DELAY_CELLS (a folder) to classify the top's delay cells.
package require json

set platform  $::env(PLATFORM_DIR)
set corner    $::env(FLAT_CORNER)
set mode      $::env(FLAT_MODE)
set out_dir   $::env(FLAT_OUT)
set top       impairment_engine
file mkdir $out_dir

set partitions {}
foreach pair $::env(FLAT_PARTITIONS) {
    lassign [split $pair =] name folder
    dict set partitions $name [dict create \
        netlist $folder/$name.v \
        spef    $folder/${name}_$corner.spef \
        sdc     constraints/$name.sdc]
}

# Every input must exist before the session starts, so that a missing file
# stops the run instead of leaving part of the design untimed
set inputs [list $::env(FLAT_TOP_NETLIST) $::env(FLAT_TOP_SPEF) constraints/$top.sdc]
dict for {name files} $partitions {
    lappend inputs {*}[dict values $files]
}
foreach file $inputs {
    if {![file readable $file]} {
        error "flat timing: no file $file"
    }
}

# -----------------------------------------------------------------------------
# Libraries
# -----------------------------------------------------------------------------
# Standard cells first, because the first library sets the time unit. The
# kit ships the SIMPLE library at FF twice, so the first file of a group is
# read.
set tag [dict get {slow SS fast FF} $corner]
foreach vt {RVT LVT SLVT} {
    foreach group {INVBUF SIMPLE AO OA SEQ} {
        read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${tag}_nldm_2*.lib*]] 0]
    }
}
set memories {fakeram7_256x34 fakeram7_128x64 fakeram_256x128}
foreach memory $memories {
    read_liberty $platform/lib/NLDM/$memory.lib
}

# -----------------------------------------------------------------------------
# Netlists
# -----------------------------------------------------------------------------
dict for {name files} $partitions {
    read_verilog [dict get $files netlist]
}
read_verilog $::env(FLAT_TOP_NETLIST)
link_design -no_black_boxes $top

# Each partition instance must be linked to its netlist, not left as a box
set instances {}
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    if {[dict exists $partitions $master]} {
        if {![get_property $cell is_hierarchical]} {
            error "flat timing: [get_full_name $cell] is not linked to the $master netlist"
        }
        dict lappend instances $master [get_full_name $cell]
    }
}
dict for {name files} $partitions {
    if {![dict exists $instances $name]} {
        error "flat timing: no instance of $name in $top"
    }
}

# -----------------------------------------------------------------------------
# Parasitics
# -----------------------------------------------------------------------------
# Coupling is kept as extracted. Grounded by the reader, a partition's
# coupling at its port nodes was dropped under -path, which took 2.0 fF off
# a 3.6 fF bus output net of the derivative.
read_spef -keep_capacitive_coupling $::env(FLAT_TOP_SPEF)
dict for {name paths} $instances {
    foreach path $paths {
        read_spef -keep_capacitive_coupling -path $path [dict get $partitions $name spef]
    }
}

# -----------------------------------------------------------------------------
# Constraints
# -----------------------------------------------------------------------------
# The top's SDC, with the tree built, so that port budgets count from the
# mean arrival of every register of the flat design. The memories have a
# typical view only and carry the partitions' doubled derate.
set ::env(MODE) $mode
set ::clock_tree_built 1
read_sdc constraints/$top.sdc
set memory_cells [get_lib_cells [lmap memory $memories {string cat */ $memory}]]
set_timing_derate -early -cell_delay 0.90 $memory_cells
set_timing_derate -late  -cell_delay 1.10 $memory_cells
set_timing_derate -early -cell_check 1.10 $memory_cells
set_timing_derate -late  -cell_check 1.10 $memory_cells

# Every driver with a load must carry extracted parasitics. The listed
# drivers also hold outputs that drive nothing (a full adder's unused
# carry), which have no wire to extract.
set report_file $out_dir/annotation_${corner}_$mode.txt
report_parasitic_annotation -report_unannotated > $report_file
set file [open $report_file]
set annotation [split [read $file] \n]
close $file
set counted 0
set unannotated {}
foreach line $annotation {
    if {[regexp {^Found\s+(\d+)\s+unannotated drivers} $line]} {
        set counted 1
    } elseif {[regexp {^\s+(\S+)$} $line -> name]} {
        # A port's net goes by the port's name, and an unread input port
        # has no wire to extract
        set pin [get_pins -quiet $name]
        if {$pin ne ""} {
            set net [get_nets -quiet -of_objects $pin]
        } elseif {[get_ports -quiet $name] ne ""} {
            set net [get_nets -quiet $name]
        } else {
            lappend unannotated $name
            continue
        }
        if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} {
            lappend unannotated $name
        }
    }
}
if {!$counted} {
    error "flat timing: no count of unannotated drivers in $report_file"
}
if {[llength $unannotated] > 0} {
    error "flat timing: [llength $unannotated] loaded nets carry no parasitics, such as [lindex $unannotated 0]"
}

# -----------------------------------------------------------------------------
# Port budgets of the partitions
# -----------------------------------------------------------------------------
# Each partition's SDC is read in an interpreter of its own, in which the
# commands only note the port patterns and the -max and -min delays that
# set_input_delay and set_output_delay give them
proc partition_budgets {sdc mode} {
    set child [interp create]
    $child eval [list set ::env(MODE) $mode]
    $child eval {
        set ::noted_delays {}
        proc note {direction arguments} {
            set side ""
            for {set i 0} {$i < [llength $arguments]} {incr i} {
                set word [lindex $arguments $i]
                if {$word in {-max -min}} {
                    set side [string range $word 1 end]
                    set value [lindex $arguments [incr i]]
                } elseif {$word in {-clock -reference_pin}} {
                    incr i
                }
            }
            if {$side ne ""} {
                foreach pattern [lindex $arguments end] {
                    dict set ::noted_delays [list $direction $pattern] $side $value
                }
            }
        }
        proc set_input_delay {args} { note in $args }
        proc set_output_delay {args} { note out $args }
        proc get_ports {patterns} { return $patterns }
        proc at_mean_arrival {clock} { return [list -clock $clock] }
        foreach command {create_clock set_clock_uncertainty set_case_analysis set_driving_cell set_load
                         set_timing_derate get_clocks get_lib_cells all_inputs all_outputs} {
            proc $command {args} { return {} }
        }
        rename source tcl_source
        proc source {file} {
            if {![string match */signoff/sdc.tcl $file]} {
                uplevel 1 [list tcl_source $file]
            }
        }
    }
    $child eval [list tcl_source $sdc]
    set noted [$child eval {set ::noted_delays}]
    interp delete $child
    set budgets {}
    dict for {key sides} $noted {
        if {![dict exists $sides max] || ![dict exists $sides min]} {
            error "flat timing: $sdc gives [lindex $key 1] no -max and -min pair"
        }
        lappend budgets [list {*}$key [dict get $sides max] [dict get $sides min]]
    }
    return $budgets
}

# Mean rising clock arrival at the registers of each partition instance
# and of the top's own, early and late, in ps. A partition's constraints
# launch an input from its reference register's early arrival for hold and
# its late one for setup, and check an output against the early arrival
# for both, so flat arrivals are read the same way.
proc clock_latencies {instances} {
    set times {}
    foreach pin [all_registers -clock_pins] {
        set name [get_full_name $pin]
        set owner [lindex [split $name /] 0]
        if {$owner ni $instances} {
            set owner top
        }
        # A register that the clock does not reach in this mode reads as
        # infinite and is left out
        set late [get_property $pin arrival_max_rise]
        set early [get_property $pin arrival_min_rise]
        if {[string is double -strict $late] && abs($late) < 1e9 && [string is double -strict $early] && abs($early) < 1e9} {
            dict lappend times $owner [list $early $late]
        }
    }
    set latencies {}
    foreach owner [concat top $instances] {
        if {![dict exists $times $owner]} {
            error "flat timing: no clock reaches the registers of $owner"
        }
        set values [dict get $times $owner]
        set early [tcl::mathop::+ {*}[lmap value $values {lindex $value 0}]]
        set late [tcl::mathop::+ {*}[lmap value $values {lindex $value 1}]]
        dict set latencies $owner [list [expr {$early / [llength $values]}] [expr {$late / [llength $values]}]]
    }
    return $latencies
}

# The worst paths of one side through the pins, one for each of the worst
# endpoints, as a list of dictionaries: slack, start, end and the data
# arrival at the first of the pins that the path passes
set path_count 20
proc worst_paths {pins side} {
    with_output_to_variable report [list report_checks -through $pins -path_delay $side \
        -format json -group_path_count $::path_count -endpoint_path_count 1 -digits 3]
    set report [json::json2dict $report]
    if {![dict exists $report checks]} {
        return {}
    }
    set names [lmap pin $pins {get_full_name $pin}]
    set paths {}
    foreach check [dict get $report checks] {
        set boundary ""
        foreach point [dict get $check source_path] {
            set crossed [expr {[dict exists $point hier_pins] ? [dict get $point hier_pins] : {}}]
            if {[llength [lmap name $crossed {expr {$name in $names ? $name : [continue]}}]] > 0} {
                set boundary [expr {1e12 * [dict get $point arrival]}]
                break
            }
        }
        if {$boundary eq ""} {
            error "flat timing: a $side path through [lindex $names 0] does not show the pin"
        }
        lappend paths [dict create slack [expr {1e12 * [dict get $check slack]}] \
            start [dict get $check startpoint] end [dict get $check endpoint] boundary $boundary]
    }
    return $paths
}

# Each port group's flat arrivals at the pins against the instance's mean
# clock arrival, and the window of arrivals that its budgets allow: at an
# input from the -min to the -max input delay, at an output from the hold
# uncertainty less the -min output delay to the period less the setup
# uncertainty and the -max output delay
set period [get_property [get_clocks clk] period]
if {abs($period - [dict get {func 1000 shift 10000} $mode]) > 0.5} {
    error "flat timing: clk period reads $period, not in ps"
}
set setup_uncertainty 30.0
set hold_uncertainty 8.0
proc arrivals {paths latency} {
    return [lmap path $paths {expr {[dict get $path boundary] - $latency}}]
}
proc budget_window {direction floor limit} {
    if {$direction eq "in"} {
        return [list $floor $limit]
    }
    return [list [expr {$::hold_uncertainty - $floor}] [expr {$::period - $::setup_uncertainty - $limit}]]
}

set latencies [clock_latencies [concat {*}[dict values $instances]]]
set lines {}
lappend lines "Mean clock arrival at the registers, early and late, ps:"
dict for {owner latency} $latencies {
    lappend lines [format "  %-16s %7.1f %7.1f" $owner {*}$latency]
}
lappend lines ""
set failing 0
set outside 0
lappend lines [format "%-16s %-20s %-4s %7s %7s %8s %8s %8s %8s %8s %8s %-7s  %s" \
    instance ports dir min max from to late early setup hold window "worst setup path"]
dict for {name paths} $instances {
    set budgets [partition_budgets [dict get $partitions $name sdc] $mode]
    foreach path $paths {
        set latency [dict get $latencies $path]
        foreach budget $budgets {
            lassign $budget direction pattern limit floor
            set pins [get_pins -quiet $path/$pattern]
            if {[llength $pins] == 0} {
                error "flat timing: $path has no pins $pattern"
            }
            set setup [worst_paths $pins max]
            set hold [worst_paths $pins min]
            if {[llength $setup] == 0 || [llength $hold] == 0} {
                lappend lines [format "%-16s %-20s %-4s %7.0f %7.0f %8s %8s %8s %8s %8s %8s %-7s  %s" $path $pattern \
                    $direction $floor $limit - - - - - - - "no timed path"]
                continue
            }
            set late [tcl::mathfunc::max {*}[arrivals $setup [lindex $latency [expr {$direction eq "in"}]]]]
            set early [tcl::mathfunc::min {*}[arrivals $hold [lindex $latency 0]]]
            lassign [budget_window $direction $floor $limit] from to
            set worst [lindex $setup 0]
            set setup_slack [dict get $worst slack]
            set hold_slack [dict get [lindex $hold 0] slack]
            set window [expr {$late <= $to && $early >= $from ? "inside" : "OUTSIDE"}]
            lappend lines [format "%-16s %-20s %-4s %7.0f %7.0f %8.1f %8.1f %8.1f %8.1f %8.1f %8.1f %-7s  %s -> %s" $path $pattern \
                $direction $floor $limit $from $to $late $early $setup_slack $hold_slack $window \
                [dict get $worst start] [dict get $worst end]]
            if {$setup_slack < 0 || $hold_slack < 0} {
                incr failing
            }
            if {$window ne "inside"} {
                incr outside
            }
        }
    }
}

# -----------------------------------------------------------------------------
# Records
# -----------------------------------------------------------------------------
set summary [format "flat %s %s: setup %.1f ps, hold %.1f ps, %d port groups failing, %d outside their budgets" \
    $corner $mode [expr {1e12 * [sta::worst_slack_cmd max]}] [expr {1e12 * [sta::worst_slack_cmd min]}] $failing $outside]
set file [open $out_dir/ports_${corner}_$mode.txt w]
puts $file $summary
puts $file "Budgets (min, max) of the partition's constraints and the window of arrivals (from, to) that they allow at"
puts $file "the pin. Late and early: the latest and earliest arrival at the pin over the $path_count worst endpoints of each"
puts $file "side, ps after the instance's mean early clock arrival (late arrival at inputs: after the mean late one). Window:"
puts $file "inside when from <= early and late <= to."
puts $file [join $lines \n]
close $file
report_checks -path_delay max -group_path_count 5 -digits 1 > $out_dir/setup_${corner}_$mode.txt
report_checks -path_delay min -group_path_count 5 -digits 1 > $out_dir/hold_${corner}_$mode.txt
puts $summary

# With FLAT_DELAY_CELLS, the top's delay cells by the hold path that they
# protect. The partitions' own are classified against their own constraints.
if {[info exists ::env(FLAT_DELAY_CELLS)]} {
    source [file join [file dirname [info script]] delay_cells.tcl]
    classify_delay_cells $::env(FLAT_DELAY_CELLS)/${top}_${corner}_$mode.tsv $top \
        [concat {*}[dict values $instances]] $top
}

# A negative slack anywhere, or a port group outside its budgets, fails
if {[sta::worst_slack_cmd max] < 0 || [sta::worst_slack_cmd min] < 0 || $failing > 0 || $outside > 0} {
    error "flat timing: $summary"
}

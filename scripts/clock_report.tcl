# =============================================================================
# clock_report.tcl : clock insertion delay and port register skew
# =============================================================================
# Run by the router on one routed level, one corner and one mode a session,
# so that only one corner's latencies are loaded. Environment: PLATFORM_DIR,
# CLOCK_LEVEL, CLOCK_CORNER (slow or fast), CLOCK_MODE (func or shift),
# CLOCK_DATABASE, CLOCK_SPEF, CLOCK_VIEWS (the top's partitions as
# NAME=FOLDER pairs), CLOCK_OUT. With CLOCK_SUMMARY set, it joins the rows of
# every session of CLOCK_LEVELS, CLOCK_CORNERS and CLOCK_MODES into one table
# a level and a summary instead.
set out_dir $::env(CLOCK_OUT)
file mkdir $out_dir

proc format_row {widths row {digits 1}} {
    set fields {}
    foreach width $widths value $row {
        if {[string is double -strict $value] && ![string is integer -strict $value]} {
            set value [format %.${digits}f $value]
        }
        lappend fields [format "%${width}s" $value]
    }
    return [string trimright [join $fields " "]]
}

# -----------------------------------------------------------------------------
# Summary of every session
# -----------------------------------------------------------------------------
if {[info exists ::env(CLOCK_SUMMARY)]} {
    set rows {}
    set missing {}
    foreach level $::env(CLOCK_LEVELS) {
        foreach corner $::env(CLOCK_CORNERS) {
            foreach mode $::env(CLOCK_MODES) {
                set file $out_dir/${level}_${corner}_$mode.rows
                if {![file readable $file]} {
                    lappend missing ${level}_${corner}_$mode
                    continue
                }
                set channel [open $file]
                dict set rows $level $corner $mode [split [string trim [read $channel]] \n]
                close $channel
            }
        }
    }
    if {[llength $missing] > 0} {
        puts "clock report FAIL: no measurement of [join $missing {, }]"
        error "clock report: [llength $missing] sessions missing"
    }

    # The measured balance takes each partition's own mean register arrival
    # of the same corner and mode in place of its view
    proc partition_mean {rows level corner mode} {
        if {![dict exists $rows $level $corner $mode]} {
            return ""
        }
        foreach row [dict get $rows $level $corner $mode] {
            if {[lindex $row 0] eq "pins" && [lindex $row 3] eq "clk" && [lindex $row 4] eq "registers"} {
                return [lindex $row 7]
            }
        }
        return ""
    }

    set mean_widths {-6 -5 -8 9 11}
    set mean_head   {corner mode clock registers constraints}
    set pin_widths  {-6 -5 -8 -19 6 7 7 7 7 9}
    set pin_head    {corner mode clock group count min mean max spread from_mean}
    set part_widths {-6 -5 -14 7 8 8 7 7 7 8 8 8 9}
    set part_head   {corner mode instance pin view_min view_max view record total top_mean offset measured offset_own}
    set summary {}
    foreach level $::env(CLOCK_LEVELS) {
        set sources {}
        set pin_lines {}
        set mean_lines {}
        set part_lines {}
        foreach corner $::env(CLOCK_CORNERS) {
            foreach mode $::env(CLOCK_MODES) {
                set top_mean ""
                set register_row ""
                set port_row ""
                set worst_offset ""
                set worst_measured ""
                foreach row [dict get $rows $level $corner $mode] {
                    switch [lindex $row 0] {
                        source {
                            lappend sources [lrange $row 1 end]
                        }
                        mean {
                            lappend mean_lines [format_row $mean_widths [lrange $row 1 end] 2]
                        }
                        pins {
                            lappend pin_lines [format_row $pin_widths [lrange $row 1 end]]
                            if {[lindex $row 3] eq "clk" && [lindex $row 4] eq "registers"} {
                                set top_mean [lindex $row 7]
                                set register_row $row
                            }
                            if {[lindex $row 3] eq "clk" && [lindex $row 4] eq "port_registers"} {
                                set port_row $row
                            }
                        }
                        partition {
                            lassign $row kind row_corner row_mode instance pin view_min view_max view record total \
                                mean offset master
                            set own [partition_mean $rows $master $corner $mode]
                            set measured [expr {$own eq "" ? "-" : $pin + $own}]
                            set own_offset [expr {$own eq "" ? "-" : $measured - $mean}]
                            lappend part_lines [format_row $part_widths [list $corner $mode $instance $pin $view_min \
                                $view_max $view $record $total $mean $offset $measured $own_offset]]
                            if {$worst_offset eq "" || abs($offset) > abs($worst_offset)} {
                                set worst_offset $offset
                            }
                            if {$own_offset ne "-"
                                && ($worst_measured eq "" || abs($own_offset) > abs($worst_measured))} {
                                set worst_measured $own_offset
                            }
                        }
                    }
                }
                set line [format "%-18s %-5s %-5s clk mean %6.1f spread %5.1f ps, " \
                    $level $corner $mode $top_mean [lindex $register_row 9]]
                append line [format "port registers %5d spread %5.1f from mean %5.1f ps" \
                    [lindex $port_row 5] [lindex $port_row 9] [lindex $port_row 10]]
                if {$worst_offset ne ""} {
                    append line [format ", partitions from top mean %+.1f ps by views" $worst_offset]
                    if {$worst_measured ne ""} {
                        append line [format ", %+.1f ps measured" $worst_measured]
                    }
                }
                lappend summary $line
            }
        }

        set lines [list "Clock arrival at the clock pins of $level, ps, from the rising edge, midway between early" \
            "and late, on the routed database and extracted parasitics:" ""]
        foreach source [lsort -unique $sources] {
            lappend lines "  [join $source { }]"
        }
        lappend lines "" \
            "Mean arrival at the registers, memories and clock gates left out, and the constraints' own mean," \
            "from which the port budgets count:" "" [format_row $mean_widths $mean_head] {*}$mean_lines "" \
            "Arrival by group of clock pins. from_mean is the farthest arrival of the group from the" \
            "constraints' mean of its clock." "" [format_row $pin_widths $pin_head] {*}$pin_lines
        if {[llength $part_lines] > 0} {
            lappend lines "" \
                "Partition clock pins against the top's mean clk register arrival, ps. The view's insertion delay is" \
                "read from its clock tree path arcs at the pin's slew, and a latency record, where present, takes" \
                "its place in the total. The measured total takes the partition's own mean register arrival." "" \
                [format_row $part_widths $part_head] {*}$part_lines
        }
        set channel [open $out_dir/$level.txt w]
        puts $channel [join $lines \n]
        close $channel
    }

    set channel [open $out_dir/summary.txt w]
    puts $channel [join $summary \n]
    close $channel
    foreach line $summary {
        puts "clock report $line"
    }
    puts "clock report PASS: [llength $summary] sessions measured, tables in $out_dir"
    exit 0
}

# -----------------------------------------------------------------------------
# Inputs
# -----------------------------------------------------------------------------
set platform $::env(PLATFORM_DIR)
set level    $::env(CLOCK_LEVEL)
set corner   $::env(CLOCK_CORNER)
set mode     $::env(CLOCK_MODE)
set database $::env(CLOCK_DATABASE)
set spef     $::env(CLOCK_SPEF)
set sdc      constraints/$level.sdc
set session  "$level $corner $mode"
if {$corner ni {slow fast}} {
    error "clock report $session: corner is slow or fast"
}
if {$mode ni {func shift}} {
    error "clock report $session: mode is func or shift"
}

set views {}
foreach pair [expr {[info exists ::env(CLOCK_VIEWS)] ? $::env(CLOCK_VIEWS) : {}}] {
    lassign [split $pair =] name folder
    dict set views $name [dict create lib $folder/${name}_$corner.lib latency $folder/${name}_$corner.latency]
}

# A missing or empty file stops the session, so that nothing is left
# unmeasured. A partition's latency record is read where one is written.
set inputs [list $database $spef $sdc]
dict for {name files} $views {
    lappend inputs [dict get $files lib]
}
foreach file $inputs {
    if {![file readable $file] || [file size $file] == 0} {
        error "clock report $session: no file $file"
    }
}
set sources [list [list database $database] [list spef $spef]]
dict for {name files} $views {
    lappend sources [list view $name [dict get $files lib]]
    if {[file exists [dict get $files latency]]} {
        lappend sources [list record $name [dict get $files latency]]
    }
}
set sources [lmap source $sources {
    concat $corner $source [clock format [file mtime [lindex $source end]] -format {%Y-%m-%d %H:%M:%S} -gmt 1]
}]

# -----------------------------------------------------------------------------
# Libraries and database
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
foreach memory {fakeram7_256x34 fakeram7_128x64 fakeram_256x128} {
    read_liberty $platform/lib/NLDM/$memory.lib
}
dict for {name files} $views {
    read_liberty [dict get $files lib]
}
read_db $database

# A block without a timing view would drop out of the clock pins unseen
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock] && [get_lib_cells -quiet */$master] eq ""} {
        error "clock report $session: no timing view of $master"
    }
}

# -----------------------------------------------------------------------------
# Constraints and parasitics
# -----------------------------------------------------------------------------
set ::env(MODE) $mode
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# A SPEF of another layout reads with warnings only, and a cut one may not
utl::teeStringBegin
set failed [catch {read_spef $spef} message]
set log [utl::teeStringEnd]
if {$failed} {
    set errors [regexp -all -inline -line {^\[ERROR.*$} $log]
    error "clock report $session: $spef does not read: [expr {[llength $errors] > 0 ? [lindex $errors 0] : $message}]"
}
set warnings [regexp -all -inline -line {^\[(WARNING|ERROR).*$} $log]
if {[llength $warnings] > 0} {
    error "clock report $session: $spef reads with [llength $warnings] warnings, such as [lindex $warnings 0]"
}

# Every driver with a load must carry parasitics. The listed drivers also
# hold outputs that drive nothing (a full adder's unused carry), which have
# no wire to extract.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set counted 0
set unannotated {}
foreach line [split $annotation \n] {
    if {[regexp {^Found\s+\d+\s+unannotated drivers} $line]} {
        set counted 1
    } elseif {[regexp {^\s+(\S+)$} $line -> name]} {
        set pin [get_pins -quiet $name]
        set port [get_ports -quiet $name]
        if {$pin ne ""} {
            set net [$pin net]
        } elseif {$port ne ""} {
            set net [get_nets -quiet -of_objects $port]
        } else {
            set net ""
        }
        if {$net eq ""
            || ($net ne "NULL" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0)} {
            lappend unannotated $name
        }
    }
}
if {!$counted} {
    error "clock report $session: no count of unannotated drivers"
}
if {[llength $unannotated] > 0} {
    error "clock report $session: [llength $unannotated] loaded nets carry no parasitics,\
        such as [lindex $unannotated 0]"
}

# -----------------------------------------------------------------------------
# Clock arrival at every clock pin
# -----------------------------------------------------------------------------
set rises {}
foreach clock [all_clocks] {
    dict set rises [get_name $clock] [sta::time_sta_ui [lindex [$clock waveform] 0]]
}

# Rising-edge arrival of each clock at a pin, midway between early and
# late, from the clock's rising edge, as the constraints' mean takes it
proc rising_arrivals {pin rises} {
    with_output_to_variable text [list report_arrival -digits 3 $pin]
    set found {}
    foreach {match clock early late} [regexp -all -inline {\((\S+) \^\) r (-?[\d.]+):(-?[\d.]+)} $text] {
        dict set found $clock [expr {($early + $late) / 2.0 - [dict get $rises $clock]}]
    }
    return $found
}

# Clock pins by group: registers, memories and partitions from the
# register list, clock gates by their library cell. The kit's memory views
# are not marked as macros, so they are told by their memory attribute.
set groups {}
foreach pin [all_registers -clock_pins] {
    set cell [get_cells -of_objects $pin]
    set master [get_property $cell ref_name]
    if {[dict exists $views $master]} {
        dict lappend groups partitions $pin
    } elseif {[get_property $cell is_macro] || [get_property [get_lib_cells -of_objects $cell] is_memory]} {
        dict lappend groups memories $pin
    } else {
        dict lappend groups registers $pin
    }
}
foreach lib_cell [get_lib_cells */*] {
    if {[get_property $lib_cell is_clock_gate]} {
        foreach gate [get_cells -quiet -filter "ref_name == [get_name $lib_cell]" *] {
            set clock_input [get_pins -of_objects $gate -filter "direction == input && is_clock == 1"]
            dict lappend groups clock_gates {*}$clock_input
        }
    }
}

set arrivals {}
set unclocked {}
dict for {group pins} $groups {
    foreach pin $pins {
        set found [rising_arrivals $pin $rises]
        if {[dict size $found] == 0} {
            dict lappend unclocked $group [get_full_name $pin]
        }
        dict for {clock arrival} $found {
            dict set arrivals $group $clock [get_full_name [get_cells -of_objects $pin]] $arrival
        }
    }
}
if {$mode eq "func" && [dict size $unclocked] > 0} {
    set names [concat {*}[dict values $unclocked]]
    error "clock report $session: [llength $names] clock pins have no rising clock arrival, such as [lindex $names 0]"
}

# -----------------------------------------------------------------------------
# Port registers
# -----------------------------------------------------------------------------
# Inputs count where the constraints give them a clocked arrival and outputs
# where they have a required time, so the clock ports, the asynchronous
# resets and a scan enable held by case analysis drop out
set clock_ports {}
foreach clock [all_clocks] {
    lappend clock_ports {*}[lmap source [get_property $clock sources] {get_full_name $source}]
}
set inputs {}
foreach port [all_inputs] {
    if {[get_full_name $port] ni $clock_ports && [dict size [rising_arrivals $port $rises]] > 0} {
        lappend inputs $port
    }
}
set outputs {}
foreach port [all_outputs] {
    set slack [get_property $port slack_max]
    if {[string is double -strict $slack] && abs($slack) < 1e9} {
        lappend outputs $port
    }
}

# Endpoints of the inputs' fanout and startpoints of the outputs' fanin
proc port_cells {inputs outputs} {
    set pins {}
    if {[llength $inputs] > 0} {
        lappend pins {*}[get_fanout -from $inputs -endpoints_only -trace_arcs enabled]
    }
    if {[llength $outputs] > 0} {
        lappend pins {*}[get_fanin -to $outputs -startpoints_only -trace_arcs enabled]
    }
    return [lsort -unique [lmap pin $pins {get_full_name [get_cells -of_objects $pin]}]]
}
set port_cells [port_cells $inputs $outputs]

# At the top, the registers that exchange data with a partition, too
set partition_cells {}
if {[dict exists $groups partitions]} {
    set blocks [get_cells -of_objects [dict get $groups partitions]]
    set block_outputs [get_pins -of_objects $blocks -filter "direction == output"]
    set block_inputs [get_pins -of_objects $blocks -filter "direction == input && is_clock == 0"]
    set partition_cells [port_cells $block_outputs $block_inputs]
}

# -----------------------------------------------------------------------------
# Figures
# -----------------------------------------------------------------------------
proc mean {values} {
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

proc picoseconds {value} {
    return [expr {$value eq "-" ? $value : [format %.1f $value]}]
}

# count, min, mean, max, spread and the farthest arrival from the
# reference
proc figures {times reference} {
    if {[llength $times] == 0} {
        return [list 0 - - - - -]
    }
    set low [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    set farthest [tcl::mathfunc::max {*}[lmap time $times {expr {abs($time - $reference)}}]]
    return [list [llength $times] $low [mean $times] $high [expr {$high - $low}] $farthest]
}

set rows {}
foreach source $sources {
    lappend rows [concat source $source]
}
set printed {}
set register_means {}
foreach clock [lsort [dict keys $rises]] {
    if {![dict exists $arrivals registers $clock]} {
        if {$mode eq "func"} {
            error "clock report $session: $clock reaches no register"
        }
        continue
    }
    set register_mean [mean [dict values [dict get $arrivals registers $clock]]]
    dict set register_means $clock $register_mean

    # Port budgets count from the constraints' own mean, which takes in
    # every register pin that the timer does not mark as a macro
    set reference [mean_clock_arrival $clock]
    lappend rows [list mean $corner $mode $clock $register_mean $reference]

    set selections [list registers [dict keys [dict get $arrivals registers $clock]] port_registers $port_cells]
    if {[dict exists $groups partitions]} {
        lappend selections partition_registers $partition_cells
    }
    foreach group {clock_gates memories} {
        lappend selections $group [expr {[dict exists $arrivals $group $clock] ? \
            [dict keys [dict get $arrivals $group $clock]] : {}}]
    }
    foreach {group cells} $selections {
        set pool [expr {$group in {clock_gates memories} ? $group : "registers"}]
        set times {}
        foreach cell $cells {
            if {[dict exists $arrivals $pool $clock $cell]} {
                lappend times [dict get $arrivals $pool $clock $cell]
            }
        }
        set row [figures $times $reference]
        lappend rows [concat pins $corner $mode $clock $group $row]
        lassign $row count low average high spread farthest
        if {$count > 0} {
            lappend printed "$clock $group $count, mean [picoseconds $average] spread [picoseconds $spread]\
                from mean [picoseconds $farthest] ps"
        }
    }
}

# Clock pins that no clock reaches, which shift mode may leave
dict for {group names} $unclocked {
    lappend rows [list pins $corner $mode none $group [llength $names] - - - - -]
    lappend printed "[llength $names] clock pins of $group have no rising clock arrival"
}

# -----------------------------------------------------------------------------
# Partitions against the top
# -----------------------------------------------------------------------------
# Insertion delay of a view's clock pin at an input slew, from the cell_rise
# table of its min_clock_tree_path or max_clock_tree_path arc
proc view_insertion {text kind slew} {
    set pin [string first {pin("clk")} $text]
    set arc [string first "timing_type : $kind;" $text $pin]
    set next [string first {pin(} $text [expr {$pin + 1}]]
    if {$pin < 0 || $arc < 0 || ($next >= 0 && $arc > $next)
        || ![regexp -start $arc {cell_rise\((\w+)\)\s*\{\s*values\("([^"]*)"\)} $text -> template values]} {
        error "clock report: no $kind table of clk in a partition view"
    }
    set definition [string first "lu_table_template($template)" $text]
    if {$definition < 0 || ![regexp -start $definition {index_1\("([^"]*)"\)} $text -> index]} {
        error "clock report: no index of the table template $template in a partition view"
    }
    set slews [split $index ,]
    set delays [split $values ,]
    if {[llength $slews] != [llength $delays]} {
        error "clock report: the $kind table of clk has [llength $delays] values for [llength $slews] slews"
    }
    set segment 0
    while {$segment < [llength $slews] - 2 && $slew > [lindex $slews $segment+1]} {
        incr segment
    }
    lassign [lrange $slews $segment $segment+1] x0 x1
    lassign [lrange $delays $segment $segment+1] y0 y1
    return [expr {$y0 + ($y1 - $y0) * ($slew - $x0) / double($x1 - $x0)}]
}

# The mean register latency that the view's record states on its first
# line, "registers COUNT min_ps MIN mean_ps MEAN max_ps MAX"
proc latency_record {file} {
    set channel [open $file]
    set line [gets $channel]
    close $channel
    set number {(-?[\d.]+)}
    set pattern "^registers \\d+ min_ps $number mean_ps $number max_ps $number\$"
    if {![regexp $pattern [string trim $line] -> low mean high]} {
        error "clock report: no register latency on the first line of $file"
    }
    return $mean
}

set partition_offsets {}
set view_texts {}
if {[dict exists $groups partitions]} {
    set top_mean [dict get $register_means clk]
    foreach pin [dict get $groups partitions] {
        set cell [get_cells -of_objects $pin]
        set instance [get_full_name $cell]
        set master [get_property $cell ref_name]
        if {![dict exists $arrivals partitions clk $instance]} {
            error "clock report $session: no clk arrival at $instance"
        }
        set arrival [dict get $arrivals partitions clk $instance]
        if {![dict exists $view_texts $master]} {
            set channel [open [dict get $views $master lib]]
            dict set view_texts $master [read $channel]
            close $channel
        }
        set text [dict get $view_texts $master]
        set early [view_insertion $text min_clock_tree_path [get_property $pin slew_min_rise]]
        set late [view_insertion $text max_clock_tree_path [get_property $pin slew_max_rise]]
        set insertion [expr {($early + $late) / 2.0}]
        set record_file [dict get $views $master latency]
        set record [expr {[file exists $record_file] ? [latency_record $record_file] : "-"}]
        set latency [expr {$record eq "-" ? $insertion : $record}]
        set total [expr {$arrival + $latency}]
        set offset [expr {$total - $top_mean}]
        lappend rows [list partition $corner $mode $instance $arrival $early $late $insertion $record $total \
            $top_mean $offset $master]
        lappend partition_offsets $offset
    }
    lappend printed [format "partitions from the top's clk mean %+.1f to %+.1f ps" \
        [tcl::mathfunc::min {*}$partition_offsets] [tcl::mathfunc::max {*}$partition_offsets]]
}

# -----------------------------------------------------------------------------
# Records
# -----------------------------------------------------------------------------
set channel [open $out_dir/${level}_${corner}_$mode.rows w]
puts $channel [join $rows \n]
close $channel
foreach line $printed {
    puts "clock report $session: $line"
}

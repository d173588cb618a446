# =============================================================================
# clock_tree_levels.tcl : clock tree levels, clusters and trunk routes
# =============================================================================
# Run by the router on one routed level and one corner a session, in the
# func mode. Environment: PLATFORM_DIR, CLOCK_LEVEL, CLOCK_CORNER (slow or
# fast), CLOCK_DATABASE, CLOCK_SPEF, CLOCK_VIEWS (the top's partitions as
# NAME=FOLDER pairs) and CLOCK_OUT, as for clock_report.tcl.
set out_dir $::env(CLOCK_OUT)
file mkdir $out_dir

# -----------------------------------------------------------------------------
# Inputs
# -----------------------------------------------------------------------------
set platform $::env(PLATFORM_DIR)
set level    $::env(CLOCK_LEVEL)
set corner   $::env(CLOCK_CORNER)
set database $::env(CLOCK_DATABASE)
set spef     $::env(CLOCK_SPEF)
set sdc      constraints/$level.sdc
set session  "$level $corner"
if {$corner ni {slow fast}} {
    error "clock tree $session: corner is slow or fast"
}

set views {}
foreach pair [expr {[info exists ::env(CLOCK_VIEWS)] ? $::env(CLOCK_VIEWS) : {}}] {
    lassign [split $pair =] name folder
    dict set views $name $folder/${name}_$corner.lib
}

set inputs [list $database $spef $sdc {*}[dict values $views]]
foreach file $inputs {
    if {![file readable $file] || [file size $file] == 0} {
        error "clock tree $session: no file $file"
    }
}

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
dict for {name lib} $views {
    read_liberty $lib
}
read_db $database

set block [ord::get_db_block]
set microns [expr {double([$block getDbUnitsPerMicron])}]
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock] && [get_lib_cells -quiet */$master] eq ""} {
        error "clock tree $session: no timing view of $master"
    }
}

# -----------------------------------------------------------------------------
# Constraints and parasitics
# -----------------------------------------------------------------------------
set ::env(MODE) func
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

utl::teeStringBegin
set failed [catch {read_spef $spef} message]
set log [utl::teeStringEnd]
if {$failed} {
    error "clock tree $session: $spef does not read: $message"
}
set warnings [regexp -all -inline -line {^\[(WARNING|ERROR).*$} $log]
if {[llength $warnings] > 0} {
    error "clock tree $session: $spef reads with [llength $warnings] warnings, such as [lindex $warnings 0]"
}

# -----------------------------------------------------------------------------
# Queries
# -----------------------------------------------------------------------------
# Arrival of a clock's rising edge at a pin or port, midway between early
# and late, from the edge, on whichever transition the edge gives there
proc rising_arrival {object clock rise} {
    with_output_to_variable text [list report_arrival -digits 3 $object]
    set number {(-?[\d.]+|---):(-?[\d.]+|---)}
    if {![regexp "\\($clock \\^\\) r $number f $number" $text -> rise_early rise_late fall_early fall_late]} {
        return ""
    }
    foreach {early late} [list $rise_early $rise_late $fall_early $fall_late] {
        if {$early ne "---" && $late ne "---"} {
            return [expr {($early + $late) / 2.0 - $rise}]
        }
    }
    return ""
}

proc statistics {values} {
    if {[llength $values] == 0} {
        return {- - -}
    }
    set sum [tcl::mathop::+ {*}$values]
    return [list [tcl::mathfunc::min {*}$values] [expr {$sum / double([llength $values])}] \
        [tcl::mathfunc::max {*}$values]]
}

proc format_row {widths row} {
    set fields {}
    foreach width $widths value $row {
        if {[string is double -strict $value] && ![string is integer -strict $value]} {
            set value [format %.1f $value]
        }
        lappend fields [format "%${width}s" $value]
    }
    return [string trimright [join $fields " "]]
}

# Total capacitance of a net at the corner, in fF, the larger of its range.
# A net without parasitics reads no wire capacitance, which stops the session.
proc load_capacitance {net} {
    with_output_to_variable text [list report_net -digits 4 $net]
    if {![regexp {Wire capacitance:\s*([\d.]+)} $text -> wire]
        || ![regexp {Total capacitance:\s*([\d.]+)(?:-([\d.]+))?} $text -> low high]} {
        error "clock tree: no capacitance of [get_full_name $net]"
    }
    if {$wire == 0} {
        error "clock tree: [get_full_name $net] carries no parasitics"
    }
    return [expr {$high eq "" ? $low : $high}]
}

# Centre of a pin, or of the port where one is given, in um
proc location {pin {port ""}} {
    if {$port ne ""} {
        set box [[sta::sta_to_db_port $port] getBBox]
    } else {
        set box [[sta::sta_to_db_pin $pin] getBBox]
    }
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::microns}] \
        [expr {([$box yMin] + [$box yMax]) / 2.0 / $::microns}]]
}

# Routed length of a net by layer in um, its via count and its rule
proc routed_length {net} {
    set dbnet [sta::sta_to_db_net $net]
    set rule [$dbnet getNonDefaultRule]
    set rule [expr {$rule eq "NULL" ? "default" : [$rule getName]}]
    set wire [$dbnet getWire]
    if {$wire eq "NULL"} {
        error "clock tree: [get_full_name $net] has no routed wire"
    }
    set lengths {}
    set vias 0
    set shapes [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            incr vias
        } else {
            dict incr lengths [[$shape getTechLayer] getName] [$shape getLength]
        }
    }
    dict for {layer length} $lengths {
        dict set lengths $layer [expr {$length / $::microns}]
    }
    return [list $lengths $vias $rule]
}

# -----------------------------------------------------------------------------
# Kinds of clock loads
# -----------------------------------------------------------------------------
# Registers, memories and partitions end a tree, and buffers, inverters and
# clock gates carry it on. The kit's memory views are not marked as macros,
# so they are told by their memory attribute.
proc load_kind {cell pin} {
    set master [get_property $cell ref_name]
    if {[dict exists $::views $master]} {
        return partition
    }
    set lib_cell [get_lib_cells -of_objects $cell]
    if {[get_property $cell is_macro] || [get_property $lib_cell is_memory]} {
        return memory
    }
    if {[get_property $lib_cell is_clock_gate] && [get_property [$pin liberty_port] is_clock]} {
        return gate
    }
    if {[get_property [$pin liberty_port] is_register_clock]} {
        return register
    }
    if {[get_property $lib_cell is_buffer]} {
        return buffer
    }
    if {[get_property $lib_cell is_inverter]} {
        return inverter
    }
    return other
}

# -----------------------------------------------------------------------------
# Walk of each tree
# -----------------------------------------------------------------------------
# Each driver (the port or a tree cell's output) is one record: its level
# (port -1), the net it drives, its arrival, the tree cells and sinks that
# the net loads, each load's wire delay, and the branch above it
set lines [list "Clock trees of $level at the $corner corner, func mode, on the routed database and its" \
    "extracted parasitics. Arrivals are midway between early and late, from the clock's rising edge." ""]
lappend lines "  database $database" "  spef     $spef"
dict for {name lib} $views {
    lappend lines "  view     $lib"
}
set cell_rows [list [join {clock level kind branch instance master driver input_ps output_ps cell_ps \
    wire_min_ps wire_max_ps fanout load_ff sinks} \t]]

foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
    set rise [sta::time_sta_ui [lindex [[get_clocks $clock] waveform] 0]]
    set sources [get_property [get_clocks $clock] sources]
    set port [get_ports -quiet [get_full_name $sources]]
    if {[llength $sources] != 1 || $port eq ""} {
        error "clock tree $session: $clock has no single clock port"
    }

    set drivers {}
    set cells {}
    set sinks {}
    set pending [list [list $port -1 [get_full_name $port] {}]]
    while {[llength $pending] > 0} {
        set pending [lassign $pending item]
        lassign $item driver depth name path
        set net [get_nets -of_objects $driver]
        set arrival [rising_arrival $driver $clock $rise]
        if {$arrival eq ""} {
            error "clock tree $session: no arrival of $clock at [get_full_name $driver]"
        }
        set record [dict create level $depth net $net pin $driver arrival $arrival path $path loads {} wires {}]
        foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
            set load_cell [get_cells -of_objects $load]
            set load_arrival [rising_arrival $load $clock $rise]
            if {$load_arrival eq ""} {
                error "clock tree $session: no arrival of $clock at [get_full_name $load]"
            }
            dict lappend record loads $load
            dict lappend record wires [expr {$load_arrival - $arrival}]
            set kind [load_kind $load_cell $load]
            if {$kind eq "other"} {
                error "clock tree $session: $clock reaches [get_full_name $load], which is no clock pin of a\
                    buffer, inverter, clock gate, register, memory or partition"
            }
            if {$kind in {buffer inverter gate}} {
                set outputs [get_pins -of_objects $load_cell -filter "direction == output"]
                if {[llength $outputs] != 1} {
                    error "clock tree $session: [get_full_name $load_cell] has [llength $outputs] outputs"
                }
                set output_arrival [rising_arrival $outputs $clock $rise]
                if {$output_arrival eq ""} {
                    error "clock tree $session: no arrival of $clock at [get_full_name $outputs]"
                }
                dict set cells [get_full_name $load_cell] [dict create level [expr {$depth + 1}] kind $kind \
                    master [get_property $load_cell ref_name] input $load_arrival output $output_arrival \
                    driver $name]
                lappend pending [list $outputs [expr {$depth + 1}] [get_full_name $load_cell] \
                    [concat $path [list [get_full_name $load_cell]]]]
            } else {
                lappend sinks [dict create pin $load group $kind arrival $load_arrival \
                    driver $name level $depth path $path]
            }
        }
        dict set drivers $name $record
    }

    # Branch of each tree cell: what the sinks below it are
    set reach {}
    foreach sink $sinks {
        set group [expr {[dict get $sink group] eq "partition" ? "partitions" : "registers"}]
        foreach name [dict get $sink path] {
            dict set reach $name $group 1
        }
    }
    dict for {name fields} $cells {
        set groups [expr {[dict exists $reach $name] ? [dict keys [dict get $reach $name]] : {}}]
        set branch [expr {[llength $groups] == 1 ? $groups : "both"}]
        dict set cells $name branch [expr {[llength $groups] == 0 ? "none" : $branch}]
    }

    # -------------------------------------------------------------------------
    # Levels
    # -------------------------------------------------------------------------
    set sink_counts [dict map {name record} $drivers {expr 0}]
    foreach sink $sinks {
        dict incr sink_counts [dict get $sink driver]
    }
    set by_level {}
    dict for {name fields} $cells {
        set key [list [dict get $fields level] [dict get $fields kind] [dict get $fields branch]]
        dict lappend by_level $key $name
    }
    set level_widths {5 -8 -10 5 -36 6 6 6 6 6 6 4 5 4 6 6 6 7}
    set level_head {level kind branch cells masters cell_min mean max wire_min mean max fan_min mean max \
        load_min mean max arrival}
    set level_lines [list [format_row $level_widths $level_head]]

    set record [dict get $drivers [get_full_name $port]]
    set load_ff [load_capacitance [dict get $record net]]
    lassign [statistics [dict get $record wires]] wire_min wire_mean wire_max
    set fanout [llength [dict get $record loads]]
    lappend level_lines [format_row $level_widths [list port - - 1 [get_full_name $port] - - - \
        $wire_min $wire_mean $wire_max $fanout $fanout $fanout $load_ff $load_ff $load_ff [dict get $record arrival]]]
    lappend cell_rows [join [list $clock -1 port - [get_full_name $port] - - - [dict get $record arrival] - \
        [format %.1f $wire_min] [format %.1f $wire_max] $fanout [format %.2f $load_ff] \
        [dict get $sink_counts [get_full_name $port]]] \t]

    foreach key [lsort -dictionary [dict keys $by_level]] {
        set names [dict get $by_level $key]
        set masters {}
        set cell_delays {}
        set wires {}
        set fanouts {}
        set loads {}
        set arrivals {}
        foreach name $names {
            set fields [dict get $cells $name]
            dict incr masters [string map {_ASAP7_75t_ _} [dict get $fields master]]
            set delay [expr {[dict get $fields output] - [dict get $fields input]}]
            lappend cell_delays $delay
            lappend arrivals [dict get $fields output]
            set record [dict get $drivers $name]
            lappend wires {*}[dict get $record wires]
            lappend fanouts [llength [dict get $record loads]]
            set load_ff [load_capacitance [dict get $record net]]
            lappend loads $load_ff
            lassign [statistics [dict get $record wires]] own_min own_mean own_max
            lappend cell_rows [join [list $clock {*}$key $name [dict get $fields master] [dict get $fields driver] \
                [format %.1f [dict get $fields input]] [format %.1f [dict get $fields output]] [format %.1f $delay] \
                [format %.1f $own_min] [format %.1f $own_max] [llength [dict get $record loads]] \
                [format %.2f $load_ff] [dict get $sink_counts $name]] \t]
        }
        set kinds [lmap {master count} [lsort -stride 2 -index 0 $masters] {string cat $count x $master}]
        lassign $key number kind branch
        lappend level_lines [format_row $level_widths [list $number $kind $branch [llength $names] [join $kinds ,] \
            {*}[statistics $cell_delays] {*}[statistics $wires] {*}[statistics $fanouts] {*}[statistics $loads] \
            [lindex [statistics $arrivals] 1]]]
    }

    # -------------------------------------------------------------------------
    # Sinks by the level of their driver
    # -------------------------------------------------------------------------
    set sink_widths {5 -10 6 7 7 7}
    set sink_lines [list [format_row $sink_widths {level group count min mean max}]]
    set by_depth {}
    foreach sink $sinks {
        dict lappend by_depth [list [dict get $sink level] [dict get $sink group]] [dict get $sink arrival]
    }
    foreach key [lsort -dictionary [dict keys $by_depth]] {
        set times [dict get $by_depth $key]
        lappend sink_lines [format_row $sink_widths [list {*}$key [llength $times] {*}[statistics $times]]]
    }
    set group_totals {}
    foreach sink $sinks {
        dict lappend group_totals [dict get $sink group] [dict get $sink arrival]
    }
    foreach group [lsort [dict keys $group_totals]] {
        set times [dict get $group_totals $group]
        lappend sink_lines [format_row $sink_widths [list all $group [llength $times] {*}[statistics $times]]]
    }

    # -------------------------------------------------------------------------
    # Leaf clusters
    # -------------------------------------------------------------------------
    # A cluster is a net that drives sinks, with its driver. Its span is the
    # half perimeter of the box around the driver and sink pins.
    set clusters {}
    foreach sink $sinks {
        dict lappend clusters [dict get $sink driver] [dict get $sink pin]
    }
    set sizes {}
    set spans {}
    set cluster_levels {}
    dict for {name pins} $clusters {
        set record [dict get $drivers $name]
        if {[dict get $record level] < 0} {
            lassign [location {} $port] x y
        } else {
            lassign [location [dict get $record pin]] x y
        }
        set xs [list $x]
        set ys [list $y]
        foreach pin $pins {
            lassign [location $pin] x y
            lappend xs $x
            lappend ys $y
        }
        set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
            + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
        lappend sizes [llength $pins]
        lappend spans $span
        dict lappend cluster_levels [dict get $record level] [list [llength $pins] $span]
    }
    set cluster_widths {5 8 6 6 6 7 7 7}
    set cluster_lines [list [format_row $cluster_widths {level clusters sinks_min mean max span_min mean max}]]
    foreach number [lsort -integer [dict keys $cluster_levels]] {
        set entries [dict get $cluster_levels $number]
        lappend cluster_lines [format_row $cluster_widths [list $number [llength $entries] \
            {*}[statistics [lmap entry $entries {lindex $entry 0}]] \
            {*}[statistics [lmap entry $entries {lindex $entry 1}]]]]
    }
    lappend cluster_lines [format_row $cluster_widths [list all [dict size $clusters] {*}[statistics $sizes] \
        {*}[statistics $spans]]]

    # -------------------------------------------------------------------------
    # Trunk routes
    # -------------------------------------------------------------------------
    # The port's net and the nets of the first two levels, and at the top
    # every net on the way to a partition's clock pin
    set trunk {}
    dict for {name record} $drivers {
        if {[dict get $record level] <= 1} {
            dict set trunk $name 1
        }
    }
    foreach sink $sinks {
        if {[dict get $sink group] eq "partition"} {
            dict set trunk [get_full_name $port] 1
            foreach name [dict get $sink path] {
                dict set trunk $name 1
            }
        }
    }
    set layers {M1 M2 M3 M4 M5 M6 M7 M8 M9}
    set used_layers {}
    set trunk_rows {}
    foreach name [dict keys $trunk] {
        set record [dict get $drivers $name]
        lassign [routed_length [dict get $record net]] lengths vias rule
        foreach layer [dict keys $lengths] {
            dict set used_layers $layer 1
        }
        lappend trunk_rows [list [dict get $record level] $name [get_full_name [dict get $record net]] \
            [llength [dict get $record loads]] $lengths $vias $rule]
    }
    set shown [lmap layer $layers {expr {[dict exists $used_layers $layer] ? $layer : [continue]}}]
    set trunk_widths [concat {5 -36 4} [lrepeat [llength $shown] 6] {7 5 -12}]
    set trunk_lines [list [format_row $trunk_widths [concat {level driver fan} $shown {total vias rule}]]]
    set rules {}
    foreach row [lsort -integer -index 0 $trunk_rows] {
        lassign $row number name net fanout lengths vias rule
        set values [lmap layer $shown {expr {[dict exists $lengths $layer] ? [dict get $lengths $layer] : 0.0}}]
        lappend trunk_lines [format_row $trunk_widths [concat [list $number $name $fanout] $values \
            [list [tcl::mathop::+ 0.0 {*}$values] $vias $rule]]]
        dict set rules $rule 1
    }

    # Widths and spacings of each non-default rule, um
    foreach rule [dict keys $rules] {
        set definition [$block findNonDefaultRule $rule]
        if {$rule eq "default" || $definition eq "NULL"} {
            continue
        }
        set layer_rules [lmap layer_rule [$definition getLayerRules] {
            format "%s %.3f/%.3f" [[$layer_rule getLayer] getName] [expr {[$layer_rule getWidth] / $microns}] \
                [expr {[$layer_rule getSpacing] / $microns}]
        }]
        lappend trunk_lines "" "Rule $rule, width/spacing: [join $layer_rules {, }]"
    }

    # -------------------------------------------------------------------------
    # Chains to the partitions
    # -------------------------------------------------------------------------
    set partition_sinks {}
    foreach sink $sinks {
        if {[dict get $sink group] eq "partition"} {
            dict set partition_sinks [get_full_name [dict get $sink pin]] $sink
        }
    }
    set chain_lines {}
    foreach pin_name [lsort -dictionary [dict keys $partition_sinks]] {
        set sink [dict get $partition_sinks $pin_name]
        set port_arrival [dict get $drivers [get_full_name $port] arrival]
        set stages [list [format "%s %.1f" [get_full_name $port] $port_arrival]]
        foreach name [dict get $sink path] {
            set fields [dict get $cells $name]
            lappend stages [format "%s (%s) %.1f>%.1f" $name [string map {_ASAP7_75t_ _} [dict get $fields master]] \
                [dict get $fields input] [dict get $fields output]]
        }
        lappend stages [format "%s %.1f" [get_full_name [dict get $sink pin]] [dict get $sink arrival]]
        lappend chain_lines "  [lindex $stages 0]"
        foreach stage [lrange $stages 1 end] {
            lappend chain_lines "    $stage"
        }
    }

    # -------------------------------------------------------------------------
    # Tables of the clock
    # -------------------------------------------------------------------------
    set depths [lmap {name fields} $cells {dict get $fields level}]
    set plurals {register registers memory memories partition {partition pins}}
    set counts {}
    foreach sink $sinks {
        dict incr counts [dict get $sink group]
    }
    lappend lines "" "[string repeat = 79]" "Clock $clock from port [get_full_name $port]" "[string repeat = 79]" \
        "[dict size $cells] tree cells on levels 0 to [tcl::mathfunc::max -1 {*}$depths],\
        [join [lmap {group count} $counts {string cat $count " " [dict get $plurals $group]}] {, }]." "" \
        "Levels from the port, ps, fF. The cell delay runs from a cell's input to its output, the wire delay" \
        "from its output to each pin that it drives (the port's row gives the port's own net). The branch" \
        "tells whether a cell's sinks are the level's registers and memories, partitions' clock pins or both." \
        "" {*}$level_lines "" \
        "Sinks by the level of the cell that drives them (-1 is the port), arrival in ps:" "" {*}$sink_lines "" \
        "Leaf clusters by the level of their driver. Span is the half perimeter of the box around the" \
        "driver and sink pins, um:" "" {*}$cluster_lines "" \
        "Trunk nets by layer, routed length in um:" "" {*}$trunk_lines
    if {[llength $chain_lines] > 0} {
        lappend lines "" \
            "Chains from the port to each partition clock pin, arrival in ps (input>output at a cell):" "" \
            {*}$chain_lines
    }
    puts "clock tree $session: $clock [dict size $cells] cells, levels 0 to [tcl::mathfunc::max -1 {*}$depths],\
        [llength $sinks] sinks in [dict size $clusters] clusters"
}

# -----------------------------------------------------------------------------
# Records
# -----------------------------------------------------------------------------
set channel [open $out_dir/${level}_$corner.txt w]
puts $channel [join $lines \n]
close $channel
set channel [open $out_dir/${level}_$corner.cells.tsv w]
puts $channel [join $cell_rows \n]
close $channel
puts "clock tree $session: tables in $out_dir/${level}_$corner.txt"

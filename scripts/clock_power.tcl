# =============================================================================
# clock_power.tcl : clock network power of one level
# =============================================================================
# Run by the router on one level's final DEF with the inputs of the sign-off
# command's power figure: the typical libraries, the typical SPEF, the bench
# activity, the port loads and the macro views that the command wrote.
# Environment: PLATFORM_DIR, POWER_LEVEL, POWER_DEF, POWER_SIGNOFF (the
# command's folder of the level), POWER_VIEWS (the top's partitions as
# NAME=FOLDER pairs) and POWER_OUT.
#
# The tree cells (buffers, inverters and clock gates from each clock port to
# the clock pins) count with their whole power, the switching of the clock
# nets that they drive included. The clock pins of registers and memories
# count with the internal power that is left when every pin off the clock
# network keeps its duty but stops toggling, so that only the clock pin's
# own tables remain. The rest of those cells' internal power, which their
# data and outputs cost, is reported beside it.
set out_dir $::env(POWER_OUT)
file mkdir $out_dir

# -----------------------------------------------------------------------------
# Inputs
# -----------------------------------------------------------------------------
set platform $::env(PLATFORM_DIR)
set level    $::env(POWER_LEVEL)
set def      $::env(POWER_DEF)
set signoff  $::env(POWER_SIGNOFF)
set spef     $signoff/parasitics/TT.spef
set activity $signoff/activity/activity.tcl
set ports    $signoff/power/ports.sdc
set table    $signoff/power/instances.tsv
set report   $signoff/report.json

set views {}
foreach pair [expr {[info exists ::env(POWER_VIEWS)] ? $::env(POWER_VIEWS) : {}}] {
    lassign [split $pair =] name folder
    dict set views $name $folder/$name.lef
}

set macro_libs [lsort -dictionary [glob -nocomplain $signoff/power/macro*.lib]]
set inputs [list $def $spef $activity $ports $table $report {*}$macro_libs {*}[dict values $views]]
foreach file $inputs {
    if {![file readable $file] || [file size $file] == 0} {
        error "clock power $level: no file $file"
    }
}
if {[llength $macro_libs] == 0} {
    error "clock power $level: no macro views in $signoff/power"
}

# -----------------------------------------------------------------------------
# Libraries and layout
# -----------------------------------------------------------------------------
# The typical libraries in the sign-off command's order, whose first sets
# the units, and the macro views that it wrote for its power run
foreach vt {RVT LVT SLVT} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
        read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_TT_nldm_2*.lib*]] 0]
    }
}
foreach lib $macro_libs {
    read_liberty $lib
}

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef [lsort [glob $platform/lef/asap7sc7p5t_28_*_1x_*.lef]] {
    read_lef $lef
}
dict for {name lef} $views {
    read_lef $lef
}
foreach memory {fakeram7_256x34 fakeram7_128x64 fakeram_256x128} {
    read_lef $platform/lef/$memory.lef
}
read_def $def

# -----------------------------------------------------------------------------
# Parasitics, port loads and activity
# -----------------------------------------------------------------------------
set channel [open $spef]
set divider ""
while {[gets $channel line] >= 0 && $divider eq ""} {
    regexp {^\*DIVIDER\s+(\S+)} $line -> divider
}
close $channel
if {$divider ne "/"} {
    error "clock power $level: $spef has the divider '$divider', and only / is read"
}
utl::teeStringBegin
set failed [catch {read_spef $spef} message]
set log [utl::teeStringEnd]
if {$failed} {
    error "clock power $level: $spef does not read: $message"
}
set warnings [regexp -all -inline -line {^\[(WARNING|ERROR).*$} $log]
if {[llength $warnings] > 0} {
    error "clock power $level: $spef reads with [llength $warnings] warnings, such as [lindex $warnings 0]"
}

set_cmd_units -time ns -capacitance pF -resistance kOhm
source $ports

# The activity file sets each pin and port by the timer's own calls, in
# transitions per second. Where the router lacks them, they are made from
# set_power_activity, which counts per ns once the units above are set.
if {[info commands sta::set_power_pin_activity] eq ""} {
    proc sta::set_power_pin_activity {pin density duty} {
        set_power_activity -pins $pin -density [expr {$density * 1e-9}] -duty $duty
    }
    proc sta::set_power_input_port_activity {port density duty} {
        set_power_activity -input_ports $port -density [expr {$density * 1e-9}] -duty $duty
    }
}
namespace eval ::so {}
source $activity

# -----------------------------------------------------------------------------
# Power of every cell
# -----------------------------------------------------------------------------
set scene [sta::cmd_scene]
set power {}
set partitions {}
set unannotated 0
foreach inst [sta::network_leaf_instances] {
    dict set power [get_full_name $inst] [sta::instance_power $inst $scene]
    if {[dict exists $views [get_property $inst ref_name]]} {
        dict set partitions [get_full_name $inst] 1
    }
    if {[$inst liberty_cell] eq "NULL"} {
        continue
    }
    foreach pin [get_pins -quiet -of_objects $inst] {
        if {![$pin is_pwr_gnd] && [$pin net] ne "NULL" && [lindex [get_property $pin activity] 2] ne "user"} {
            incr unannotated
        }
    }
}

# -----------------------------------------------------------------------------
# Clock network
# -----------------------------------------------------------------------------
# Buffers, inverters and a clock gate's clock input carry a clock on, and
# the clock pins of registers, memories and partitions end it. A port whose
# buffered net reaches such a clock pin is a clock port.
proc load_kind {pin} {
    set cell [get_cells -of_objects $pin]
    set lib_cell [get_lib_cells -of_objects $cell]
    if {$lib_cell eq ""} {
        return other
    }
    set clock_pin [get_property [$pin liberty_port] is_clock]
    if {[dict exists $::views [get_property $cell ref_name]]} {
        return [expr {$clock_pin ? "partition" : "other"}]
    }
    if {[get_property $lib_cell is_memory]} {
        return [expr {$clock_pin ? "memory" : "other"}]
    }
    if {[get_property $lib_cell is_clock_gate]} {
        return [expr {$clock_pin ? "gate" : "other"}]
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

# Tree cells, clock sinks, other loads and the clock nets' pins below a port
proc clock_cone {port} {
    set tree {}
    set sinks {}
    set others {}
    set pins [list $port]
    set pending [list $port]
    while {[llength $pending] > 0} {
        set pending [lassign $pending driver]
        foreach load [get_pins -quiet -of_objects [get_nets -of_objects $driver] -filter "direction == input"] {
            lappend pins $load
            set kind [load_kind $load]
            set cell [get_cells -of_objects $load]
            if {$kind in {buffer inverter gate}} {
                set output [get_pins -of_objects $cell -filter "direction == output"]
                dict set tree [get_full_name $cell] $kind
                lappend pins $output
                lappend pending $output
            } elseif {$kind eq "other"} {
                lappend others [get_full_name $load]
            } else {
                dict set sinks [get_full_name $cell] $kind
            }
        }
    }
    return [list $tree $sinks $others $pins]
}

set clock_ports {}
set tree {}
set sinks {}
set clock_pins {}
foreach port [all_inputs] {
    lassign [clock_cone $port] port_tree port_sinks others pins
    if {[dict size $port_sinks] == 0} {
        continue
    }
    if {[llength $others] > 0} {
        error "clock power $level: the clock from [get_full_name $port] reaches [llength $others] pins that\
            are no clock pins, such as [lindex $others 0]"
    }
    lappend clock_ports [get_full_name $port]
    set tree [dict merge $tree $port_tree]
    set sinks [dict merge $sinks $port_sinks]
    foreach pin $pins {
        dict set clock_pins [get_full_name $pin] 1
    }
}
if {[llength $clock_ports] == 0} {
    error "clock power $level: no port reaches a clock pin"
}

# -----------------------------------------------------------------------------
# Clock pins alone
# -----------------------------------------------------------------------------
# Every pin and input port off the clock network keeps its duty and stops
# toggling, so the clock pins' own internal power is what the sinks keep.
# The duties are read before any is set, because reading one after a change
# propagates the whole design's activity again.
set quiet_pins {}
foreach pin [get_pins -hierarchical *] {
    if {[$pin is_pwr_gnd] || [dict exists $clock_pins [get_full_name $pin]]} {
        continue
    }
    lassign [get_property $pin activity] density duty origin
    if {$origin eq "user"} {
        lappend quiet_pins $pin $duty
    }
}
set quiet_ports {}
foreach port [all_inputs] {
    if {[get_full_name $port] ni $clock_ports} {
        lassign [get_property $port activity] density duty origin
        lappend quiet_ports $port $duty
    }
}
foreach {pin duty} $quiet_pins {
    sta::set_power_pin_activity $pin 0 $duty
}
foreach {port duty} $quiet_ports {
    sta::set_power_input_port_activity $port 0 $duty
}
set clock_only {}
foreach inst [sta::network_leaf_instances] {
    set name [get_full_name $inst]
    if {[dict exists $sinks $name]} {
        dict set clock_only $name [sta::instance_power $inst $scene]
    }
}

# -----------------------------------------------------------------------------
# Sums
# -----------------------------------------------------------------------------
proc milliwatts {watts} {
    return [format %.3f [expr {$watts * 1e3}]]
}

# Internal, switching, leakage and total power of a group of cells, mW
proc group_power {names power} {
    set sums {0 0 0 0}
    foreach name $names {
        set sums [lmap sum $sums value [dict get $power $name] {expr {$sum + $value}}]
    }
    return [lmap sum $sums {milliwatts $sum}]
}

proc format_row {widths row} {
    set fields {}
    foreach width $widths value $row {
        lappend fields [format "%${width}s" $value]
    }
    return [string trimright [join $fields " "]]
}

# A partition counts with its own run. The router also gives a partition's
# instance the switching of the top's nets that its outputs drive, which the
# sign-off command's timer leaves at zero, so it is reported apart.
set partition_names {}
set own_names {}
dict for {name values} $power {
    if {[dict exists $partitions $name]} {
        lappend partition_names $name
    } else {
        lappend own_names $name
    }
}
set level_total [lindex [group_power $own_names $power] 3]
set partition_total [lindex [group_power $partition_names $power] 3]

set widths {-28 6 9 9 9 9}
set rows [list [format_row $widths {group cells internal switching leakage total}]]
set tree_names {}
foreach kind {buffer inverter gate} {
    set names [dict keys [dict filter $tree value $kind]]
    lappend tree_names {*}$names
    if {[llength $names] > 0} {
        set label "(a) tree, [dict get {buffer buffers inverter inverters gate {clock gates}} $kind]"
        lappend rows [format_row $widths [list $label [llength $names] {*}[group_power $names $power]]]
    }
}
set tree_power [group_power $tree_names $power]
lappend rows [format_row $widths [list "(a) tree cells" [llength $tree_names] {*}$tree_power]]

set sink_internal 0.0
set data_internal 0.0
set sink_lines [list [format_row {-28 6 9 9 9} {group cells bench clock_pin data}]]
foreach kind {register memory partition} {
    set names [dict keys [dict filter $sinks value $kind]]
    if {[llength $names] == 0} {
        continue
    }
    set bench [lindex [group_power $names $power] 0]
    set clock_pin [lindex [group_power $names $clock_only] 0]
    set sink_internal [expr {$sink_internal + $clock_pin}]
    set data_internal [expr {$data_internal + $bench - $clock_pin}]
    lappend sink_lines [format_row {-28 6 9 9 9} [list "(b) [dict get {register registers memory memories \
        partition partitions} $kind]" [llength $names] $bench $clock_pin [format %.3f [expr {$bench - $clock_pin}]]]]
}
set clock_total [expr {[lindex $tree_power 3] + $sink_internal}]

# Sign-off's own figures: the sum of its cell table, its total, which adds
# the memories' stated power and each partition's own run, and its clock
# group
set channel [open $table]
gets $channel
set table_total 0.0
while {[gets $channel line] >= 0} {
    set table_total [expr {$table_total + [lindex [split $line \t] 5]}]
}
close $channel
set table_total [expr {$table_total * 1e3}]
set channel [open $report]
set text [read $channel]
close $channel
foreach figure {power_mw clock_power_mw} {
    if {![regexp "\"$figure\":\\s*(\[-0-9.eE+\]+)" $text -> value]} {
        error "clock power $level: no $figure in $report"
    }
    set signoff_figure($figure) $value
}
set difference [expr {($level_total - $table_total) / $table_total * 100.0}]

# -----------------------------------------------------------------------------
# Record
# -----------------------------------------------------------------------------
set lines [list "Clock network power of $level on the bench workload at the typical corner, mW." "" \
    "  layout    $def" "  spef      $spef" "  activity  $activity" "  ports     $ports"]
foreach lib $macro_libs {
    lappend lines "  macro     $lib"
}
lappend lines "" "Clock ports: [join $clock_ports {, }]. Pins on a net without bench activity: $unannotated." "" \
    "Tree cells with their own power, the switching of the nets that they drive included:" "" {*}$rows "" \
    "Clock pins of the sinks. Bench is their whole internal power, clock_pin what is left with every pin" \
    "off the clock network at its duty without toggling, and data the difference:" "" {*}$sink_lines "" \
    [format "%-34s %9.3f" "(a) tree cells" [lindex $tree_power 3]] \
    [format "%-34s %9.3f" "(b) sink clock pins" $sink_internal] \
    [format "%-34s %9.3f" "clock network (a + b)" $clock_total] \
    [format "%-34s %9.3f" "level total, this session" $level_total] \
    [format "%-34s %9.3f" "level total, sign-off cell table" $table_total] \
    [format "%-34s %9.2f %%" "difference" $difference] \
    [format "%-34s %9.3f" "sign-off figure (report.json)" $signoff_figure(power_mw)] \
    [format "%-34s %9.3f" "sign-off clock group" $signoff_figure(clock_power_mw)]
if {[llength $partition_names] > 0} {
    lappend lines [format "%-34s %9.3f" "partition outputs, left out" $partition_total]
}
set channel [open $out_dir/$level.txt w]
puts $channel [join $lines \n]
close $channel

puts [format "clock power %s: tree %.3f mW, sink clock pins %.3f mW, clock %.3f mW of %.3f mW\
    (sign-off cell table %.3f mW, %+.2f %%)" $level [lindex $tree_power 3] $sink_internal $clock_total \
    $level_total $table_total $difference]
if {abs($difference) > 1.0} {
    error "clock power $level: the level's total differs from the sign-off's by [format %.2f $difference] %"
}

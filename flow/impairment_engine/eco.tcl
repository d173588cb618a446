# =============================================================================
# eco.tcl : top-level functional change in metal from spare cells
# =============================================================================
source $::env(FLOW_DIR)/common/design.tcl
source $::env(FLOW_DIR)/common/report.tcl
source $::env(FLOW_DIR)/common/clock.tcl
source $::env(FLOW_DIR)/impairment_engine/settings.tcl
source $::env(FLOW_DIR)/impairment_engine/partitions.tcl
source $::env(FLOW_DIR)/impairment_engine/clocks.tcl
source $::env(FLOW_DIR)/impairment_engine/route.tcl

set eco_dir   $::env(ECO_DIR)
set final_dir $::env(FINAL_DIR)
file mkdir $final_dir
source $::env(ECO_PLAN)

read_physical
read_libraries $timing_corners
read_db $::env(ECO_BASE)
set block [ord::get_db_block]
update_partition_models
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_supply_layer_rc
set_routing_layers -signal $signal_layers -clock $clock_layers
lassign [split $signal_layers -] bottom_layer top_layer

# -----------------------------------------------------------------------------
# Timing of the changed ends before
# -----------------------------------------------------------------------------
# The rewired register inputs, timed on the base layout's own extraction
proc changed_end_slacks {sinks corners} {
    set lines {}
    foreach sink $sinks {
        lassign $sink instance pin
        set end [get_pins $instance/$pin]
        foreach corner $corners {
            set setup [get_property [lindex [find_timing_paths -to $end -corner $corner -path_delay max] 0] slack]
            set hold [get_property [lindex [find_timing_paths -to $end -corner $corner -path_delay min] 0] slack]
            lappend lines [format "%-52s %-5s setup_ps %7.1f hold_ps %7.1f" $instance/$pin $corner $setup $hold]
        }
    }
    return $lines
}

extract_layout $eco_dir/base.spef $timing_corners
# The port budgets count from the mean clock arrival, which the constraints
# take when they are read, so they are read again on the extracted routes.
# Read before extraction, a west input read hold 5.6 ps short (run F10).
read_constraints
set_propagated_clock [all_clocks]
set before [changed_end_slacks $eco_sinks $timing_corners]

# -----------------------------------------------------------------------------
# Connections
# -----------------------------------------------------------------------------
# Each patch cell takes a spare of its type: its inputs leave the spare's tie
# net for the patch's nets, its output drives a new net. The rewired
# register inputs leave their old nets for the patch outputs. No cell is
# added, removed or moved.
global_route -start_incremental
set touched {}
foreach name $eco_new_nets {
    set net [odb::dbNet_create $block $name]
    if {$net eq "NULL"} {
        error "eco: net $name exists"
    }
    dict set touched $name $net
}

proc base_net {block name} {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "eco: no net $name in the base"
    }
    return $net
}

# Spares and their tie nets are held dont_touch, which also bars a
# change of their connections, so the hold is lifted for the change alone
foreach cell $eco_cells {
    lassign $cell spare type pins
    set inst [$block findInst $spare]
    if {$inst eq "NULL" || [[$inst getMaster] getName] ne $type} {
        error "eco: no spare $spare of type $type"
    }
    $inst setDoNotTouch 0
    foreach {pin name} $pins {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} {
            error "eco: $type has no pin $pin"
        }
        set old [$iterm getNet]
        if {$old ne "NULL"} {
            dict set touched [$old getName] $old
            set held [$old isDoNotTouch]
            $old setDoNotTouch 0
            $iterm disconnect
            $old setDoNotTouch $held
        }
        set net [expr {[dict exists $touched $name] ? [dict get $touched $name] : [base_net $block $name]}]
        dict set touched $name $net
        $iterm connect $net
    }
    $inst setDoNotTouch 1
}

foreach sink $eco_sinks {
    lassign $sink instance pin name old_name
    set inst [$block findInst $instance]
    if {$inst eq "NULL"} {
        error "eco: no register $instance"
    }
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    if {$old eq "NULL" || [$old getName] ne $old_name} {
        error "eco: $instance/$pin is not on $old_name"
    }
    dict set touched $old_name $old
    $iterm disconnect
    $iterm connect [dict get $touched $name]
}

# -----------------------------------------------------------------------------
# Routing of the changed nets
# -----------------------------------------------------------------------------
# Only the nets whose pins changed lose their wires and are routed again
foreach net [dict values $touched] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental
detailed_route -output_drc $eco_dir/eco_drc.rpt -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -verbose 1
set violations [count_route_violations $eco_dir/eco_drc.rpt]
puts "eco: [llength $eco_cells] spare cells connected, [dict size $touched] nets routed again, $violations routing violations"

# No diode can be added, so a rerouted net that breaks an antenna rule
# stops the change
utl::teeStringBegin
check_antennas -report_file $eco_dir/antenna.rpt
set log [utl::teeStringEnd]
if {![regexp {Found (\d+) net violations} $log -> antenna_nets]} {
    error "eco: the antenna check gave no count"
}
puts "eco: $antenna_nets nets break an antenna rule"

# -----------------------------------------------------------------------------
# Results
# -----------------------------------------------------------------------------
save_stage 9_final
write_def $final_dir/$::level.def
write_verilog -remove_cells [concat TAPCELL_ASAP7_75t_R $filler_cells] $final_dir/$::level.v

extract_layout $final_dir/$::level.spef $timing_corners
read_constraints
set_propagated_clock [all_clocks]
set after [changed_end_slacks $eco_sinks $timing_corners]
write_route_record eco_ends.txt [concat [list "before"] $before [list "after"] $after]
foreach line $after {
    puts "eco end: $line"
}
report_partition_clocks eco
report_corner_timing eco $timing_corners

# Every end of the design, since a spare input hung on a net slows the
# other paths of its driver, and the limits of slew and load
set misses {}
foreach corner $timing_corners {
    foreach {delay kind} {max setup min hold} {
        set slack [worst_slack -$delay -corner $corner]
        if {$slack < 0} {
            lappend misses [format "%s %s %.1f ps" $corner $kind [expr {$slack * 1.0}]]
        }
    }
}
utl::teeStringBegin
report_check_types -max_slew -max_capacitance -max_fanout -violators
set limits [utl::teeStringEnd]
if {[regexp {VIOLATED} $limits]} {
    lappend misses "slew, load or fanout over its limit"
}

set lengths {}
foreach name $eco_new_nets {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
        lappend lengths [microns [$wire getLength]]
    }
}
puts [format "eco: new nets %d, wire %.1f um, longest %.1f um" [llength $lengths] [tcl::mathop::+ 0 {*}$lengths] \
    [tcl::mathfunc::max 0 {*}$lengths]]

if {$violations > 0 || $antenna_nets > 0 || [llength $misses] > 0} {
    error "eco: $violations routing violations, $antenna_nets antenna violations, misses: [join $misses {, }]"
}

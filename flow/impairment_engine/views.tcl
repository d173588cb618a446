# =============================================================================
# views.tcl : top-level hand-off views of one corner
# =============================================================================
source $::env(FLOW_DIR)/common/design.tcl
source $::env(FLOW_DIR)/common/clock.tcl
source $::env(FLOW_DIR)/impairment_engine/settings.tcl
source $::env(FLOW_DIR)/impairment_engine/partitions.tcl
source $::env(FLOW_DIR)/impairment_engine/route.tcl

set corner    $::env(VIEW_CORNER)
set views_dir $::env(VIEWS_DIR)
set view_name ${::level}_$corner
file mkdir $views_dir

# The partitions' views at this corner stand for their timing
open_stage 9_final $corner
update_partition_models
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

# -----------------------------------------------------------------------------
# Parasitics and timing view
# -----------------------------------------------------------------------------
set_supply_layer_rc
extract_layout $views_dir/$view_name.spef $corner
write_timing_model -library_name $view_name $views_dir/$view_name.lib

# -----------------------------------------------------------------------------
# Derates and margins
# -----------------------------------------------------------------------------
# The timing model holds the constraints' 5% derates in its setup and hold
# arcs but leaves them off its clock-to-output arcs, which read up to 31 ps
# short of flat timing. The late arcs are therefore scaled up and the early
# ones, which carry an sdf_cond, down by the derates. Every arc also carries
# a margin for what the model cannot state, chiefly the partitions' input
# wires, which their views lump into one pin capacitance. Against flat
# timing the view read at most 3.0 ps short on clock-to-output, 1.0 ps on
# setup and 7.6 ps on hold without them, and with a setup margin of 2 ps a
# later layout still read 0.02 ps short at scan_in[17]. The early margin
# of the outputs is a setting of the level.
set late_derate         1.05
set early_derate        0.95
set view_output_margin  5
set view_setup_margin   5
set view_hold_margin    10

# A table's values, scaled and offset
proc shift_values {values scale offset} {
    set result ""
    set last 0
    foreach range [regexp -all -indices -inline -- {-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?} $values] {
        lassign $range first end
        append result [string range $values $last [expr {$first - 1}]]
        append result [format %.2f [expr {[string range $values $first $end] * $scale + $offset}]]
        set last [expr {$end + 1}]
    }
    return [string cat $result [string range $values $last end]]
}

set file [open $views_dir/$view_name.lib]
set text [read $file]
close $file
set adjustments [dict create \
    late  [list $late_derate $view_output_margin] \
    early [list $early_derate [expr {-$view_early_output_margin}]] \
    setup [list 1.0 $view_setup_margin] \
    hold  [list 1.0 $view_hold_margin]]
set adjusted ""
set last 0
set counts {}
foreach range [regexp -all -indices -inline {timing\(\)\s*\{(?:[^{}]|\{[^{}]*\})*\}} $text] {
    lassign $range first end
    set group [string range $text $first $end]
    append adjusted [string range $text $last [expr {$first - 1}]]
    set last [expr {$end + 1}]
    regexp {timing_type\s*:\s*(\w+)\s*;} $group -> type
    switch $type {
        rising_edge  { set kind [expr {[string match *sdf_cond* $group] ? "early" : "late"}] }
        setup_rising { set kind setup }
        hold_rising  { set kind hold }
        default      { set kind "" }
    }
    if {$kind ne ""} {
        lassign [dict get $adjustments $kind] scale offset
        set tables [regexp -all -indices -inline \
            {(?:cell_rise|cell_fall|rise_constraint|fall_constraint)\([^)]*\)\s*\{\s*values\(([^)]*)\)} $group]
        set ranges [lmap {whole values} $tables {set values}]
        foreach values [lreverse $ranges] {
            set group [string replace $group {*}$values [shift_values [string range $group {*}$values] $scale $offset]]
        }
        dict incr counts $kind
    }
    append adjusted $group
}
append adjusted [string range $text $last end]
set note [join {
    "/* The memories inside the partitions have a typical view only, so this"
    "   timing view is an estimate. Its arcs hold the block's 5% derates and"
    "   a margin, so the cell takes no further derate. */"} \n]
set file [open $views_dir/$view_name.lib w]
puts -nonewline $file [regsub {\nlibrary \(} $adjusted "\n$note\nlibrary ("]
close $file
puts "view arcs: [join [lmap {kind count} $counts {string cat "$kind $count"}] {, }]"

# Insertion delay with the driving cell on clk
unset ::env(SDC_FOR_VIEWS)
read_constraints
set_propagated_clock [all_clocks]
state_register_latency $views_dir/$view_name.lib $views_dir/$view_name.latency

# -----------------------------------------------------------------------------
# Abstract
# -----------------------------------------------------------------------------
# The slow session alone writes the abstract, netlist and constraints
if {$corner eq "slow"} {
    # The grid's supply pins are its M9 straps alone. The M8 straps are made
    # pins as well, so that the chip can join the block on either layer.
    set block [ord::get_db_block]
    set supply_layer [[ord::get_db_tech] findLayer M8]
    foreach net_name {VDD VSS} {
        set net [$block findNet $net_name]
        set bterm [$block findBTerm $net_name]
        set pin [odb::dbBPin_create $bterm]
        foreach swire [$net getSWires] {
            foreach wire [$swire getWires] {
                if {![$wire isVia] && [$wire getTechLayer] eq $supply_layer} {
                    odb::dbBox_create $pin $supply_layer \
                        [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]
                }
            }
        }
        $pin setPlacementStatus FIRM
    }

    write_abstract_lef -bloat_occupied_layers $views_dir/$::level.lef

    # The writer closes every layer in use, the supply layers too. Their
    # obstructions are taken out again, because every shape there is a pin.
    set file [open $views_dir/$::level.lef]
    set lines [split [read $file] \n]
    close $file
    set kept {}
    set in_obstructions 0
    set dropping 0
    foreach line $lines {
        if {[regexp {^\s*OBS\s*$} $line]} {
            set in_obstructions 1
        } elseif {$in_obstructions && [regexp {^\s*END\s*$} $line]} {
            set in_obstructions 0
            set dropping 0
        } elseif {$in_obstructions && [regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
            set dropping [expr {$layer in {M8 M9}}]
        }
        if {!$dropping} {
            lappend kept $line
        }
    }
    set file [open $views_dir/$::level.lef w]
    puts -nonewline $file [join $kept \n]
    close $file

    # Supply pins on M8 and M9, obstructions on M1 to M7 and nothing above
    set text [join $kept \n]
    foreach net_name {VDD VSS} {
        if {![regexp "\n  PIN $net_name\n(.*?)\n  END $net_name\n" $text -> pin_text]} {
            error "views: no supply pin $net_name in $::level.lef"
        }
        set pin_layers [lsort -unique [regexp -all -inline {LAYER\s+\S+} $pin_text]]
        if {$pin_layers ne {{LAYER M8} {LAYER M9}}} {
            error "views: $net_name pins on $pin_layers, not M8 and M9"
        }
    }
    if {![regexp {\n  OBS\n(.*?)\n  END\n} $text -> obstruction_text]} {
        error "views: no obstructions in $::level.lef"
    }
    set obstruction_layers [lsort -unique [regexp -all -inline {M\d} $obstruction_text]]
    if {$obstruction_layers ne {M1 M2 M3 M4 M5 M6 M7}} {
        error "views: obstructions on $obstruction_layers, not M1 to M7"
    }
}

# -----------------------------------------------------------------------------
# Netlist and constraints
# -----------------------------------------------------------------------------
if {$corner eq "slow"} {
    set physical_only {}
    foreach library [[ord::get_db] getLibs] {
        foreach master [$library getMasters] {
            if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
                lappend physical_only [$master getName]
            }
        }
    }
    write_verilog -remove_cells $physical_only $views_dir/$::level.v

    # Each mode is written as the routed tree sets it, with the driving cell
    # that the timing views leave out
    write_sdc $views_dir/${::level}_func.sdc

    set ::env(MODE) shift
    set_mode shift
    read_constraints
    set_propagated_clock [all_clocks]
    write_sdc $views_dir/${::level}_shift.sdc
}

# =============================================================================
# design.tcl : opening, constraining and saving layout stages
# =============================================================================

set ::platform_dir $::env(PLATFORM_DIR)
set ::place_dir    $::env(PLACE_DIR)
set ::level        $::env(LEVEL)
set ::flow_dir     $::env(FLOW_DIR)
set ::route_dir    [expr {[info exists ::env(ROUTE_DIR)] ? $::env(ROUTE_DIR) : "[file dirname $::place_dir]/route"}]

# Corner names follow the kit's Liberty files
set ::corner_tags {slow SS typical TT fast FF}
set ::vt_lef_tags {RVT R LVT L SLVT SL}
set ::memories    {fakeram7_256x34 fakeram7_128x64 fakeram_256x128}

# Spare cells of every level begin with this prefix
set ::spare_prefix spare_

# -----------------------------------------------------------------------------
# Libraries
# -----------------------------------------------------------------------------
# Standard cells are read first, because the first library sets the time
# unit and the SDC is written in ps. With several corners each gets its own
# libraries. The kit ships the SIMPLE library at FF twice under two dates,
# so only the first file of a group is read.
proc read_libraries {corners} {
    if {[llength $corners] > 1} {
        define_corners {*}$corners
    }
    foreach corner $corners {
        set option [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
        set tag [dict get $::corner_tags $corner]
        foreach vt {RVT LVT SLVT} {
            foreach group {INVBUF SIMPLE AO OA SEQ} {
                set files [lsort [glob $::platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_${tag}_nldm_2*.lib*]]
                read_liberty {*}$option [lindex $files 0]
            }
        }
        foreach memory $::memories {
            read_liberty {*}$option $::platform_dir/lib/NLDM/$memory.lib
        }
        foreach {block views} [block_views] {
            read_liberty {*}$option [dict get $views $corner]
        }
    }
}

proc read_physical {} {
    set ::lef_files [list $::platform_dir/lef/asap7_tech_1x_201209.lef]
    foreach {vt tag} $::vt_lef_tags {
        lappend ::lef_files $::platform_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
    }
    foreach memory $::memories {
        lappend ::lef_files $::platform_dir/lef/$memory.lef
    }
    foreach {block views} [block_views] {
        lappend ::lef_files [dict get $views lef]
    }
    foreach lef $::lef_files {
        read_lef $lef
    }
}

# Hardened partitions that this level instantiates, with their abstracts
proc block_views {} {
    set views {}
    if {[info exists ::env(BLOCK_VIEWS)]} {
        foreach block $::env(BLOCK_VIEWS) {
            set folder [file join [file dirname $::place_dir] .. $block place]
            set folder [file normalize $folder]
            dict set views $block [dict create \
                lef     $folder/$block.lef \
                slow    $folder/${block}_slow.lib \
                typical $folder/${block}_typical.lib \
                fast    $folder/${block}_fast.lib]
        }
    }
    return $views
}

# -----------------------------------------------------------------------------
# Stages
# -----------------------------------------------------------------------------
proc open_netlist {corner} {
    read_physical
    read_libraries $corner
    read_verilog $::env(NETLIST)
    link_design $::level
}

# Placement stages are kept under place/, later stages under route/
proc stage_file {stage} {
    if {$stage in {1_floorplan 2_macros 3_pins 4_grid 5_place}} {
        return $::place_dir/$stage.odb
    }
    return $::route_dir/$stage.odb
}

proc open_stage {stage corners} {
    read_physical
    read_libraries $corners
    read_db [stage_file $stage]
}

proc save_stage {stage} {
    write_db [stage_file $stage]
}

# -----------------------------------------------------------------------------
# Constraints
# -----------------------------------------------------------------------------
# A constraint that matches nothing only warns in the timer, so the SDC is
# read with its messages captured and any warning stops the stage.
proc read_constraints {} {
    utl::teeStringBegin
    set failed [catch {read_sdc $::env(SDC)} message]
    set log [utl::teeStringEnd]
    if {$failed} {
        error "constraints: $message"
    }
    set warnings [regexp -all -inline -line {^\[WARNING.*$} $log]

    # Behind a tree the SDC times the design, and the timer then warns once
    # of the kit's FF library, whose XOR and XNOR cells lack an arc that the
    # other corners have
    set warnings [lsearch -all -inline -not -regexp $warnings {STA-1122}]
    if {[llength $warnings] > 0} {
        error "constraints: [llength $warnings] warnings, such as: [lindex $warnings 0]"
    }
}

# Hold repair to a margin. The router pads every end that meets hold by
# little at any margin of 0 or more, so the constraints are read with the
# margin added to the hold uncertainty, and the repair aims just under 0.
# The delay cells are free to use only here. Left free in the stages,
# release 1.1's slew and port repair took 1,388 of them at the top as plain
# buffers.
proc repair_hold {margin buffer_percent} {
    set ::hold_repair_margin $margin
    set ::crossing_repair_margin [crossing_margin]
    read_constraints
    set_propagated_clock [all_clocks]
    unset_dont_use $::hold_cells
    repair_timing -hold -hold_margin -0.01 -max_buffer_percent $buffer_percent
    set_dont_use $::hold_cells
    set ::hold_repair_margin 0
    set ::crossing_repair_margin 0
    read_constraints
    set_propagated_clock [all_clocks]
}

# The margin that a level's settings add on paths between two clocks, or 0
proc crossing_margin {} {
    return [expr {[info exists ::crossing_hold_margin] ? $::crossing_hold_margin : 0}]
}

# The router's own extraction read 7 to 15% less capacitance than
# sign-off's on the top's M7 clock trunks, and 5.8 ps less clock delay, so
# every routed layout is extracted by OpenROAD's extractor from its DEF, as
# sign-off's is. The parasitics are read back at each corner.
proc extract_layout {spef corners} {
    set stem [file rootname $spef]
    write_def $stem.extract.def
    if {[catch {exec env EXTRACT_DEF=$stem.extract.def EXTRACT_SPEF=$spef EXTRACT_LEFS=$::lef_files \
            PLATFORM_DIR=$::platform_dir $::env(OPENROAD) -no_init -no_splash -threads 1 -exit \
            $::flow_dir/common/extract.tcl > $stem.extract.log 2>@1} message]} {
        error "extraction of $spef failed: $message (see $stem.extract.log)"
    }
    file delete $stem.extract.def
    if {[llength $corners] > 1} {
        foreach corner $corners {
            read_spef -corner $corner $spef
        }
    } else {
        read_spef $spef
    }
}

# Wire estimates for placement timing. Clock wires are taken as M5 wires,
# which is where the tree will be routed. The platform's default clock value
# is more than twice as resistive.
proc set_wire_estimates {} {
    source $::platform_dir/setRC.tcl
    set_wire_rc -signal -layers {M2 M3}
    set_wire_rc -clock -layer M5
}

# -----------------------------------------------------------------------------
# Geometry
# -----------------------------------------------------------------------------
proc dbu {microns} {
    return [expr {round($microns * [[ord::get_db_tech] getDbUnitsPerMicron])}]
}

proc microns {dbu} {
    return [expr {double($dbu) / [[ord::get_db_tech] getDbUnitsPerMicron]}]
}

proc snap_up {value step} {
    return [expr {ceil($value / $step - 1e-9) * $step}]
}

proc snap_down {value step} {
    return [expr {floor($value / $step + 1e-9) * $step}]
}

proc core_box {} {
    set core [[ord::get_db_block] getCoreArea]
    return [list [microns [$core xMin]] [microns [$core yMin]] [microns [$core xMax]] [microns [$core yMax]]]
}

proc die_box {} {
    set die [[ord::get_db_block] getDieArea]
    return [list [microns [$die xMin]] [microns [$die yMin]] [microns [$die xMax]] [microns [$die yMax]]]
}

proc inst_box {inst} {
    set box [$inst getBBox]
    return [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

proc macro_instances {} {
    set macros {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend macros $inst
        }
    }
    return $macros
}

# The one instance of a master whose name matches a regular expression
proc find_macro {master pattern} {
    set found {}
    foreach inst [macro_instances] {
        if {[[$inst getMaster] getName] eq $master && [regexp $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "macro $master $pattern: [llength $found] instances match, one expected"
    }
    return [lindex $found 0]
}

# Standard cell area, counting each flop at the size of its scan twin
proc cell_area {} {
    set area 0.0
    set swaps [scan_twin_map]
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} {
            continue
        }
        if {[dict exists $swaps [$master getName]]} {
            set master [[ord::get_db] findMaster [dict get $swaps [$master getName]]]
        }
        set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
    return $area
}

proc macro_area {} {
    set area 0.0
    foreach inst [macro_instances] {
        set master [$inst getMaster]
        set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
    return $area
}

# Plain flops and their scan twins, in every threshold flavour
proc scan_twin_map {} {
    set map {}
    foreach flavour {R L SL} {
        foreach strength {1 2 3} {
            dict set map DFFHQNx${strength}_ASAP7_75t_$flavour SDFHx${strength}_ASAP7_75t_$flavour
        }
    }
    return $map
}

# -----------------------------------------------------------------------------
# Records
# -----------------------------------------------------------------------------
# A setting of another level, read in an interpreter of its own so that it
# cannot overwrite this level's settings
proc level_setting {level name} {
    set child [interp create]
    $child eval [list source [file join $::flow_dir $level settings.tcl]]
    set value [$child eval [list set $name]]
    interp delete $child
    return $value
}

# A record of another level, as a dictionary of its first two columns
proc read_record {level name} {
    set file [open [file normalize [file join $::place_dir .. .. $level place $name]]]
    set record {}
    foreach line [split [read $file] \n] {
        if {[llength $line] >= 2} {
            dict set record [lindex $line 0] [lrange $line 1 end]
        }
    }
    close $file
    return $record
}

proc write_record {name lines} {
    set file [open $::place_dir/$name w]
    puts $file [join $lines \n]
    close $file
}

proc write_route_record {name lines} {
    set file [open $::route_dir/$name w]
    puts $file [join $lines \n]
    close $file
}

# -----------------------------------------------------------------------------
# Port buffers
# -----------------------------------------------------------------------------
# A buffer on every input and output port, placed at its pin; returns the
# new cells
proc port_buffer_cells {input_cell output_cell} {
    set before {}
    foreach inst [get_cells *] {
        dict set before [get_full_name $inst] 1
    }
    buffer_ports -inputs -buffer_cell $input_cell
    buffer_ports -outputs -buffer_cell $output_cell
    set added {}
    foreach inst [get_cells *] {
        if {![dict exists $before [get_full_name $inst]]} {
            lappend added $inst
        }
    }
    return $added
}

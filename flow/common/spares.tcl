# =============================================================================
# spares.tcl : spare cell groups for metal-only changes
# =============================================================================

# Spare cells are named spare_GROUP_TYPE_N, their tie nets spare_GROUP_low_N
# (::spare_prefix in design.tcl)
set ::spare_suffix  _ASAP7_75t_R
set ::spare_tie     TIELOx1_ASAP7_75t_R

# Group mixes, by type and count. The general group carries a dozen-gate fix
# with a stage of two scan flops, the wide group a quarter of a 128-bit
# reduction at either polarity and of a 32-bit compare, and the band group
# hold and drive repair where the top has no logic. Every flop gives QN
# alone, so a zero detect starts with NAND4 and an all-ones detect with
# NOR4.
set ::spare_mixes {
    general {NAND2x1 2 NOR2x1 2 NAND3x1 1 NOR3x1 1 NAND4xp75 1 NOR4xp75 1 AOI21x1 1 OAI21x1 1
             AOI22x1 1 OAI22x1 1 XOR2x1 1 XNOR2x1 1 AO22x1 1 INVx1 2 INVx3 1 BUFx2 1 BUFx4 1
             HB1xp67 1 HB4xp67 1 SDFHx1 2}
    wide    {NAND4xp75 8 NOR4xp75 8 XNOR2x1 8 XOR2x1 4 NAND2x1 2 NOR2x1 2 AOI22x1 1 OAI22x1 1
             INVx1 2 HB1xp67 1 HB4xp67 1}
    band    {HB1xp67 2 HB4xp67 2 BUFx2 2 BUFx4 2}
}
set ::spare_tie_pin L

# -----------------------------------------------------------------------------
# Where the groups go
# -----------------------------------------------------------------------------
# The box of the placed registers whose names match a pattern, or of the
# ports for a pattern ports:NAME, without the outer tenth on each side
proc register_box {pattern} {
    set xs {}
    set ys {}
    if {[regexp {^ports:(.*)$} $pattern -> port_pattern]} {
        foreach bterm [[ord::get_db_block] getBTerms] {
            if {[string match $port_pattern [$bterm getName]]} {
                set box [$bterm getBBox]
                lappend xs [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
                lappend ys [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
            }
        }
    } else {
        foreach inst [[ord::get_db_block] getInsts] {
            if {![string match $pattern [$inst getName]] || ![[$inst getMaster] isSequential]} {
                continue
            }
            lassign [inst_box $inst] x0 y0 x1 y1
            lappend xs [expr {($x0 + $x1) / 2}]
            lappend ys [expr {($y0 + $y1) / 2}]
        }
    }
    if {[llength $xs] == 0} {
        error "spares: no register matches $pattern"
    }
    set xs [lsort -real $xs]
    set ys [lsort -real $ys]
    set low [expr {[llength $xs] / 10}]
    set high [expr {[llength $xs] - 1 - [llength $xs] / 10}]
    return [list [lindex $xs $low] [lindex $ys $low] [lindex $xs $high] [lindex $ys $high]]
}

# Centres of a grid of one pitch over a box, at least its centre
proc grid_points {box pitch} {
    lassign $box x0 y0 x1 y1
    set columns [expr {max(1, int(floor(($x1 - $x0) / $pitch + 1e-9)))}]
    set rows [expr {max(1, int(floor(($y1 - $y0) / $pitch + 1e-9)))}]
    return [grid_centres $box $columns $rows]
}

# Centres of a number of points spread evenly over a box
proc spread_points {box count} {
    lassign $box x0 y0 x1 y1
    set width [expr {max($x1 - $x0, 1.0)}]
    set height [expr {max($y1 - $y0, 1.0)}]
    set columns [expr {max(1, min($count, int(round(sqrt($count * $width / $height)))))}]
    set rows [expr {int(ceil(double($count) / $columns))}]
    return [lrange [grid_centres $box $columns $rows] 0 [expr {$count - 1}]]
}

proc grid_centres {box columns rows} {
    lassign $box x0 y0 x1 y1
    set step_x [expr {($x1 - $x0) / $columns}]
    set step_y [expr {($y1 - $y0) / $rows}]
    set points {}
    for {set row 0} {$row < $rows} {incr row} {
        for {set column 0} {$column < $columns} {incr column} {
            lappend points [list [expr {$x0 + ($column + 0.5) * $step_x}] [expr {$y0 + ($row + 0.5) * $step_y}]]
        }
    }
    return $points
}

# A point on free rows: inside the core, and clear of every macro and
# partition by a margin
proc free_point {point margin} {
    lassign $point x y
    lassign [core_box] core_x0 core_y0 core_x1 core_y1
    if {$x < $core_x0 + $margin || $x > $core_x1 - $margin || $y < $core_y0 + $margin || $y > $core_y1 - $margin} {
        return 0
    }
    foreach inst [macro_instances] {
        lassign [inst_box $inst] x0 y0 x1 y1
        if {$x > $x0 - $margin && $x < $x1 + $margin && $y > $y0 - $margin && $y < $y1 + $margin} {
            return 0
        }
    }
    return 1
}

# The free point nearest to a grid point, within a radius, or nothing
proc nearest_free_point {point margin radius} {
    lassign $point x y
    set candidates {}
    set steps [expr {int(ceil($radius))}]
    for {set dx -$steps} {$dx <= $steps} {incr dx} {
        for {set dy -$steps} {$dy <= $steps} {incr dy} {
            set distance [expr {hypot($dx, $dy)}]
            if {$distance <= $radius} {
                lappend candidates [list $distance [expr {$x + $dx}] [expr {$y + $dy}]]
            }
        }
    }
    foreach candidate [lsort -real -index 0 $candidates] {
        set moved [lrange $candidate 1 2]
        if {[free_point $moved $margin]} {
            return $moved
        }
    }
    return {}
}

# -----------------------------------------------------------------------------
# Insertion
# -----------------------------------------------------------------------------
# One group: its cells at one point, which legalization spreads. Every input
# is tied low through tie cells of the group's own, at most tie_loads pins a
# tie cell. Outputs stay open. Flops take the clock net given, so that the
# tree builder counts them as sinks.
proc insert_spare_group {name mix point clock_net tie_loads} {
    set block [ord::get_db_block]
    lassign $point x y
    set location [list [dbu $x] [dbu $y]]
    set cells {}
    set inputs {}
    foreach {type count} $mix {
        set master [[ord::get_db] findMaster $type$::spare_suffix]
        if {$master eq "NULL"} {
            error "spares: no cell $type$::spare_suffix"
        }
        set short [string tolower $type]
        for {set index 0} {$index < $count} {incr index} {
            set inst [odb::dbInst_create $block $master $::spare_prefix${name}_${short}_$index]
            if {$inst eq "NULL"} {
                error "spares: cell $::spare_prefix${name}_${short}_$index not created"
            }
            $inst setLocation {*}$location
            $inst setPlacementStatus PLACED
            lappend cells $inst
            foreach iterm [$inst getITerms] {
                set mterm [$iterm getMTerm]
                if {[$mterm getName] eq "CLK"} {
                    $iterm connect $clock_net
                } elseif {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
                    lappend inputs $iterm
                }
            }
        }
    }

    set tie_master [[ord::get_db] findMaster $::spare_tie]
    set ties [expr {([llength $inputs] + $tie_loads - 1) / $tie_loads}]
    for {set tie 0} {$tie < $ties} {incr tie} {
        set inst [odb::dbInst_create $block $tie_master $::spare_prefix${name}_[string tolower [regsub {_ASAP7.*$} $::spare_tie {}]]_$tie]
        $inst setLocation {*}$location
        $inst setPlacementStatus PLACED
        lappend cells $inst
        set net [odb::dbNet_create $block $::spare_prefix${name}_low_$tie]
        [$inst findITerm $::spare_tie_pin] connect $net
        foreach iterm [lrange $inputs [expr {$tie * $tie_loads}] [expr {($tie + 1) * $tie_loads - 1}]] {
            $iterm connect $net
        }
    }
    return $cells
}

# Every group of the level: the general mix on a grid over the core, and the
# groups of the listed regions spread over their registers. Each region is
# {name mix count pattern clock}. A point on a macro moves to the nearest
# free row within half the pitch, or within the region radius, or is
# dropped. The cells keep out of every repair, resizing and trim by
# dont_touch, flops aside, since a flop held so stops the tree builder.
proc insert_spare_cells {mixes general_pitch regions region_radius margin tie_loads default_clock} {
    set groups {}
    foreach point [grid_points [core_box] $general_pitch] {
        lappend groups [list g[llength $groups] general $point $default_clock [expr {$general_pitch / 2.0}]]
    }
    foreach region $regions {
        lassign $region region_name mix count pattern clock
        set index 0
        foreach point [spread_points [register_box $pattern] $count] {
            lappend groups [list $region_name$index $mix $point $clock $region_radius]
            incr index
        }
    }

    set block [ord::get_db_block]
    set placed 0
    set skipped 0
    set record {}
    foreach group $groups {
        lassign $group name mix point clock radius
        set point [nearest_free_point $point $margin $radius]
        if {$point eq ""} {
            incr skipped
            continue
        }
        set clock_net [[$block findBTerm $clock] getNet]
        set cells [insert_spare_group $name [dict get $mixes $mix] $point $clock_net $tie_loads]
        foreach inst $cells {
            if {![[$inst getMaster] isSequential]} {
                $inst setDoNotTouch 1
            }
        }
        lappend record [format "%-8s %-8s %8.2f %8.2f %3d" $name $mix {*}$point [llength $cells]]
        incr placed
    }
    foreach net [$block getNets] {
        if {[string match $::spare_prefix*_low_* [$net getName]]} {
            $net setDoNotTouch 1
        }
    }
    puts "spares: $placed groups placed, $skipped grid points on macros"
    return $record
}

# Spare cells of the block, by master
proc spare_cell_counts {} {
    set counts {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match $::spare_prefix* [$inst getName]]} {
            dict incr counts [[$inst getMaster] getName]
        }
    }
    return $counts
}

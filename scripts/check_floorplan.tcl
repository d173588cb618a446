# =============================================================================
# check_floorplan.tcl : placed design against floorplan and scan targets
# =============================================================================
# openroad -exit scripts/check_floorplan.tcl, with LEVEL, PLACED_DEF,
# PLATFORM_DIR, FLOW_DIR and BLOCK_LEFS set. Prints one line per check and
# exits 1 if any fails.

# -----------------------------------------------------------------------------
# Targets
# -----------------------------------------------------------------------------
# Utilization in percent of the core (cells, taps and macros), the highest
# signal and supply layers, the scan ports, and the edge of every port
# (first matching pattern). A clock chain holds that clock's flops alone.
set targets {
    lane_pair {
        utilization 54 top_layer M6 supply_layer M6 chains {0 1 2 3} clock_chains {}
        edges {bus_in* N bus_out* S evt_* E * W} stacked_bus 1 blocks {} bus_ends {}
    }
    statistics {
        utilization 52 top_layer M6 supply_layer M6 chains {0 1 2 3} clock_chains {}
        edges {* W} stacked_bus 0 blocks {} bus_ends {}
    }
    impairment_engine {
        utilization {} top_layer M7 supply_layer M9 chains {20 21 22 23} clock_chains {23 axi_clk}
        edges {bus_in* N bus_out* S * W} stacked_bus 0 blocks {lane_pair R0 statistics R0}
        bus_ends {bus_in u_lane_pair_0 bus_out u_lane_pair_3}
    }
}
set utilization_margin {-1.0 4.0}
set macro_keep_out     1.0
set channel_limit      12.0
set synchroniser_module sync_2ff

set level $::env(LEVEL)
set target [dict get $targets $level]
set failures 0

proc report {name passed detail} {
    global failures
    puts [format "check %-14s %s  %s" $name [expr {$passed ? "PASS" : "FAIL"}] $detail]
    if {!$passed} {
        incr failures
    }
}

# -----------------------------------------------------------------------------
# Design
# -----------------------------------------------------------------------------
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach memory {fakeram7_256x34 fakeram7_128x64 fakeram_256x128} {
    read_lef $platform/lef/$memory.lef
}
foreach lef $::env(BLOCK_LEFS) {
    read_lef $lef
}
read_def $::env(PLACED_DEF)

set block [ord::get_db_block]
set micron [[ord::get_db_tech] getDbUnitsPerMicron]
proc um {value} {
    global micron
    return [expr {double($value) / $micron}]
}

# Flow settings of the level, in an interpreter of their own
set settings [interp create]
$settings eval [list source [file join $::env(FLOW_DIR) $::env(LEVEL) settings.tcl]]
proc setting {name} {
    global settings
    return [$settings eval [list set $name]]
}

# -----------------------------------------------------------------------------
# Utilization
# -----------------------------------------------------------------------------
set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set used 0.0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER"} {
        continue
    }
    set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        lappend macros $inst
    }
}
set utilization [expr {100.0 * $used / $core_area}]
set goal [dict get $target utilization]
if {$goal ne "" && [catch {setting utilization}]} {
    # An outline fixed at RTL freeze is the setting, and the utilization
    # follows from it
    lassign $utilization_margin below above
    set outline [$block getDieArea]
    set width [um [$outline dx]]
    set height [um [$outline dy]]
    set frozen [expr {abs($width - [setting die_width]) < 0.001 && abs($height - [setting die_height]) < 0.001}]
    report utilization [expr {$frozen && $utilization >= $goal + $below && $utilization <= $goal + $above}] \
        [format "placed %.1f%%, target %.1f%%, die %.3f x %.3f um (frozen %.3f x %.3f)" $utilization $goal \
             $width $height [setting die_width] [setting die_height]]
} elseif {$goal ne ""} {
    lassign $utilization_margin below above
    set setting [expr {100.0 * [setting utilization]}]
    report utilization [expr {abs($setting - $goal) < 0.01 && $utilization >= $goal + $below && $utilization <= $goal + $above}] \
        [format "placed %.1f%%, setting %.1f%%, target %.1f%%" $utilization $setting $goal]
} else {
    report utilization 1 [format "placed %.1f%% (no target at this level)" $utilization]
}

# -----------------------------------------------------------------------------
# Keep-outs
# -----------------------------------------------------------------------------
# No standard cell within the keep-out of a macro, and a partial blockage in
# front of every memory's pin edge
set intruders 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
        continue
    }
    set box [$inst getBBox]
    foreach macro $macros {
        set keep [$macro getBBox]
        set margin [expr {round($macro_keep_out * $micron)}]
        if {[$box xMax] > [$keep xMin] - $margin && [$box xMin] < [$keep xMax] + $margin &&
            [$box yMax] > [$keep yMin] - $margin && [$box yMin] < [$keep yMax] + $margin} {
            incr intruders
            break
        }
    }
}
set memories [lmap inst $macros {expr {[string match fakeram* [[$inst getMaster] getName]] ? $inst : [continue]}}]
set partial 0
foreach blockage [$block getBlockages] {
    if {[$blockage getMaxDensity] > 0} {
        incr partial
    }
}
report keep-outs [expr {$intruders == 0 && $partial >= [llength $memories]}] \
    "$intruders cells within ${macro_keep_out} um of a macro, $partial half-empty bands for [llength $memories] memories"

# -----------------------------------------------------------------------------
# Macro orientation
# -----------------------------------------------------------------------------
# Memories keep their M4 pins horizontal (no rotation) and face the core
# with them. Hardened blocks stand as their target says.
set faults {}
foreach macro $macros {
    set master [[$macro getMaster] getName]
    set orient [$macro getOrient]
    if {[dict exists [dict get $target blocks] $master]} {
        if {$orient ne [dict get $target blocks $master]} {
            lappend faults "[$macro getName] $orient"
        }
        continue
    }
    if {$orient ni {R0 MY MX R180}} {
        lappend faults "[$macro getName] rotated $orient"
        continue
    }
    set box [$macro getBBox]
    set west 0
    set east 0
    foreach iterm [$macro getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
            continue
        }
        set pin [$iterm getBBox]
        if {[$pin xMin] - [$box xMin] < [$box xMax] - [$pin xMax]} {
            incr west
        } else {
            incr east
        }
    }
    set side [expr {$west > $east ? "W" : "E"}]
    set edge [expr {$side eq "W" ? [$box xMin] : [$box xMax]}]
    set depth [expr {round([setting pin_band_depth] * $micron)}]
    if {($side eq "W" && $edge - $depth < [$core xMin]) || ($side eq "E" && $edge + $depth > [$core xMax])} {
        lappend faults "[$macro getName] pins face the core edge"
    }
    foreach other $macros {
        if {$other eq $macro} {
            continue
        }
        set facing [$other getBBox]
        set gap [expr {$side eq "W" ? [$box xMin] - [$facing xMax] : [$facing xMin] - [$box xMax]}]
        if {$gap >= 0 && $gap < $depth &&
            [$facing yMax] > [$box yMin] && [$facing yMin] < [$box yMax]} {
            lappend faults "[$macro getName] pins face [$other getName]"
        }
    }
}
report orientation [expr {[llength $faults] == 0}] \
    [expr {[llength $faults] ? [join $faults {; }] : "[llength $macros] macros"}]

# -----------------------------------------------------------------------------
# Pin sides
# -----------------------------------------------------------------------------
set die [$block getDieArea]
proc pin_side {bterm} {
    global die
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    set distances [list W [expr {[$box xMin] - [$die xMin]}] E [expr {[$die xMax] - [$box xMax]}] \
                        S [expr {[$box yMin] - [$die yMin]}] N [expr {[$die yMax] - [$box yMax]}]]
    return [lindex [lsort -integer -stride 2 -index 1 $distances] 0]
}
set misplaced {}
set unplaced 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    if {[llength [$bterm getBPins]] == 0} {
        incr unplaced
        continue
    }
    foreach {pattern edge} [dict get $target edges] {
        if {[string match $pattern [$bterm getName]]} {
            break
        }
    }
    if {[pin_side $bterm] ne $edge} {
        lappend misplaced "[$bterm getName] [pin_side $bterm]"
    }
}
set detail "[llength $misplaced] pins off their edge, $unplaced unplaced"
if {[dict get $target stacked_bus]} {
    set offset 0
    foreach bterm [$block getBTerms] {
        if {[regexp {^bus_in\[(\d+)\]$} [$bterm getName] -> bit]} {
            set below [$block findBTerm "bus_out\[$bit\]"]
            set in_box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
            set out_box [lindex [[lindex [$below getBPins] 0] getBoxes] 0]
            if {[$in_box xMin] != [$out_box xMin]} {
                incr offset
                lappend misplaced "bus_out\[$bit\] apart from bus_in\[$bit\]"
            }
        }
    }
    append detail ", $offset bus bits with bus_in and bus_out apart"
}
# At the top, each bus pin lies straight above or below the same bit of the
# end lane pair
set apart 0
foreach {port owner} [dict get $target bus_ends] {
    set inst [$block findInst $owner]
    foreach bterm [$block getBTerms] {
        if {![regexp "^$port\\\[(\\d+)\\\]$" [$bterm getName] -> bit]} {
            continue
        }
        set outer [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
        set inner [[$inst findITerm "$port\[$bit\]"] getBBox]
        if {[$outer xMin] + [$outer xMax] != [$inner xMin] + [$inner xMax]} {
            incr apart
            lappend misplaced "$port\[$bit\] apart from $owner"
        }
    }
}
if {[llength [dict get $target bus_ends]] > 0} {
    append detail ", $apart bus bits apart from the end lane pairs"
}
report pin-sides [expr {[llength $misplaced] == 0 && $unplaced == 0}] \
    [expr {[llength $misplaced] ? "$detail, such as [lindex $misplaced 0]" : $detail}]

# -----------------------------------------------------------------------------
# Channels
# -----------------------------------------------------------------------------
# Between hardened blocks that face each other, the plain channel is at most
# the specification's 12 um
set blocks [lmap inst $macros {expr {[dict exists [dict get $target blocks] [[$inst getMaster] getName]] ? $inst : [continue]}}]
if {[llength $blocks] > 0} {
    set widest 0.0
    foreach a $blocks {
        set nearest {}
        set box [$a getBBox]
        foreach b $blocks {
            if {$a eq $b} {
                continue
            }
            set other [$b getBBox]
            set dx [expr {max([$other xMin] - [$box xMax], [$box xMin] - [$other xMax])}]
            set dy [expr {max([$other yMin] - [$box yMax], [$box yMin] - [$other yMax])}]
            if {$dx < 0 || $dy < 0} {
                lappend nearest [um [expr {max($dx, $dy)}]]
            }
        }
        if {[llength $nearest] > 0} {
            set widest [expr {max($widest, [tcl::mathfunc::min {*}$nearest])}]
        }
    }
    report channels [expr {$widest <= $channel_limit}] [format "widest channel %.2f um, limit %.1f um" $widest $channel_limit]
}

# -----------------------------------------------------------------------------
# Scan chains
# -----------------------------------------------------------------------------
# Each chain is traced from its scan_in port through SI and QN to its
# scan_out port, through buffers and inverters only
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc through_buffers {net} {
    while {1} {
        set driver [driver_of $net]
        if {$driver eq ""} {
            return $net
        }
        set master [[[$driver getInst] getMaster] getName]
        if {![regexp {^(BUF|INV|HB)} $master]} {
            return $net
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
}

proc source_port {net} {
    set net [through_buffers $net]
    set bterms [$net getBTerms]
    return [expr {[llength $bterms] ? [[lindex $bterms 0] getName] : ""}]
}

proc clock_root {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 8} {incr depth} {
        set net [through_buffers $net]
        set bterms [$net getBTerms]
        if {[llength $bterms]} {
            return [[lindex $bterms 0] getName]
        }
        set driver [driver_of $net]
        if {$driver eq "" || ![string match ICG* [[[$driver getInst] getMaster] getName]]} {
            return ""
        }
        set net [[[$driver getInst] findITerm CLK] getNet]
    }
    return ""
}

# Next chain element on a net, the one SI pin or the scan_out port, through
# buffers
proc chain_loads {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            set pin [[$iterm getMTerm] getName]
            if {[string match SDFH* $master] && $pin eq "SI"} {
                lappend found [list flop $inst]
            } elseif {[regexp {^(BUF|INV|HB)} $master]} {
                foreach next [chain_loads [[$inst findITerm Y] getNet]] {
                    lappend found $next
                }
            }
        }
    }
    foreach bterm [$net getBTerms] {
        if {[string match scan_out* [$bterm getName]]} {
            lappend found [list port [$bterm getName]]
        }
    }
    return $found
}

# Spare flops stay out of the chains, tied and unread
set scan_flops {}
set plain_flops {}
set gates {}
set spare_flops 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match spare_* [$inst getName]]} {
        if {[[$inst getMaster] isSequential]} {
            incr spare_flops
        }
    } elseif {[string match SDFH* $master]} {
        dict set scan_flops $inst ""
    } elseif {[regexp {^(DFF|DHL|DLL)} $master]} {
        lappend plain_flops $inst
    } elseif {[string match ICG* $master]} {
        lappend gates $inst
    }
}

# Synchroniser instances of the RTL, by module
set synchronisers {}
foreach file [glob -nocomplain rtl/*.sv] {
    set handle [open $file]
    set text [read $handle]
    close $handle
    foreach {match instance} [regexp -all -inline "\\m$synchroniser_module\\s+(?:#\\s*\\(\[^;\]*?\\)\\s*)?(\\w+)\\s*\\(" $text] {
        lappend synchronisers $instance
    }
}

set faults {}
set lengths {}
foreach index [dict get $target chains] {
    set net [[$block findBTerm "scan_in\[$index\]"] getNet]
    set length 0
    set ended 0
    set last ""
    while {$length <= [dict size $scan_flops]} {
        set loads [chain_loads $net]
        if {[llength $loads] != 1} {
            lappend faults "chain $index breaks after $length flops ([llength $loads] next elements)"
            break
        }
        lassign [lindex $loads 0] kind element
        if {$kind eq "port"} {
            set ended [expr {$element eq "scan_out\[$index\]"}]
            if {!$ended} {
                lappend faults "chain $index ends at $element"
            }
            break
        }
        if {[dict get $scan_flops $element] ne ""} {
            lappend faults "chain $index meets a flop of chain [dict get $scan_flops $element]"
            break
        }
        dict set scan_flops $element $index
        incr length
        set last $element
        set net [[$element findITerm QN] getNet]
    }
    lappend lengths $length
    if {[dict exists $target clock_chains] && [dict exists [dict get $target clock_chains] $index]} {
        set clock [dict get $target clock_chains $index]
        dict for {inst chain} $scan_flops {
            if {$chain eq $index && [clock_root $inst] ne $clock} {
                lappend faults "chain $index holds [$inst getName] of clock [clock_root $inst]"
                break
            }
            if {$chain ne $index && [clock_root $inst] eq $clock} {
                lappend faults "[$inst getName] of $clock lies outside chain $index"
                break
            }
        }
    }
}
set unchained [llength [lmap {inst chain} $scan_flops {expr {$chain eq "" ? $inst : [continue]}}]]
if {$unchained > 0} {
    lappend faults "$unchained scan flops in no chain"
}
foreach inst $plain_flops {
    if {[lsearch -exact $synchronisers [lindex [split [$inst getName] .] end-1]] < 0} {
        lappend faults "plain flop [$inst getName] outside a synchroniser"
    }
}
set enables 0
foreach inst [concat [dict keys $scan_flops] $gates] {
    if {[source_port [[$inst findITerm SE] getNet]] ne "scan_en"} {
        incr enables
    }
}
if {$enables > 0} {
    lappend faults "$enables scan or test enables not driven from scan_en"
}
set detail "lengths $lengths, [llength $gates] clock gates, [llength $plain_flops] synchroniser flops, $spare_flops spare flops"
if {[llength $faults] > 0} {
    set detail "[join [lrange $faults 0 3] {; }]; $detail"
}
report chains [expr {[llength $faults] == 0}] $detail

# -----------------------------------------------------------------------------
# Routing layers
# -----------------------------------------------------------------------------
# The flow's signal layers and the pins stay at or under the level's top
# layer, and supply pins lie on its supply layer
set tech [ord::get_db_tech]
set top_level [[$tech findLayer [dict get $target top_layer]] getRoutingLevel]
lassign [split [setting signal_layers] -] lowest highest
set faults {}
if {[[$tech findLayer $highest] getRoutingLevel] > $top_level} {
    lappend faults "signal layers [setting signal_layers]"
}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [$box getTechLayer]
            if {[$bterm getSigType] in {POWER GROUND}} {
                if {[$layer getName] ne [dict get $target supply_layer]} {
                    lappend faults "[$bterm getName] pin on [$layer getName]"
                }
            } elseif {[$layer getRoutingLevel] > $top_level} {
                lappend faults "[$bterm getName] on [$layer getName]"
            }
        }
    }
}
set supply_pins 0
foreach net {VDD VSS} {
    set supply [$block findNet $net]
    if {$supply ne "NULL"} {
        incr supply_pins [llength [$supply getBTerms]]
    }
}
if {$supply_pins < 2} {
    lappend faults "supply pins missing"
}
report layers [expr {[llength $faults] == 0}] \
    [expr {[llength $faults] ? [join [lrange [lsort -unique $faults] 0 3] {; }] : "signals [setting signal_layers], supply pins on [dict get $target supply_layer]"}]

if {$failures > 0} {
    puts "check floorplan     FAIL  $failures checks failed"
    exit 1
}
puts "check floorplan     PASS"

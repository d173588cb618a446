# =============================================================================
# eco_map.tcl : gatesyn mapping of an ECO patch onto spare cells
# =============================================================================
# gatesyn tools/eco_map.tcl PATCH.v MODULE OUT_DIR, with the spare cell types
# in ECO_SPARE_CELLS as tools/eco.mk sets them.
lassign $argv patch module out
set platform $::env(FLOW_HOME)/platforms/asap7
file mkdir $out

# -----------------------------------------------------------------------------
# Libraries: slow corner, RVT, as the spare cells are
# -----------------------------------------------------------------------------
set cell_libs {}
foreach group {INVBUF SIMPLE AO OA} {
    lappend cell_libs {*}[lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_RVT_SS_nldm_2*.lib*]]
}
read_liberty {*}$cell_libs

# -----------------------------------------------------------------------------
# Cells: the spare types alone
# -----------------------------------------------------------------------------
set spare_cells $::env(ECO_SPARE_CELLS)
set_dont_use *
unset_dont_use $spare_cells

# -----------------------------------------------------------------------------
# Patch
# -----------------------------------------------------------------------------
read_rtl -top $module $patch

# No clock reaches the patch, so it is built for area alone. That takes the
# four-input NAND and NOR for wide reductions, which saves spare cells.
synthesize -effort high -goal area

# -----------------------------------------------------------------------------
# Results
# -----------------------------------------------------------------------------
write_netlist $out/$module.v
report_cell_usage > $out/cells.txt
report_results > $out/results.txt

# Count by type, checked against the spare types
set counts [dict create]
foreach cell [get_cells *] {
    dict incr counts [get_property $cell ref_name]
}
set report [open $out/spare_counts.txt w]
set total 0
foreach type [lsort [dict keys $counts]] {
    puts $report [format "%-24s %5d" $type [dict get $counts $type]]
    incr total [dict get $counts $type]
}
puts $report [format "%-24s %5d" total $total]
close $report
foreach type [dict keys $counts] {
    if {$type ni $spare_cells} {
        error "the patch uses $type, which is not a spare type"
    }
}

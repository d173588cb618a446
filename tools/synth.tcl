# =============================================================================
# synth.tcl : gatesyn synthesis of one level
# =============================================================================
# gatesyn tools/synth.tcl TOP OUT_DIR, with the inputs in the environment
# (SYNTH_FILES, SYNTH_BLACKBOXES, SYNTH_SDC, SYNTH_VT, SYNTH_THREADS) as
# tools/tools.mk sets them.
lassign $argv top out
set platform $::env(FLOW_HOME)/platforms/asap7
file mkdir $out

# -----------------------------------------------------------------------------
# Libraries: slow corner, standard cells first for the units
# -----------------------------------------------------------------------------
set_thread_count $::env(SYNTH_THREADS)

set cell_libs {}
foreach vt $::env(SYNTH_VT) {
    foreach group {INVBUF SIMPLE AO OA SEQ} {
        lappend cell_libs {*}[lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_2*.lib*]]
    }
}
read_liberty {*}$cell_libs

foreach macro {fakeram7_256x34 fakeram7_128x64 fakeram_256x128} {
    read_liberty $platform/lib/NLDM/$macro.lib
}

set vt_lefs [dict create RVT R LVT L SLVT SL]
read_lef -tech $platform/lef/asap7_tech_1x_201209.lef
foreach vt $::env(SYNTH_VT) {
    read_lef $platform/lef/asap7sc7p5t_28_[dict get $vt_lefs $vt]_1x_220121a.lef
}
read_lef $platform/lef/fakeram7_256x34.lef $platform/lef/fakeram7_128x64.lef $platform/lef/fakeram_256x128.lef

# -----------------------------------------------------------------------------
# Cells: scan-ready flops and one clock gate
# -----------------------------------------------------------------------------
# Every flop must have a scan twin (DFFHQNx1-3 and SDFHx1-3), because the
# layout swaps them after the floorplan. The scan flops themselves, flops with
# Q or a reset, latches and all clock gates but ICGx1 are barred. The small
# cells that the platform bars are barred here too.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx* DFFLQ* DFFASR* DHL* DLL* ICG*}
unset_dont_use ICGx1_ASAP7_75t_R

# -----------------------------------------------------------------------------
# Registers: names and polarity as in the RTL
# -----------------------------------------------------------------------------
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
set_clock_gating -cells ICGx1_ASAP7_75t_R -min_bits 4 -max_bits 16

# -----------------------------------------------------------------------------
# Design and constraints
# -----------------------------------------------------------------------------
set boxes {}
foreach box $::env(SYNTH_BLACKBOXES) {
    lappend boxes -blackbox $box
}
read_rtl -top $top {*}$boxes {*}$::env(SYNTH_FILES)
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# A further 5% on paths between registers leaves room for what placement
# and repair lose, since the build otherwise trades all slack for area.
set_layout_estimate -figures {derate 0.05}

synthesize -effort high -content_names -stages $out/stages

# -----------------------------------------------------------------------------
# Results
# -----------------------------------------------------------------------------
write_netlist $out/$top.v
write_hints $out/hints
write_register_record $out/registers.tsv
report_results > $out/results.txt
report_cell_usage > $out/cells.txt
report_checks -path_count 20 > $out/paths.txt

# Threshold mix: the share of SLVT cells is held to 28% of all cells
set counts [dict create R 0 L 0 SL 0 other 0]
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    if {[regexp {_ASAP7_75t_(R|L|SL)$} $master -> flavour]} {
        dict incr counts $flavour
    } else {
        dict incr counts other
    }
}
set cells 0
dict for {flavour count} $counts {
    incr cells $count
}
set slvt_share [expr {100.0 * [dict get $counts SL] / max(1, $cells)}]
set report [open $out/threshold.txt w]
puts $report [format "cells %d RVT %d LVT %d SLVT %d other %d slvt_percent %.1f" $cells \
    [dict get $counts R] [dict get $counts L] [dict get $counts SL] [dict get $counts other] $slvt_share]
close $report
if {$slvt_share > 28.0} {
    error [format "SLVT share %.1f%% is over the 28%% limit" $slvt_share]
}

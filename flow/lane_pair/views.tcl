# =============================================================================
# views.tcl : lane pair hand-off views of one corner
# =============================================================================
source $::env(FLOW_DIR)/common/design.tcl
source $::env(FLOW_DIR)/common/clock.tcl

set corner    $::env(VIEW_CORNER)
set views_dir $::env(VIEWS_DIR)

open_stage 9_final $corner
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

# -----------------------------------------------------------------------------
# Parasitics and timing view
# -----------------------------------------------------------------------------
extract_layout $views_dir/${::level}_$corner.spef $corner
write_timing_model -library_name ${::level}_$corner $views_dir/${::level}_$corner.lib

# Insertion delay with the driving cell on clk
unset ::env(SDC_FOR_VIEWS)
read_constraints
set_propagated_clock [all_clocks]
state_register_latency $views_dir/${::level}_$corner.lib $views_dir/${::level}_$corner.latency

# -----------------------------------------------------------------------------
# Abstract, netlist and constraints
# -----------------------------------------------------------------------------
# The hand-off SDC is the functional mode as the routed tree sets it, with
# the driving cell that the timing views leave out
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views_dir/$::level.lef
    set physical_only {}
    foreach library [[ord::get_db] getLibs] {
        foreach master [$library getMasters] {
            if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
                lappend physical_only [$master getName]
            }
        }
    }
    write_verilog -remove_cells $physical_only $views_dir/$::level.v
    write_sdc $views_dir/$::level.sdc
}

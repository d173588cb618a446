# =============================================================================
# state_loop.tcl : flow-state loop slack of a lane pair
# =============================================================================
source $::env(FLOW_DIR)/common/design.tcl

open_stage $::env(LOOP_STAGE) slow
read_constraints

# A routed stage is timed on its extraction with the clock tree's delays
if {[info exists ::env(LOOP_SPEF)] && $::env(LOOP_SPEF) ne ""} {
    read_spef $::env(LOOP_SPEF)
    set_propagated_clock [all_clocks]
} else {
    set_wire_estimates
    estimate_parasitics -placement
}

# -----------------------------------------------------------------------------
# Write and read paths of each port
# -----------------------------------------------------------------------------
# The timer reports in ps. The write paths end at the memories' data, enable and address pins, from
# the read register through the update; the read paths start at the
# memories' clock pins and end at the read register.
foreach port {0 1} {
    set memories {}
    foreach inst [macro_instances] {
        if {[[$inst getMaster] getName] eq "fakeram7_256x34" && [regexp "^g_port\\W+$port\\W" [$inst getName]]} {
            lappend memories [sta::find_instance [$inst getName]]
        }
    }
    if {[llength $memories] == 0} {
        error "state loop: no flow-state memory of port $port"
    }
    set inputs {}
    set clocks {}
    foreach memory $memories {
        foreach pin [get_pins -of_objects $memory] {
            set name [get_property $pin lib_pin_name]
            if {[regexp {^(wd_in|we_in|ce_in|addr_in)} $name]} {
                lappend inputs $pin
            } elseif {$name eq "clk"} {
                lappend clocks $pin
            }
        }
    }
    set write [lindex [find_timing_paths -path_delay max -to $inputs] 0]
    set read  [lindex [find_timing_paths -path_delay max -from $clocks] 0]
    foreach kind {write read} path [list $write $read] {
        if {$path eq ""} {
            error "state loop: no $kind path of port $port"
        }
        set slack [get_property $path slack]
        puts [format "state loop: port %d %-5s slack_ps %6.1f from %s to %s" $port $kind $slack \
            [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }
    report_checks -path_delay max -to $inputs -fields {slew cap fanout} -digits 1 \
        > $::env(LOOP_DIR)/port${port}_write.txt
    report_checks -path_delay max -from $clocks -fields {slew cap fanout} -digits 1 \
        > $::env(LOOP_DIR)/port${port}_read.txt
}

# =============================================================================
# top_view_check.tcl : top-level timing view or flat timing at the ports
# =============================================================================
# sta -no_init -exit scripts/top_view_check.tcl, one side (flat or view) and
# corner a session. Environment: PLATFORM_DIR, CHECK_SIDE, CHECK_CORNER,
# CHECK_OUT, VIEWS_DIR (the top's views), and for the flat side
# FLAT_TOP_NETLIST, FLAT_TOP_SPEF and FLAT_PARTITIONS (NAME=FOLDER pairs).
set platform $::env(PLATFORM_DIR)
set side     $::env(CHECK_SIDE)
set corner   $::env(CHECK_CORNER)
set out_dir  $::env(CHECK_OUT)
set views    $::env(VIEWS_DIR)
set top      impairment_engine
file mkdir $out_dir

if {$side ni {flat view}} {
    error "top view check: side is flat or view, not $side"
}

set partitions {}
set inputs [list $views/$top.v]
if {$side eq "flat"} {
    foreach pair $::env(FLAT_PARTITIONS) {
        lassign [split $pair =] name folder
        dict set partitions $name [dict create netlist $folder/$name.v spef $folder/${name}_$corner.spef]
        lappend inputs $folder/$name.v $folder/${name}_$corner.spef
    }
    lappend inputs $::env(FLAT_TOP_NETLIST) $::env(FLAT_TOP_SPEF)
} else {
    lappend inputs $views/${top}_$corner.lib
}
foreach file $inputs {
    if {![file readable $file]} {
        error "top view check: no file $file"
    }
}

# -----------------------------------------------------------------------------
# Libraries
# -----------------------------------------------------------------------------
# Standard cells first, because the first library sets the time unit. The
# kit ships the SIMPLE library at FF twice, so the first file of a group is
# read.
set tag [dict get {slow SS fast FF} $corner]
foreach vt {RVT LVT SLVT} {
    foreach group {INVBUF SIMPLE AO OA SEQ} {
        read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${tag}_nldm_2*.lib*]] 0]
    }
}
set memories {fakeram7_256x34 fakeram7_128x64 fakeram_256x128}
if {$side eq "flat"} {
    foreach memory $memories {
        read_liberty $platform/lib/NLDM/$memory.lib
    }
} else {
    read_liberty $views/${top}_$corner.lib
}

# -----------------------------------------------------------------------------
# Design
# -----------------------------------------------------------------------------
# The view is timed as the one instance of a wrapper with the top's ports,
# which are taken from the hand-off netlist
if {$side eq "flat"} {
    dict for {name files} $partitions {
        read_verilog [dict get $files netlist]
    }
    read_verilog $::env(FLAT_TOP_NETLIST)
    link_design -no_black_boxes $top
    foreach name [dict keys $partitions] {
        set linked [get_cells -quiet -hierarchical -filter "ref_name == $name"]
        if {[llength $linked] == 0} {
            error "top view check: no instance of $name in $top"
        }
        foreach cell $linked {
            if {![get_property $cell is_hierarchical]} {
                error "top view check: [get_full_name $cell] is not linked to the $name netlist"
            }
        }
    }

    # Coupling is kept as extracted, as in flat timing. Grounded, the
    # reader drops a partition's coupling at its port nodes under -path,
    # which stands for neighbours that switch with the net, and
    # FLAT_COUPLING=grounded reads it so.
    set coupling [expr {[info exists ::env(FLAT_COUPLING)] ? $::env(FLAT_COUPLING) : "kept"}]
    if {$coupling ni {kept grounded}} {
        error "top view check: FLAT_COUPLING is kept or grounded, not $coupling"
    }
    set spef_options [expr {$coupling eq "kept" ? "-keep_capacitive_coupling" : ""}]
    read_spef {*}$spef_options $::env(FLAT_TOP_SPEF)
    foreach cell [get_cells * -filter "is_hierarchical == 1"] {
        set name [get_property $cell ref_name]
        if {[dict exists $partitions $name]} {
            read_spef {*}$spef_options -path [get_full_name $cell] [dict get $partitions $name spef]
        }
    }
} else {
    set file [open $views/$top.v]
    set netlist [read $file]
    close $file
    set declarations [regexp -all -inline -line {^\s*(input|output)\s+(\[\d+:\d+\]\s+)?(\w+);} $netlist]
    set ports {}
    set lines {}
    set connections {}
    foreach {line direction range name} $declarations {
        lappend ports $name
        lappend lines "  $direction $range$name;"
        lappend connections ".$name\($name\)"
    }
    if {[llength $ports] == 0} {
        error "top view check: no ports in $views/$top.v"
    }
    set wrapper $out_dir/wrapper_$corner.v
    set file [open $wrapper w]
    puts $file "module ${top}_view ([join $ports {, }]);"
    puts $file [join $lines \n]
    puts $file "  $top u_view ([join $connections {, }]);"
    puts $file "endmodule"
    close $file
    read_verilog $wrapper
    link_design -no_black_boxes ${top}_view
}

# -----------------------------------------------------------------------------
# Parasitics
# -----------------------------------------------------------------------------
# Every driver with a load must carry extracted parasitics. The listed
# drivers also hold outputs that drive nothing, which have no wire.
if {$side eq "flat"} {
    set report_file $out_dir/annotation_$corner.txt
    report_parasitic_annotation -report_unannotated > $report_file
    set file [open $report_file]
    set annotation [split [read $file] \n]
    close $file
    set counted 0
    set unannotated {}
    foreach line $annotation {
        if {[regexp {^Found\s+(\d+)\s+unannotated drivers} $line]} {
            set counted 1
        } elseif {[regexp {^\s+(\S+)$} $line -> name]} {
            # A port's net goes by the port's name, and an unread input
            # port has no wire to extract
            set pin [get_pins -quiet $name]
            if {$pin ne ""} {
                set net [get_nets -quiet -of_objects $pin]
            } elseif {[get_ports -quiet $name] ne ""} {
                set net [get_nets -quiet $name]
            } else {
                lappend unannotated $name
                continue
            }
            if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} {
                lappend unannotated $name
            }
        }
    }
    if {!$counted} {
        error "top view check: no count of unannotated drivers in $report_file"
    }
    if {[llength $unannotated] > 0} {
        error "top view check: [llength $unannotated] loaded nets carry no parasitics, such as [lindex $unannotated 0]"
    }
}

# -----------------------------------------------------------------------------
# Constraints
# -----------------------------------------------------------------------------
# Every port is timed from or to its clock's edge at the clock port, with no
# port delay and no uncertainty, so that the setup and hold times of an input
# and the clock-to-output times of an output follow from its slacks. The
# periods and case analysis are those of the func mode, in which the view is
# written.
set periods {clk 1000 axi_clk 2000}
dict for {clock period} $periods {
    create_clock -name $clock -period $period [get_ports $clock]
}
set_propagated_clock [all_clocks]
set_case_analysis 0 [get_ports scan_en]
set_load 10 [all_outputs]

# The view holds the derates already. The memories have a typical view only
# and carry the partitions' doubled derate.
if {$side eq "flat"} {
    set_timing_derate -early -cell_delay 0.95
    set_timing_derate -late  -cell_delay 1.05
    set_timing_derate -early -net_delay  0.95
    set_timing_derate -late  -net_delay  1.05
    set memory_cells [get_lib_cells [lmap memory $memories {string cat */ $memory}]]
    set_timing_derate -early -cell_delay 0.90 $memory_cells
    set_timing_derate -late  -cell_delay 1.10 $memory_cells
    set_timing_derate -early -cell_check 1.10 $memory_cells
    set_timing_derate -late  -cell_check 1.10 $memory_cells
}

# Port groups of the top's constraints, where chain 23 of the scan ports is
# on axi_clk
set port_groups {
    desc_in       input  clk     {desc_valid* desc_flow* desc_length* desc_arrival* desc_handle*
                                  desc_loss_profile* desc_delay_profile* desc_reorder*}
    verdict_ready input  clk     {verdict_ready*}
    axi_in        input  axi_clk {axi_awaddr* axi_awvalid axi_wdata* axi_wstrb* axi_wvalid axi_bready
                                  axi_araddr* axi_arvalid axi_rready}
    bus_in        input  clk     {bus_in*}
    scan_in       input  clk     {scan_in*}
    desc_ready    output clk     {desc_ready*}
    verdict_out   output clk     {verdict_valid* verdict_handle* verdict_drop* verdict_release*}
    axi_out       output axi_clk {axi_awready axi_wready axi_bresp* axi_bvalid axi_arready axi_rdata*
                                  axi_rresp* axi_rvalid}
    bus_out       output clk     {bus_out*}
    scan_out      output clk     {scan_out*}
}
set axi_scan_ports {scan_in[23] scan_out[23]}

# A port that reaches no register, or that no register reaches, is
# untimed. The timer gives an unconnected port a slack of 0 rather than
# none.
set port_clocks {}
set untimed {}
foreach {group direction clock patterns} $port_groups {
    foreach port [get_ports $patterns] {
        set name [get_full_name $port]
        set port_clock [expr {$name in $axi_scan_ports ? "axi_clk" : $clock}]
        dict set port_clocks $name $port_clock
        if {$direction eq "input"} {
            set reached [get_fanout -from $port -flat -endpoints_only -trace_arcs timing]
        } else {
            set reached [get_fanin -to $port -flat -startpoints_only -trace_arcs timing]
        }
        if {[llength [lsearch -all -inline -not -exact [lmap pin $reached {get_full_name $pin}] $name]] == 0} {
            dict set untimed $name 1
        }
        if {$direction eq "input"} {
            set_input_delay 0 -clock $port_clock $port
        } else {
            set_output_delay 0 -clock $port_clock $port
        }
    }
}

# -----------------------------------------------------------------------------
# Measures
# -----------------------------------------------------------------------------
# Each port once with ideal drivers, as the view is written, and once with
# the hand-off constraints' driving cell on every input, clocks included
set lines {}
foreach condition {ideal driven} {
    if {$condition eq "driven"} {
        set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
    }
    foreach {group direction clock patterns} $port_groups {
        foreach port [get_ports $patterns] {
            set name [get_full_name $port]
            set period [dict get $periods [dict get $port_clocks $name]]
            set late [get_property $port slack_max]
            set early [get_property $port slack_min]
            # With no port delay, setup and late times are the period less
            # the late slack, a hold time is the early slack negated
            set values {}
            set measures [expr {$direction eq "input" ? {setup hold} : {late early}}]
            foreach measure $measures slack [list $late $early] {
                if {[dict exists $untimed $name] || ![string is double -strict $slack] || abs($slack) > 1e6} {
                    lappend values $measure untimed
                    continue
                }
                switch $measure {
                    setup - late { set time [expr {$period - $slack}] }
                    hold         { set time [expr {-$slack}] }
                    early        { set time $slack }
                }
                lappend values $measure [format %.2f $time]
            }
            lappend lines [concat $condition $group $name $values]
        }
    }
}

set file [open $out_dir/${side}_$corner.txt w]
puts $file [join $lines \n]
close $file
puts "top view check $side $corner: [llength $lines] port measures"

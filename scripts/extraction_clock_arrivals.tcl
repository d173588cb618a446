# =============================================================================
# extraction_clock_arrivals.tcl : clock sink arrivals under one extraction
# =============================================================================
set out_dir $::env(ARRIVAL_OUT)
file mkdir $out_dir

proc read_rows {file} {
    if {![file readable $file] || [file size $file] == 0} {
        error "clock arrivals: no rows in $file"
    }
    set channel [open $file]
    set rows {}
    foreach line [split [string trim [read $channel]] \n] {
        if {[llength $line] != 5} {
            close $channel
            error "clock arrivals: unparsed row in $file: $line"
        }
        lassign $line net pin clock early late
        dict set rows "$pin $clock" [list $net $early $late]
    }
    close $channel
    return $rows
}

# -----------------------------------------------------------------------------
# Difference of two sessions
# -----------------------------------------------------------------------------
# ARRIVAL_FIRST and ARRIVAL_SECOND name the rows of two sessions at one
# corner. The table gives, for every clock net, the late arrival difference
# (second minus first) at its sinks, the largest in size and the mean.
if {[info exists ::env(ARRIVAL_FIRST)]} {
    set first  [read_rows $::env(ARRIVAL_FIRST)]
    set second [read_rows $::env(ARRIVAL_SECOND)]
    set label  $::env(ARRIVAL_LABEL)

    set missing 0
    foreach key [dict keys $first] {
        if {![dict exists $second $key]} {
            incr missing
        }
    }
    if {$missing > 0 || [dict size $first] != [dict size $second]} {
        error "clock arrivals $label: sinks differ, [dict size $first] against [dict size $second]"
    }

    set nets {}
    dict for {key values} $first {
        lassign $values net early late
        set other [lindex [dict get $second $key] 2]
        set difference [expr {$other - $late}]
        if {![dict exists $nets $net]} {
            dict set nets $net [dict create count 0 sum 0.0 worst 0.0 pin "" before 0.0 after 0.0]
        }
        dict with nets $net {
            incr count
            set sum [expr {$sum + $difference}]
            if {$pin eq "" || abs($difference) > abs($worst)} {
                set worst $difference
                set pin [lindex $key 0]
                set before $late
                set after $other
            }
        }
    }

    set lines [list [format "%-36s %5s %9s %9s %9s %9s  %s" net sinks first_ps second_ps worst_ps mean_ps pin]]
    set worst_net ""
    set worst_value 0.0
    foreach net [lsort [dict keys $nets]] {
        dict with nets $net {
            lappend lines [format "%-36s %5d %9.2f %9.2f %+9.2f %+9.2f  %s" $net $count $before $after \
                $worst [expr {$sum / $count}] $pin]
            if {$worst_net eq "" || abs($worst) > abs($worst_value)} {
                set worst_net $net
                set worst_value $worst
                set worst_pin $pin
            }
        }
    }
    set channel [open $out_dir/$label.txt w]
    puts $channel [join $lines \n]
    close $channel
    puts [format "clock arrivals %s: %d clock nets, %d sinks, worst %+.2f ps on %s at %s" \
        $label [dict size $nets] [dict size $first] $worst_value $worst_net $worst_pin]

    # The top's crossing margin rests on this difference
    if {[info exists ::env(ARRIVAL_LIMIT_PS)] && abs($worst_value) > $::env(ARRIVAL_LIMIT_PS)} {
        puts [format "clock arrivals %s: FAIL, worst %.2f ps, over the limit of %s ps" $label [expr {abs($worst_value)}] \
            $::env(ARRIVAL_LIMIT_PS)]
        exit 1
    }
    exit 0
}

# -----------------------------------------------------------------------------
# Inputs
# -----------------------------------------------------------------------------
set platform $::env(PLATFORM_DIR)
set corner   $::env(ARRIVAL_CORNER)
set database $::env(ARRIVAL_DATABASE)
set spef     $::env(ARRIVAL_SPEF)
set name     $::env(ARRIVAL_NAME)
set sdc      constraints/impairment_engine.sdc
if {$corner ni {slow fast}} {
    error "clock arrivals $name: corner is slow or fast"
}

set views {}
foreach pair $::env(ARRIVAL_VIEWS) {
    lassign [split $pair =] block folder
    dict set views $block $folder/${block}_$corner.lib
}
foreach file [list $database $spef $sdc {*}[dict values $views]] {
    if {![file readable $file] || [file size $file] == 0} {
        error "clock arrivals $name: no file $file"
    }
}

# -----------------------------------------------------------------------------
# Libraries and database
# -----------------------------------------------------------------------------
set tag [dict get {slow SS fast FF} $corner]
foreach vt {RVT LVT SLVT} {
    foreach group {INVBUF SIMPLE AO OA SEQ} {
        read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${tag}_nldm_2*.lib*]] 0]
    }
}
foreach memory {fakeram7_256x34 fakeram7_128x64 fakeram_256x128} {
    read_liberty $platform/lib/NLDM/$memory.lib
}
dict for {block lib} $views {
    read_liberty $lib
}

# Sign-off reads the layout as DEF, which needs the LEFs first
if {[file extension $database] eq ".def"} {
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach vt {R L SL} {
        read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    foreach memory {fakeram7_256x34 fakeram7_128x64 fakeram_256x128} {
        read_lef $platform/lef/$memory.lef
    }
    dict for {block lib} $views {
        read_lef [file dirname $lib]/$block.lef
    }
    read_def $database
} else {
    read_db $database
}

# -----------------------------------------------------------------------------
# Constraints and parasitics
# -----------------------------------------------------------------------------
set ::env(MODE) func
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

utl::teeStringBegin
set failed [catch {read_spef $spef} message]
set log [utl::teeStringEnd]
set warnings [regexp -all -inline -line {^\[(WARNING|ERROR).*$} $log]
if {$failed || [llength $warnings] > 0} {
    error "clock arrivals $name: $spef reads with [llength $warnings] messages,\
        such as [lindex [concat $warnings [list $message]] 0]"
}

# -----------------------------------------------------------------------------
# Clock nets
# -----------------------------------------------------------------------------
# Nets that the tree builder marked as clock, and the clock ports' nets
set clock_nets {}
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] eq "CLOCK" || [string match clknet* [$net getName]]} {
        dict set clock_nets [$net getName] 1
    }
}
foreach port [get_ports {clk axi_clk}] {
    dict set clock_nets [get_full_name [get_nets -of_objects $port]] 1
}
set channel [open $out_dir/clock_nets.txt w]
puts $channel [join [lsort [dict keys $clock_nets]] \n]
close $channel

# -----------------------------------------------------------------------------
# Arrival at every sink
# -----------------------------------------------------------------------------
set rises {}
foreach clock [all_clocks] {
    dict set rises [get_name $clock] [sta::time_sta_ui [lindex [$clock waveform] 0]]
}

set rows {}
foreach net_name [lsort [dict keys $clock_nets]] {
    set net [get_nets $net_name]
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
        with_output_to_variable text [list report_arrival -digits 3 $pin]
        set found 0
        foreach {match clock early late} [regexp -all -inline {\((\S+) \^\) r (-?[\d.]+):(-?[\d.]+)} $text] {
            set rise [dict get $rises $clock]
            lappend rows [format "%s %s %s %.3f %.3f" $net_name [get_full_name $pin] $clock \
                [expr {$early - $rise}] [expr {$late - $rise}]]
            set found 1
        }
        if {!$found} {
            error "clock arrivals $name: no clock arrival at [get_full_name $pin]"
        }
    }
}
set channel [open $out_dir/$name.rows w]
puts $channel [join $rows \n]
close $channel

# -----------------------------------------------------------------------------
# Paths between the clocks
# -----------------------------------------------------------------------------
set channel [open $out_dir/$name.crossing.txt w]
foreach {from to} {clk axi_clk axi_clk clk} {
    with_output_to_variable text [list report_checks -path_delay min -from [get_clocks $from] \
        -to [get_clocks $to] -fields {net cap slew} -digits 2]
    puts $channel $text
}
close $channel

puts "clock arrivals $name: [dict size $clock_nets] clock nets, [llength $rows] sinks at $corner"

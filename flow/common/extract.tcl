# =============================================================================
# extract.tcl : parasitics of a routed layout by OpenROAD
# =============================================================================
foreach lef $::env(EXTRACT_LEFS) {
    read_lef $lef
}
read_def $::env(EXTRACT_DEF)

# Cut resistances of the kit's setRC.tcl, given there in kilohms. Neither the
# technology LEF nor the DEF carries them, and without them the clock nets
# read half their resistance.
set file [open $::env(PLATFORM_DIR)/setRC.tcl]
set text [read $file]
close $file
set cuts [regexp -all -inline -line {^set_layer_rc -via (V\d) -resistance (\S+)} $text]
if {[llength $cuts] == 0} {
    error "extract: no cut resistance in setRC.tcl"
}
foreach {match layer kilohms} $cuts {
    [[ord::get_db_tech] findLayer $layer] setResistance [expr {$kilohms * 1000.0}]
}

extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)

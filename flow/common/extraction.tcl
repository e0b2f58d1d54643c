# Extraction with sign-off's settings
# OpenROAD extracts a routed DEF with the kit's rules, their first model, and the kit's via resistances in ohms,
# which the technology LEF leaves at 0, as sign-off's own extraction does. It runs in a session of its own, since the
# layout tool's database is not OpenROAD's.
proc extract_like_signoff {def spef log {lefs {}}} {
    set script [file rootname $spef]_extraction.tcl
    set stream [open $script w]
    puts $stream "read_lef $::env(TECH_LEF)"
    foreach lef [concat $::env(SC_LEFS) $lefs] {
        puts $stream "read_lef $lef"
    }
    puts $stream "read_def $def"
    foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
        puts $stream "\[\[ord::get_db_tech\] findLayer $layer\] setResistance $ohms"
    }
    puts $stream "define_process_corner -ext_model_index 0 X"
    puts $stream "extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules"
    puts $stream "write_spef $spef"
    close $stream
    file delete $spef
    exec $::env(OPENROAD) -no_splash -threads 1 -exit $script > $log 2>@1
}

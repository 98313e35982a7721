# synthesis as tools/synth.tcl runs it, with the operators built as in an earlier run where SYNTH_LIKE names
# that run's choices, and this run's choices written beside the netlist
rename synthesize synthesize_as_written
proc synthesize {args} {
    if {[info exists ::env(SYNTH_LIKE)] && $::env(SYNTH_LIKE) ne ""} {
        lappend args -like $::env(SYNTH_LIKE)
    }
    synthesize_as_written {*}$args
}

source [file join [file dirname [info script]] synth.tcl]
report_choices > $out/choices.txt

# one view of a routed level a session: its abstract, or the timing of one corner, since a session with
# several corners loaded gives every view the slow corner's clock to output
set view $::env(HANDOFF_VIEW)
set out $::env(HANDOFF_OUT)

foreach library $::env(HANDOFF_LIBS) {
    read_liberty $library
}
read_db $::env(HANDOFF_DB)

if {$view eq "lef"} {
    write_abstract_lef -bloat_occupied_layers $out.partial
    file rename -force $out.partial $out
    exit 0
}

# the mode's constraints as the flow wrote them, less the board's driving cells: those name the slow
# library, and a timing model would count the clock port's driver into every arc
set source [open $::env(HANDOFF_SDC)]
set kept {}
foreach line [split [read $source] \n] {
    if {![string match "set_driving_cell *" $line]} {
        lappend kept $line
    } elseif {[string index $line end] eq "\\"} {
        error "a driving cell runs on over several lines in $::env(HANDOFF_SDC)"
    }
}
close $source
set constraints [file join $::env(HANDOFF_WORK) [file rootname [file tail $out]].sdc]
set stream [open $constraints w]
puts $stream [join $kept \n]
close $stream
read_sdc $constraints

set_propagated_clock [all_clocks]
read_spef $::env(HANDOFF_SPEF)
write_timing_model -library_name [file rootname [file tail $out]] $out.partial
file rename -force $out.partial $out

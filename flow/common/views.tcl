source [file join [file dirname [info script]] stage.tcl]

# one view a session: the outline with pins and obstructions, or the timing of one corner, since a session
# with several corners loaded gives every view the slow corner's clock to output
set view_dir [file join $::env(DESIGN_BUILD) views]
file mkdir $view_dir
set ::clock_tree_built [expr {[info exists ::env(VIEW_PROPAGATED)] && $::env(VIEW_PROPAGATED)}]
load_stage $::env(VIEW_STAGE)

# the level above reads these files while they are written, so each is written aside and then moved
if {$::env(VIEW) eq "lef"} {
    set view [file join $view_dir $design.lef]
    write_abstract_lef -bloat_occupied_layers $view.partial
} else {
    set view [file join $view_dir ${design}_$::env(VIEW).lib]
    set_propagated_clock [all_clocks]
    if {[info exists ::env(VIEW_SPEF)]} {
        read_spef $::env(VIEW_SPEF)
    } else {
        estimate_parasitics -placement
    }
    write_timing_model -library_name ${design}_$::env(VIEW) $view.partial
}
file rename -force $view.partial $view

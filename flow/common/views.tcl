source [file join [file dirname [info script]] stage.tcl]

# one view a session: the outline with pins and obstructions, or the timing of one corner, since a session
# with several corners loaded gives every view the slow corner's clock to output
set view_dir [file join $::env(DESIGN_BUILD) views]
file mkdir $view_dir
load_stage $::env(VIEW_STAGE)

if {$::env(VIEW) eq "lef"} {
    write_abstract_lef -bloat_occupied_layers [file join $view_dir $design.lef]
} else {
    set_propagated_clock [all_clocks]
    estimate_parasitics -placement
    write_timing_model -library_name ${design}_$::env(VIEW) [file join $view_dir ${design}_$::env(VIEW).lib]
}

source [file join [file dirname [info script]] .. common stage.tcl]
source [file join [file dirname [info script]] clock_tree.tcl]
source [file join [file dirname [info script]] figures.tcl]

load_stage stitch

# the groups served global placement; the legalizer would keep every later cell of no group out of
# their regions, far from its place, so the lockup latches and all clock and repair buffers from here
# on go where they are needed
foreach group [[block] getGroups] {
    odb::dbGroup_destroy $group
}
foreach region [[block] getRegions] {
    odb::dbRegion_destroy $region
}

# buffers on the scan wires that the stitch drew between far cells
estimate_parasitics -placement
repair_design

# legal places, for the early sign-off and the picture
detailed_placement
check_placement -verbose

estimate_parasitics -placement
save_stage
report_stage

set timing [group_slacks {}]

# the forwarded clock leaves through an output pad as the data do, and with ideal clocks its edge at the
# pin misses that pad's delay and the link tree's; so the placement is timed again on a trial tree, not
# saved, with every clock propagated from its pad through the test clock muxes
build_clock_trees
estimate_parasitics -placement
set trial [group_slacks trial_]
lappend trial trial_wns [sta::worst_slack -max] trial_tns [sta::total_negative_slack -max] \
    trial_hold_wns [sta::worst_slack -min]
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 3 > [report_file trial_setup.rpt]
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 3 > [report_file trial_hold.rpt]

write_figures [file join $stage_dir chip_figures.json] [concat [core_cell_figures] $timing $trial]

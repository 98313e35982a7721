source [file join [file dirname [info script]] .. common stage.tcl]
source [file join [file dirname [info script]] clock_tree.tcl]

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

# standard cells against the rows, which leave out the notch, the macros and their halos; the stage
# figures count pads and bond pads as cells, which a chip top must not
set cells 0
set cell_area 0.0
foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    if {[string match CORE* [$master getType]]} {
        incr cells
        set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
}
set row_area 0.0
foreach row [[block] getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + [microns [$box dx]] * [microns [$box dy]]}]
}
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

write_figures [file join $stage_dir chip_figures.json] [list standard_cells $cells standard_cell_area $cell_area \
    row_area $row_area row_utilization [expr {$cell_area / $row_area}] {*}$timing {*}$trial]

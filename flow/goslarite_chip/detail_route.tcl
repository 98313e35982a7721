source [file join [file dirname [info script]] .. common stage.tcl]
source [file join [file dirname [info script]] figures.tcl]

load_stage_scenes antenna

set signal_layers Metal2-TopMetal1
set clock_layers Metal2-TopMetal1
set_routing_layers -signal $signal_layers -clock $clock_layers

proc count_markers {file} {
    if {![file exists $file]} {
        return 0
    }
    set channel [open $file]
    set count [regexp -all -line {^violation type} [read $channel]]
    close $channel
    return $count
}

# route, then mend what the detailed wires left over the antenna rules and route again; a round costs
# a whole route, so the rounds are few
set rounds 3
set markers {}
set antenna_nets {}
hook detail_route
for {set round 1} {$round <= $rounds} {incr round} {
    set drc_file [report_file drc_$round.rpt]
    detailed_route -output_drc $drc_file -verbose 1
    lappend markers [count_markers $drc_file]
    set violations [check_antennas -report_file [report_file antenna_$round.rpt]]
    lappend antenna_nets $violations
    if {$violations == 0} {
        break
    }
    repair_antennas sg13g2_antennanp
    global_connect
}
file copy -force $drc_file [report_file drc.rpt]

save_stage
extract_parasitics -ext_model_file $::env(RCX_RULES)
report_scenes [list drc_markers [lindex $markers end] markers_by_round $markers antenna_nets_by_round $antenna_nets \
    {*}[group_slacks {}] {*}[core_cell_figures]]

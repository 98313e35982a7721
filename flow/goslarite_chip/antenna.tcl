source [file join [file dirname [info script]] .. common stage.tcl]
source [file join [file dirname [info script]] figures.tcl]

load_stage_scenes global_route

set signal_layers Metal2-TopMetal1
set clock_layers Metal2-TopMetal1
set_routing_layers -signal $signal_layers -clock $clock_layers

# diodes on the global routes, with some of the allowed ratio kept in hand for the detailed routes
set diode_cell sg13g2_antennanp
set ratio_margin 20
hook antenna
repair_antennas $diode_cell -ratio_margin $ratio_margin
global_connect
check_placement -verbose -report_file_name [report_file placement.rpt]

set diodes 0
foreach inst [[block] getInsts] {
    if {[[$inst getMaster] getName] eq $diode_cell} {
        incr diodes
    }
}
estimate_parasitics -global_routing
save_stage
report_scenes [list diode_cell $diode_cell ratio_margin $ratio_margin diodes $diodes {*}[group_slacks {}] \
    {*}[core_cell_figures]]

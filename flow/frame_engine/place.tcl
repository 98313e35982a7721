source [file join [file dirname [info script]] .. common stage.tcl]

load_stage stitch

set signal_layers Metal1-TopMetal1
set clock_layers Metal2-TopMetal1
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement

# slew, load and fan-out limits, the scan enable tree among them, then legal sites for every cell
hook place
repair_design
detailed_placement
estimate_parasitics -placement

# setup repair on the placed wires, before the tree
repair_timing -setup
detailed_placement
global_connect
check_placement -verbose -report_file_name [report_file placement.rpt]

estimate_parasitics -placement
save_stage -netlist
report_stage [list signal_layers $signal_layers clock_layers $clock_layers top_layer [lindex [split $signal_layers -] end]]

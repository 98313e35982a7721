source [file join [file dirname [info script]] .. common stage.tcl]

load_stage_scenes cts

set signal_layers Metal2-TopMetal1
set clock_layers Metal2-TopMetal1
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement

# a buffer at every switching port, so that the level above sees the same drive and load whatever
# the flop behind the pin
buffer_ports

# limits first, then setup with some slack in hand for the routes to come, then hold at both corners
# and in both modes; the SRAMs' inputs want 0.1 ns of hold in hand at sign-off
set setup_margin 0.2
set hold_margin 0.1
# sign-off reads the slow corner with 1.12 times the extracted capacitance, and the routes add
# some more to the estimate, so the limits keep a fifth in hand
set cap_margin 20
set slew_margin 20
hook repair
repair_design -cap_margin $cap_margin -slew_margin $slew_margin
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_connect
check_placement -verbose -report_file_name [report_file placement.rpt]

estimate_parasitics -placement
save_stage -netlist
report_scenes [list setup_margin $setup_margin hold_margin $hold_margin cap_margin $cap_margin slew_margin $slew_margin]

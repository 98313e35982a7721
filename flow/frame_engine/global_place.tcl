source [file join [file dirname [info script]] .. common stage.tcl]

load_stage grid

# signals on Metal1 to TopMetal1; TopMetal1 only between the straps
set_routing_layers -signal Metal1-TopMetal1 -clock Metal2-TopMetal1

# timing-driven global placement; the density leaves room in the channels for the row bus
set density 0.65
hook global_place
global_placement -timing_driven -density $density

estimate_parasitics -placement
save_stage
report_stage

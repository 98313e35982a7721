source [file join [file dirname [info script]] .. common stage.tcl]

load_stage grid

# signals on Metal1 to TopMetal1; TopMetal1 only between the straps
set signal_layers Metal1-TopMetal1
set clock_layers Metal2-TopMetal1
set_routing_layers -signal $signal_layers -clock $clock_layers

# timing-driven global placement; the density leaves room in the channels for the row bus
set density 0.65
hook global_place
# the 130 MHz grade: capture flops beside their read-data pins (capture_place.tcl)
set captures {}
if {[info exists ::env(CAPTURE_BESIDE_PINS)]} {
    source [file join [file dirname [info script]] capture_place.tcl]
    set captures [place_captures *strip*]
    puts "capture flops placed beside their pins: [llength $captures]"
}
global_placement -timing_driven -density $density
foreach flop $captures {
    $flop setPlacementStatus PLACED
}

estimate_parasitics -placement
save_stage
report_stage [list signal_layers $signal_layers clock_layers $clock_layers top_layer [lindex [split $signal_layers -] end]]

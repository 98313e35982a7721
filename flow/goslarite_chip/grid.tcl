source [file join [file dirname [info script]] .. common stage.tcl]
source [file join $::env(DESIGN_BUILD) floorplan geometry.tcl]

load_stage scan

# the scan swap joins the scan enables to the port's net, which at the top is the bond pad's side:
# move them behind the input pad
set port_net [[[block] findBTerm scan_en] getNet]
set pad_net [[[[block] findInst u_pad_scan_en.u_cell] findITerm p2c] getNet]
set moved 0
foreach term [$port_net getITerms] {
    if {[[$term getMTerm] getName] eq "SCE"} {
        $term disconnect
        $term connect $pad_net
        incr moved
    }
}
puts "scan enables moved behind the pad: $moved"

# supply pins of the scan flops
global_connect

# core grid: ring on the two top layers around the core's bounding box, fed by the core supply pads,
# TopMetal1 and TopMetal2 straps across it, Metal1 rails. The ring's two 10 um rails stand 5 um apart,
# the kit's recommended space beside TopMetal2 wider than 5 um over a run of more than 50 um (TM2.bR),
# which their TopMetal2 sides, parallel across the core's whole width, must keep. TopMetal1 straps go in VDD and VSS pairs,
# and one pair stands in the middle of the gap between the partition's halo and the east edge, whose
# rails have no other strap
set strap_pitch 75.6
set pair_width 12.0
set halo 10.0
set partition_box [[lindex [macros_matching u_frame_engine] 0] getBBox]
lassign $fp_core core_x1 core_y1 core_x2 core_y2
set east_gap_middle [expr {([microns [$partition_box xMax]] + $halo + $core_x2) / 2}]
set top1_offset [expr {fmod($east_gap_middle - $pair_width / 2 - $core_x1, $strap_pitch)}]
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name core -voltage_domains CORE
add_pdn_ring -grid core -layers {TopMetal1 TopMetal2} -widths 10.0 -spacings 5.0 -core_offsets 4.0 \
    -connect_to_pads
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal1 -width 4.0 -spacing 4.0 -pitch $strap_pitch -offset $top1_offset \
    -extend_to_core_ring
# the TopMetal2 straps alternate VDD and VSS every half pitch; the offset keeps the last one below the
# core's top edge 5 um clear of the ring, the kit's spacing to wide TopMetal2
set top2_offset 17.0
add_pdn_stripe -grid core -layer TopMetal2 -width 4.0 -pitch $strap_pitch -offset $top2_offset -extend_to_core_ring
# an outline may narrow the rails' via stacks to the straps, which otherwise block the tracks of Metal2 to
# Metal5 under each strap's whole width at every rail
set rail_via_limit {}
if {[info exists fp_rail_via_columns]} {
    set rail_via_limit [list -max_columns $fp_rail_via_columns]
}
add_pdn_connect -grid core -layers {Metal1 TopMetal1} {*}$rail_via_limit
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# Metal5 straps along the rows, in a grid of their own on the same TopMetal1 straps: in the core grid
# the builder takes Metal5 as the layer that must feed the rails, which run beside it and never meet it.
# The offset centres each strap between two rails, clear of the rails' vias to TopMetal1
set metal5_pitch 37.8
set metal5_offset 1.89
define_pdn_grid -name metal5 -voltage_domains CORE
add_pdn_stripe -grid metal5 -layer Metal5 -width 2.0 -pitch $metal5_pitch -offset $metal5_offset
add_pdn_stripe -grid metal5 -layer TopMetal1 -width 4.0 -spacing 4.0 -pitch $strap_pitch -offset $top1_offset
add_pdn_connect -grid metal5 -layers {Metal5 TopMetal1}

# tag SRAMs: Metal5 straps across their upright Metal4 supply pins
define_pdn_grid -name tag_sram -macro -instances [lmap inst [macros_matching u_search*u_tag_*] {$inst getName}] \
    -grid_over_boundary
add_pdn_stripe -grid tag_sram -layer Metal5 -width 2.0 -pitch $metal5_pitch -offset $metal5_offset
add_pdn_connect -grid tag_sram -layers {Metal4 Metal5}
add_pdn_connect -grid tag_sram -layers {Metal5 TopMetal1}

# partition: its own grid ends in TopMetal1 pins, which the core's TopMetal2 straps join
define_pdn_grid -name partition -macro -instances [lmap inst [macros_matching u_frame_engine] {$inst getName}] \
    -grid_over_boundary
add_pdn_connect -grid partition -layers {TopMetal1 TopMetal2}

pdngen

check_power_grid -net VDD
check_power_grid -net VSS
save_stage

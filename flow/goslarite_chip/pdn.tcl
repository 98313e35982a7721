source [file join [file dirname [info script]] load.tcl]
source [file join $build floorplan geometry.tcl]
read_db [file join $build floorplan $block_name.odb]

set block [ord::get_db_block]
set dbu [$block getDefUnits]

# core grid: ring on the two top layers around the core's bounding box, fed by the core supply pads
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name core -voltage_domains CORE
add_pdn_ring -grid core -layers {TopMetal1 TopMetal2} -widths $ring_width -spacings $ring_spacing \
    -core_offsets $ring_offset -connect_to_pads

add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer Metal5 -width $metal5_width -pitch $metal5_pitch -offset $metal5_offset \
    -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal1 -width $top1_width -pitch $strap_pitch -offset $top1_offset \
    -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal2 -width $top2_width -pitch $strap_pitch -offset $top2_offset \
    -extend_to_core_ring
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# tag SRAMs: the core's Metal5 straps cross their upright Metal4 supply pins
set tags {}
set partitions {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master eq $tag_sram} {
        lappend tags [$inst getName]
    } elseif {$master eq $partition_master} {
        lappend partitions [$inst getName]
    }
}
define_pdn_grid -name tag_sram -macro -instances $tags -grid_over_boundary
add_pdn_stripe -grid tag_sram -layer Metal5 -width $metal5_width -pitch $metal5_pitch -offset $metal5_offset
add_pdn_connect -grid tag_sram -layers {Metal4 Metal5}
add_pdn_connect -grid tag_sram -layers {Metal5 TopMetal1}

# partition: its own grid ends in TopMetal1 pins, joined from the core's TopMetal2 straps
define_pdn_grid -name partition -macro -instances $partitions -grid_over_boundary
add_pdn_connect -grid partition -layers {TopMetal1 TopMetal2}

pdngen

check_power_grid -net VDD
check_power_grid -net VSS
save_stage pdn

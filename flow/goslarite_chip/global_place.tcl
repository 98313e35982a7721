source [file join [file dirname [info script]] .. common stage.tcl]

source [file join $::env(DESIGN_BUILD) floorplan geometry.tcl]

load_stage grid

# groups of standard cells by instance name
proc cells_matching {pattern {except ""}} {
    set found {}
    foreach inst [[block] getInsts] {
        set master [$inst getMaster]
        set name [$inst getName]
        if {$except ne "" && [string match $except $name]} {
            continue
        }
        if {[string match $pattern $name] && ![$master isBlock] && ![string match PAD* [$master getType]]} {
            lappend found $inst
        }
    }
    if {![llength $found]} {
        error "global_place: no cell matches $pattern"
    }
    return $found
}
proc cell_area {insts} {
    set area 0.0
    foreach inst $insts {
        set master [$inst getMaster]
        set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
    return $area
}

# synthesis keeps module names on registers and named cells only, so a group takes the logic cones
# that feed nothing but its own cells, grown backwards from them
set grouped [dict create]
proc grow_cone {insts} {
    set members [dict create]
    foreach inst $insts {
        dict set members $inst 1
    }
    set frontier $insts
    while {[llength $frontier]} {
        set next {}
        foreach inst $frontier {
            foreach term [$inst getITerms] {
                if {![$term isInputSignal]} {
                    continue
                }
                set net [$term getNet]
                if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
                    continue
                }
                foreach source [$net getITerms] {
                    if {![$source isOutputSignal]} {
                        continue
                    }
                    set driver [$source getInst]
                    if {[dict exists $members $driver] || [dict exists $::grouped $driver]} {
                        continue
                    }
                    if {[string first . [$driver getName]] >= 0 || [[$driver getMaster] getType] ne "CORE"} {
                        continue
                    }
                    set inside 1
                    foreach sink [[$source getNet] getITerms] {
                        if {[$sink isInputSignal] && ![dict exists $members [$sink getInst]]} {
                            set inside 0
                            break
                        }
                    }
                    if {$inside} {
                        dict set members $driver 1
                        lappend next $driver
                    }
                }
            }
        }
        set frontier $next
    }
    dict keys $members
}

proc make_group {name box insts} {
    lassign $box x1 y1 x2 y2
    set region [odb::dbRegion_create [block] $name]
    odb::dbBox_create $region [dbu $x1] [dbu $y1] [dbu $x2] [dbu $y2]
    set group [odb::dbGroup_create $region $name]
    set members [grow_cone $insts]
    foreach inst $members {
        $group addInst $inst
        dict set ::grouped $inst $name
    }
    puts "group $name: [llength $insts] named cells, [llength $members] with their cones"
    return $region
}

lassign $fp_core core_x1 core_y1 core_x2 core_y2
lassign $fp_notch notch_x1 notch_y1 notch_x2 notch_y2
lassign $fp_west_band west_x1 west_y1 west_x2 west_y2
lassign $fp_match_space match_x1 match_y1 match_x2 match_y2

# match logic as one group across the middle of the space between the tag SRAMs, sized from its cells
# at a low density, so that the spare gates and the planned change find room beside it
set match_density 0.45
set match_cells [grow_cone [cells_matching u_search.u_match_*]]
set match_height [expr {[cell_area $match_cells] / $match_density / ($match_x2 - $match_x1)}]
set match_middle [expr {($match_y1 + $match_y2) / 2}]
set match_low [expr {$match_middle - $match_height / 2}]
set match_high [expr {$match_middle + $match_height / 2}]
make_group match [list $match_x1 $match_low $match_x2 $match_high] $match_cells

# the rest of the search, its entry states, the spi register file and the reset synchronizers in the
# west leg around the tag SRAMs, below and above the match group; where an outline leaves the west band's
# top free of the west leg, the link domain's clock mux and reset synchronizers join the frame link
# instead, beside the link logic whose resets they release
set band_top_free [expr {[info exists fp_band_top_free] && $fp_band_top_free}]
set clock_reset_except [expr {$band_top_free ? "u_clock_reset.u_link_*" : ""}]
set west_leg [make_group west_leg [list $core_x1 $west_y2 $notch_x1 $match_low] \
    [concat [cells_matching u_search.* u_search.u_match_*] [cells_matching u_spi_regs.* u_spi_regs.u_spi_shifter.*] \
    [cells_matching u_clock_reset.* $clock_reset_except]]]
odb::dbBox_create $west_leg [dbu $core_x1] [dbu $match_high] [dbu $notch_x1] [dbu $core_y2]

# spi shifter in the north band beside the east pads, for a short sclk tree
set shifter_length 320.0
lassign $fp_north_band band_x1 band_y1 band_x2 band_y2
make_group spi_shifter [list [expr {$band_x2 - $shifter_length}] $band_y1 $band_x2 $band_y2] \
    [cells_matching u_spi_regs.u_spi_shifter.*]

# frame link receiver and ingress in the west band from its middle up, beside the frame link pads and
# the partition's write pins; the rest of the band up to the west leg takes the west leg's overflow
set frame_density 0.5
set band_middle [expr {($west_y1 + $west_y2) / 2}]
set frame_cells [grow_cone [concat [cells_matching u_frame_rx.*] [cells_matching u_ingress.*] \
    [expr {$band_top_free ? [cells_matching u_clock_reset.u_link_*] : {}}]]]
set frame_top [expr {$band_middle + [cell_area $frame_cells] / $frame_density / ($west_x2 - $west_x1)}]
make_group frame_link [list $west_x1 $band_middle $west_x2 $frame_top] $frame_cells
# (an outline may leave the band's top above the frame link free of the west leg's cells, for the traffic
# that passes it between the channel and the lower band)
if {!$band_top_free} {
    odb::dbBox_create $west_leg [dbu $west_x1] [dbu $frame_top] [dbu $west_x2] [dbu $west_y2]
}

# message link: output queue and transmitter in the lower west band and the south gap, beside the
# message pads, so that the link side's read of the queue stays short
set partition_box [[lindex [macros_matching u_frame_engine] 0] getBBox]
set south_gap_top [expr {[microns [$partition_box yMin]] - 10.0}]
set south_gap_end [expr {[microns [$partition_box xMin]] + 700.0}]
set message_link [make_group message_link [list $west_x1 $west_y1 $west_x2 $band_middle] \
    [concat [cells_matching u_out_queue.*] [cells_matching u_msg_tx.*]]]
odb::dbBox_create $message_link [dbu $west_x2] [dbu $west_y1] [dbu $south_gap_end] [dbu $south_gap_top]

# every other cell joins the group that most of its neighbours belong to, pass by pass, so that the
# placer leaves no logic in the gaps around the partition or over it; the spi shifter's small box far
# from the rest takes its own cones only, and what is left joins the west leg
set voting {west_leg match frame_link message_link}
proc neighbour_group {inst} {
    set votes [dict create]
    foreach term [$inst getITerms] {
        set net [$term getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 64} {
            continue
        }
        foreach other [$net getITerms] {
            set group [[$other getInst] getGroup]
            if {$group ne "NULL" && [$group getName] in $::voting} {
                dict incr votes $group
            }
        }
    }
    set best NULL
    set most 0
    dict for {group count} $votes {
        if {$count > $most} {
            set best $group
            set most $count
        }
    }
    return $best
}
proc loose_cells {} {
    set loose {}
    foreach inst [[block] getInsts] {
        if {[$inst getGroup] eq "NULL" && [[$inst getMaster] getType] eq "CORE"} {
            lappend loose $inst
        }
    }
    return $loose
}
set loose [loose_cells]
set attached 0
for {set pass 0} {$pass < 8 && [llength $loose]} {incr pass} {
    set choices {}
    set left {}
    foreach inst $loose {
        set group [neighbour_group $inst]
        if {$group eq "NULL"} {
            lappend left $inst
        } else {
            lappend choices $inst $group
        }
    }
    foreach {inst group} $choices {
        $group addInst $inst
        incr attached
    }
    set loose $left
}
foreach inst $loose {
    [[block] findGroup west_leg] addInst $inst
}
puts "cells joined to a group by their neighbours: $attached, to the west leg: [llength $loose]"

# signals up to TopMetal1, which the router uses between the straps
set top_layer TopMetal1
set_routing_layers -signal Metal2-$top_layer -clock Metal2-$top_layer

# routing corridors: the gaps beside the lower tag SRAM carry the traffic between the match logic and the
# channel, and the west band's corner at the partition takes the channel's traffic into the band, so the
# placer leaves them free of cells
set tag_box [[lindex [macros_matching u_search*u_tag_*] 0] getBBox]
foreach inst [macros_matching u_search*u_tag_*] {
    set box [$inst getBBox]
    if {[$box yMin] < [$tag_box yMin]} {
        set tag_box $box
    }
}
set corridor_low [expr {[microns [$tag_box yMin]] - 10.0}]
set corridor_high [expr {[microns [$tag_box yMax]] + 10.0}]
set corridors [list [list $core_x1 $corridor_low [expr {[microns [$tag_box xMin]] - 10.0}] $corridor_high] \
    [list [expr {[microns [$tag_box xMax]] + 10.0}] $corridor_low $notch_x1 $corridor_high]]
lappend corridors [list [expr {$west_x2 - 40.0}] [expr {$west_y2 - 40.0}] [expr {$west_x2 + 60.0}] [expr {$west_y2 + 60.0}]]
foreach box $corridors {
    lassign $box x1 y1 x2 y2
    set blockage [odb::dbBlockage_create [block] [dbu $x1] [dbu $y1] [dbu $x2] [dbu $y2]]
    $blockage setSoft
}

# timing-driven global placement; the groups keep their cells in their boxes
set density 0.60
hook global_place
global_placement -timing_driven -density $density

# buffers on high-fanout nets, the resets and the scan enable among them, and slew and load limits
estimate_parasitics -placement
repair_design

# the legalizer keeps cells of no group out of every region, so each new buffer and tie cell joins the
# nearest region within reach, and those in the gaps or far over the partition stay free
set reach [dbu 100.0]
set joined 0
foreach inst [loose_cells] {
    lassign [$inst getLocation] x y
    set nearest NULL
    set least $reach
    foreach group [[block] getGroups] {
        foreach box [[$group getRegion] getBoundaries] {
            set dx [expr {max(0, max([$box xMin] - $x, $x - [$box xMax]))}]
            set dy [expr {max(0, max([$box yMin] - $y, $y - [$box yMax]))}]
            if {$dx + $dy <= $least} {
                set nearest $group
                set least [expr {$dx + $dy}]
            }
        }
    }
    if {$nearest ne "NULL"} {
        $nearest addInst $inst
        incr joined
    }
}
puts "new cells joined to the nearest region: $joined"

# spare gates spread over the match group, inputs tied low, kept from optimization; an outline may give
# further groups their own spares, named after the group
set spare_masters {sg13g2_inv_2 sg13g2_nand2_2 sg13g2_nor2_2 sg13g2_xor2_1 sg13g2_mux2_2}
set spare_plan {match 16}
if {[info exists fp_spare_plan]} {
    set spare_plan $fp_spare_plan
}
set tie_master [[ord::get_db] findMaster sg13g2_tielo]
set spare_count 0
foreach {group_name spares_per_master} $spare_plan {
    set prefix [expr {$group_name eq "match" ? "" : "${group_name}_"}]
    set group [[block] findGroup $group_name]
    set box [lindex [[$group getRegion] getBoundaries] 0]
    set columns 16
    set count [expr {[llength $spare_masters] * $spares_per_master}]
    set rows [expr {($count + $columns - 1) / $columns}]
    set step_x [expr {[$box dx] / ($columns + 1)}]
    set step_y [expr {[$box dy] / ($rows + 1)}]
    set index 0
    foreach name $spare_masters {
        set master [[ord::get_db] findMaster $name]
        for {set copy 0} {$copy < $spares_per_master} {incr copy} {
            set spare [odb::dbInst_create [block] $master spare_${prefix}${name}_$copy]
            set tie [odb::dbInst_create [block] $tie_master spare_tie_${prefix}${name}_$copy]
            set low [odb::dbNet_create [block] spare_low_${prefix}${name}_$copy]
            [$tie findITerm L_LO] connect $low
            foreach term [$spare getITerms] {
                set mterm [$term getMTerm]
                if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
                    $term connect $low
                }
            }
            set x [expr {[$box xMin] + round($step_x * (1 + $index % $columns))}]
            set y [expr {[$box yMin] + round($step_y * (1 + $index / $columns))}]
            foreach inst [list $spare $tie] {
                $inst setLocation $x $y
                $inst setPlacementStatus PLACED
                $group addInst $inst
            }
            incr index
        }
    }
    puts "spare gates: $index in the $group_name group"
    incr spare_count $index
}
global_connect
set_dont_touch [get_cells spare_*]

# release 4.0 keeps each synchronizer's stages together
if {[info exists ::env(SYNC_STAGES_TOGETHER)] && $::env(SYNC_STAGES_TOGETHER)} {
    source [file join [file dirname [info script]] sync_place.tcl]
    place_sync_chains
}

estimate_parasitics -placement
save_stage
report_stage

# settings that the floorplan check holds to the limits
set supply_layers {}
foreach pin [[[block] findBTerm VDD] getBPins] {
    foreach box [$pin getBoxes] {
        lappend supply_layers [[$box getTechLayer] getName]
    }
}
write_figures [file join $stage_dir settings.json] [list top_layer $top_layer \
    supply_pin_layer [lsort -unique $supply_layers]]

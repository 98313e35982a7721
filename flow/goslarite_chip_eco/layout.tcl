source [file join [file dirname [info script]] .. common stage.tcl]
source [file join [file dirname [info script]] .. goslarite_chip figures.tcl]

load_stage_scenes start

set signal_layers Metal2-TopMetal1
set_routing_layers -signal $signal_layers -clock $signal_layers

# eco_nets, eco_add, eco_spares, eco_connect, eco_remove and eco_clock_nets
source $::env(CHANGES)

# the frozen layout as it stands: places of its cells and the pins of its signal nets
proc net_pins {} {
    set pins [dict create]
    foreach net [[block] getNets] {
        if {[$net getSigType] eq "SIGNAL"} {
            dict set pins [$net getName] [lsort [lmap term [$net getITerms] {
                string cat [[$term getInst] getName] / [[$term getMTerm] getName] / [[[$term getInst] getMaster] getName]
            }]]
        }
    }
    return $pins
}
proc cell_places {} {
    set places [dict create]
    foreach inst [[block] getInsts] {
        if {![[$inst getMaster] isFiller]} {
            dict set places [$inst getName] [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
        }
    }
    return $places
}
proc find_inst {name} {
    set inst [[block] findInst $name]
    if {$inst eq "NULL"} {
        error "eco: no instance $name in the routed database"
    }
    return $inst
}
proc find_net {name} {
    set net [[block] findNet $name]
    if {$net eq "NULL"} {
        error "eco: no net $name in the routed database"
    }
    return $net
}
proc connect_pin {inst pin net_name} {
    set term [$inst findITerm $pin]
    if {$term eq "NULL"} {
        error "eco: [$inst getName] has no pin $pin"
    }
    if {[$term getNet] ne "NULL"} {
        $term disconnect
    }
    $term connect [find_net $net_name]
}

set start_places [cell_places]
set start_pins [net_pins]
set start_cells [dict size $start_places]

remove_fillers
global_route -start_incremental

# the change list: nets, new cells beside their loads, spare gates taken into the logic, moved pins,
# removed cells
foreach name $eco_nets {
    odb::dbNet_create [block] $name
}
set new_cells {}
foreach item $eco_add {
    lassign $item name master_name pins near
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
        error "eco: no master $master_name"
    }
    set inst [odb::dbInst_create [block] $master $name]
    dict for {pin net} $pins {
        connect_pin $inst $pin $net
    }
    lassign $near x y
    $inst setLocation [expr {[dbu $x] - [$master getWidth] / 2}] [expr {[dbu $y] - [$master getHeight] / 2}]
    $inst setPlacementStatus PLACED
    lappend new_cells $inst
}
# leaves that the change adds to a clock tree are clock nets with the rule of the leaf that they copy
foreach item $eco_clock_nets {
    lassign $item name like
    set net [find_net $name]
    set template [find_net $like]
    $net setSigType CLOCK
    if {[$template getNonDefaultRule] ne "NULL"} {
        $net setNonDefaultRule [$template getNonDefaultRule]
    }
}
set spare_cells {}
foreach item $eco_spares {
    lassign $item name pins
    set inst [find_inst $name]
    # a spare serves as logic now, so it is no longer kept from optimization
    $inst setDoNotTouch 0
    dict for {pin net} $pins {
        connect_pin $inst $pin $net
    }
    lappend spare_cells $inst
}
foreach item $eco_connect {
    lassign $item name pin net
    connect_pin [find_inst $name] $pin $net
}
set emptied {}
foreach name $eco_remove {
    set inst [find_inst $name]
    $inst setDoNotTouch 0
    foreach term [$inst getITerms] {
        if {[$term getNet] ne "NULL" && [[$term getNet] getSigType] eq "SIGNAL"} {
            lappend emptied [$term getNet]
        }
    }
    odb::dbInst_destroy $inst
}
set nets_removed 0
foreach net [lsort -unique $emptied] {
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
        incr nets_removed
    }
}
global_connect

# new cells join the region that holds their place, or the nearest within reach, since the legalizer
# keeps cells of no group out of every region
set reach [dbu 100.0]
foreach inst $new_cells {
    lassign [$inst getLocation] x y
    set nearest NULL
    set least $reach
    foreach group [[block] getGroups] {
        if {[$group getRegion] eq "NULL"} {
            continue
        }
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
    }
}

# only the new cells move: every other cell is held while they are legalized
set held {}
foreach inst [[block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $new_cells} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
    }
}
detailed_placement
foreach inst $held {
    $inst setPlacementStatus PLACED
}

# the change's own paths: with every other cell and net of the frozen top held, repair may size the
# new and reused spare cells and buffer the nets between them. On the tree of run chip-06 the patch's
# gates drove 0.16 to 0.2 pF of wire with slews of 2 ns, and sign-off read the new configuration
# register 0.68 ns short of setup where the flow read 0.14 ns to spare
set eco_setup_margin 0.4
set own [dict create]
foreach inst [concat $new_cells $spare_cells] {
    dict set own [$inst getName] 1
}
set held_cells {}
foreach inst [[block] getInsts] {
    if {![dict exists $own [$inst getName]] && ![$inst isDoNotTouch]} {
        $inst setDoNotTouch 1
        lappend held_cells $inst
    }
}
set held_nets {}
foreach net [[block] getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net isDoNotTouch]} {
        continue
    }
    set free [expr {[llength [$net getBTerms]] == 0}]
    foreach term [$net getITerms] {
        if {![dict exists $own [[$term getInst] getName]]} {
            set free 0
            break
        }
    }
    if {!$free} {
        $net setDoNotTouch 1
        lappend held_nets $net
    }
}
set cells_before_repair [llength [[block] getInsts]]
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $eco_setup_margin
set repair_cells [expr {[llength [[block] getInsts]] - $cells_before_repair}]
foreach inst $held_cells {
    $inst setDoNotTouch 0
}
foreach net $held_nets {
    $net setDoNotTouch 0
}
foreach inst $held {
    $inst setPlacementStatus LOCKED
}
detailed_placement
foreach inst $held {
    $inst setPlacementStatus PLACED
}

# routes of the nets whose pins changed or whose cells moved
proc reroute_changed {before} {
    set changed {}
    dict for {name pins} [net_pins] {
        if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
            set wire [[[block] findNet $name] getWire]
            if {$wire ne "NULL"} {
                odb::dbWire_destroy $wire
            }
            lappend changed $name
        }
    }
    return $changed
}
set rerouted [reroute_changed $start_pins]
global_route -end_incremental

proc count_markers {file} {
    if {![file exists $file]} {
        return 0
    }
    set channel [open $file]
    set count [regexp -all -line {^violation type} [read $channel]]
    close $channel
    return $count
}

# detailed route with antenna rounds, as the top's own stage
proc route_rounds {label} {
    set markers {}
    set antenna_nets {}
    for {set round 1} {$round <= 3} {incr round} {
        set drc_file [report_file drc_${label}_$round.rpt]
        detailed_route -output_drc $drc_file -verbose 1
        lappend markers [count_markers $drc_file]
        set violations [check_antennas -report_file [report_file antenna_${label}_$round.rpt]]
        lappend antenna_nets $violations
        if {$violations == 0} {
            break
        }
        repair_antennas sg13g2_antennanp
        global_connect
    }
    list $markers $antenna_nets
}
lassign [route_rounds eco] markers antenna_nets

# timing of the ends that the change reaches, on extracted wires: hold misses there get a delay cell
# ahead of the register, and are routed again; ends within the setup margin are counted
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef [file join $stage_dir eco.spef]
read_spef [file join $stage_dir eco.spef]
set touched_pins {}
foreach inst [concat $new_cells $spare_cells] {
    foreach term [$inst getITerms] {
        if {[$term isOutputSignal]} {
            lappend touched_pins [get_pins [$inst getName]/[[$term getMTerm] getName]]
        }
    }
}
foreach item $eco_connect {
    lassign $item name pin net
    lappend touched_pins [get_pins $name/$pin]
}
set touched_ends [get_fanout -from $touched_pins -endpoints_only]

# worst slack at a pin over every mode and corner
proc pin_slack {pin delay} {
    set worst ""
    foreach scene [scenes] {
        set paths [find_timing_paths -to $pin -path_delay $delay -scenes $scene -group_path_count 1]
        if {[llength $paths]} {
            set slack [get_property [lindex $paths 0] slack]
            if {$worst eq "" || $slack < $worst} {
                set worst $slack
            }
        }
    }
    return $worst
}

# the flow's extraction is nominal, and sign-off's fast corner reads less wire and its slow corner more,
# so the touched ends are held to margins on both sides; sign-off read one touched hold end 0.11 ns below the flow
set hold_cell sg13g2_dlygate4sd3_1
set hold_margin 0.15
set setup_margin 0.4
set hold_fixed 0
set start_pins [net_pins]
global_route -start_incremental
set held {}
foreach inst [[block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
    }
}
foreach pin $touched_ends {
    set slack [pin_slack $pin min]
    if {$slack ne "" && $slack < $hold_margin && [get_property $pin direction] eq "input"} {
        set buffer [insert_buffer -buffer_cell $hold_cell -load_pins [list $pin] -buffer_name eco_hold \
            -net_name eco_hold_net]
        incr hold_fixed
    }
}
if {$hold_fixed} {
    detailed_placement
}
foreach inst $held {
    $inst setPlacementStatus PLACED
}
set hold_rerouted [reroute_changed $start_pins]
global_route -end_incremental
if {[llength $hold_rerouted]} {
    lassign [route_rounds hold] more_markers more_antennas
    lappend markers {*}$more_markers
    lappend antenna_nets {*}$more_antennas
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef [file join $stage_dir eco.spef]
    read_spef [file join $stage_dir eco.spef]
}
set setup_misses 0
set hold_misses 0
set touched_report {}
foreach pin $touched_ends {
    set setup [pin_slack $pin max]
    set hold [pin_slack $pin min]
    lappend touched_report [format "%-70s setup %8s  hold %8s" [get_full_name $pin] $setup $hold]
    if {$setup ne "" && $setup < $setup_margin} {
        incr setup_misses
    }
    if {$hold ne "" && $hold < 0} {
        incr hold_misses
    }
}
set channel [open [report_file touched_ends.rpt] w]
puts $channel [join $touched_report \n]
close $channel

# fill, supplies and checks
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
filler_placement $fill_cells
global_connect
check_placement -verbose -report_file_name [report_file placement.rpt]

# cells that moved, against the frozen layout, and the routed layout as the top writes it
set end_places [cell_places]
set moved 0
dict for {name place} $start_places {
    if {[dict exists $end_places $name] && [lrange [dict get $end_places $name] 0 2] ne [lrange $place 0 2]} {
        incr moved
    }
}
set resized 0
dict for {name place} $start_places {
    if {[dict exists $end_places $name] && [lindex [dict get $end_places $name] 3] ne [lindex $place 3]} {
        incr resized
    }
}
set added_cells [expr {[llength [dict keys $end_places]] - $start_cells + [llength $eco_remove]}]

save_stage -netlist
foreach mode $timed_modes {
    write_sdc -mode $mode [file join $stage_dir ${design}_$mode.sdc]
}
set wiring_faults [check_wiring]
set final_antennas [check_antennas -report_file [report_file antenna.rpt]]
foreach net {VDD VSS} {
    check_power_grid -net $net -error_file [report_file $net.grid.rpt]
}
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef [file join $stage_dir $design.spef]
read_spef [file join $stage_dir $design.spef]
report_scenes [list cells_added $added_cells cells_removed [llength $eco_remove] cells_resized $resized \
    cells_moved $moved spares_used [llength $spare_cells] nets_rerouted [llength [lsort -unique [concat $rerouted $hold_rerouted]]] \
    nets_removed $nets_removed repair_cells $repair_cells hold_cells $hold_fixed touched_ends [llength $touched_ends] setup_margin $setup_margin touched_setup_misses $setup_misses \
    touched_hold_misses $hold_misses drc_markers [lindex $markers end] markers_by_round $markers \
    antenna_nets_by_round $antenna_nets antenna_nets $final_antennas wiring_faults $wiring_faults \
    {*}[group_slacks {}] {*}[core_cell_figures]]

source [file join [file dirname [info script]] .. common stage.tcl]
source [file join [file dirname [info script]] clock_tree.tcl]
source [file join [file dirname [info script]] figures.tcl]

load_stage_scenes cts

# signals on Metal2 to TopMetal1, TopMetal1 only between the straps; Metal1 holds the cells' pins and rails
set signal_layers Metal2-TopMetal1
set clock_layers Metal2-TopMetal1
set_routing_layers -signal $signal_layers -clock $clock_layers

# diodes at the partition's edge
# the partition's abstract carries no antenna area, so the antenna check sees neither the gates behind
# its inputs nor its outputs as drivers of the top's wires; a diode beside each of its input pins and
# beside each gate that it drives guards them
set diode_cell sg13g2_antennanp
proc find_master {name} {
    foreach library [[ord::get_db] getLibs] {
        set master [$library findMaster $name]
        if {$master ne "NULL" && $master ne ""} {
            return $master
        }
    }
    error "global route: no cell $name"
}
set diode_master [find_master $diode_cell]
set diode_pin [lindex [lmap term [$diode_master getMTerms] {
    if {[$term getSigType] ni {POWER GROUND}} {$term getName} else continue
}] 0]
proc add_diode {net x y} {
    set diode [odb::dbInst_create [block] $::diode_master partition_diode_$::diodes]
    [$diode findITerm $::diode_pin] connect $net
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
    incr ::diodes
}
set diodes 0
set partition [[block] findInst u_frame_engine]
set outline [$partition getBBox]
set clearance [dbu 12.0]
foreach term [$partition getITerms] {
    set net [$term getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
    }
    if {[$term isInputSignal]} {
        # just outside the edge that holds the pin, beyond the halo
        set box [$term getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        if {[$box xMin] - [$outline xMin] < [$outline yMax] - [$box yMax]} {
            set x [expr {[$outline xMin] - $clearance}]
        } else {
            set y [expr {[$outline yMax] + $clearance}]
        }
        add_diode $net $x $y
    } elseif {[$term isOutputSignal]} {
        foreach load [$net getITerms] {
            if {[$load isInputSignal] && [$load getInst] ne $partition} {
                lassign [[$load getInst] getLocation] x y
                add_diode $net $x $y
            }
        }
    }
}
detailed_placement
global_connect
check_placement -verbose -report_file_name [report_file placement.rpt]

# capacity held back per layer for the detailed router, most on Metal2, which carries the pin access
set adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15 TopMetal1 0.15}
foreach {layer share} $adjustments {
    set_global_routing_layer_adjustment $layer $share
}
hook global_route
global_route -congestion_report_file [report_file congestion.rpt] -verbose

estimate_parasitics -global_routing

# limits and hold once more on the global routes, with more in hand than behind the tree: the
# extracted wires load long nets, such as the write pointer and the partition's result pins, by up to
# two fifths more, and extraction and the fast corner's lower wire capacitance take up to 0.2 ns of hold
set cap_margin 40
set slew_margin 10
set hold_margin 0.15
global_route -start_incremental
repair_design -cap_margin $cap_margin -slew_margin $slew_margin
set partition_captures [hold_in_hand_at_partition]
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_connect
global_route -end_incremental -congestion_report_file [report_file congestion_repaired.rpt]
check_placement -verbose -report_file_name [report_file placement.rpt]

# the incremental route after the repairs leaves more edges over capacity than a whole route of the
# repaired netlist; a flow may ask for the whole route, whose guides the detailed router then takes
if {[info exists ::env(GLOBAL_ROUTE_AGAIN)] && $::env(GLOBAL_ROUTE_AGAIN)} {
    global_route -congestion_report_file [report_file congestion_final.rpt] -verbose
}

estimate_parasitics -global_routing
save_stage
report_scenes [list signal_layers $signal_layers clock_layers $clock_layers adjustments $adjustments \
    partition_diodes $diodes partition_captures $partition_captures cap_margin $cap_margin slew_margin $slew_margin hold_margin $hold_margin {*}[group_slacks {}] {*}[core_cell_figures]]

source [file join [file dirname [info script]] .. common stage.tcl]

load_stage_scenes repair

# signals on Metal2 to TopMetal1, TopMetal1 only between the straps; Metal1 holds the cells' pins and rails
set signal_layers Metal2-TopMetal1
set clock_layers Metal2-TopMetal1
set_routing_layers -signal $signal_layers -clock $clock_layers

# diodes at the inputs
# the abstract that the top routes against carries no antenna area, so a long wire of the top into
# one of these pins would charge the gates behind it unseen; a diode beside each input pin guards them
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
    if {[$term getSigType] ni {POWER GROUND}} {set term} else continue
}] 0]
set input_diodes 0
foreach term [[block] getBTerms] {
    if {[$term getIoType] ne "INPUT" || [$term getSigType] in {POWER GROUND CLOCK}} {
        continue
    }
    set net [$term getNet]
    if {$net eq "NULL" || [$term getName] eq "core_clk"} {
        continue
    }
    set box [$term getBBox]
    set diode [odb::dbInst_create [block] $diode_master input_diode_$input_diodes]
    [$diode findITerm [$diode_pin getName]] connect $net
    $diode setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
    $diode setPlacementStatus PLACED
    incr input_diodes
}
detailed_placement
global_connect
check_placement -verbose -report_file_name [report_file placement.rpt]

# capacity held back per layer for the detailed router, most on Metal2, which carries the pin access.
# The overflow that is left sits at the channel mouths and the north pins, on edges that still have
# free tracks, and moves about rather than falls as the shares drop
set adjustments {Metal2 0.4 Metal3 0.3 Metal4 0.1 Metal5 0.1 TopMetal1 0.1}
foreach {layer share} $adjustments {
    set_global_routing_layer_adjustment $layer $share
}
hook global_route
global_route -congestion_report_file [report_file congestion.rpt] -verbose

estimate_parasitics -global_routing
save_stage
report_scenes [list signal_layers $signal_layers clock_layers $clock_layers adjustments $adjustments \
    input_diodes $input_diodes]

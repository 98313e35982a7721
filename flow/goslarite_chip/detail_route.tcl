source [file join [file dirname [info script]] .. common stage.tcl]
source [file join [file dirname [info script]] clock_tree.tcl]
source [file join [file dirname [info script]] figures.tcl]

load_stage_scenes antenna

set signal_layers Metal2-TopMetal1
set clock_layers Metal2-TopMetal1
set_routing_layers -signal $signal_layers -clock $clock_layers

proc count_markers {file} {
    if {![file exists $file]} {
        return 0
    }
    set channel [open $file]
    set count [regexp -all -line {^violation type} [read $channel]]
    close $channel
    return $count
}

# route, then mend what the detailed wires left over the antenna rules and route again; a round costs
# a whole route, so the rounds are few
set rounds 3
set markers {}
set antenna_nets {}
hook detail_route
for {set round 1} {$round <= $rounds} {incr round} {
    set drc_file [report_file drc_$round.rpt]
    detailed_route -output_drc $drc_file -verbose 1
    lappend markers [count_markers $drc_file]
    set violations [check_antennas -report_file [report_file antenna_$round.rpt]]
    lappend antenna_nets $violations
    if {$violations == 0} {
        break
    }
    repair_antennas sg13g2_antennanp
    global_connect
}

# load limits and timing once more on the extracted wires: in the crowded channel between the
# partition and the lower tag SRAM the detailed routes run up to three times the global routes' length.
# New buffers are placed with every other cell held, and only the nets whose pins changed, or whose
# cells changed size, are routed again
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
# the extraction here is nominal, and sign-off's slow corner reads 12 % more wire capacitance, which
# costs the wire-bound paths in the channel up to 0.4 ns; their slowest edges are sharpened first. A
# buffer that a repair adds may find room only far from its loads, so later rounds check the loads
# of the earlier ones' routes
set cap_margin 25
set slew_margin 40
set setup_margin 0.4
set hold_margin 0.05
set rerouted {}
for {set round 1} {$round <= 3} {incr round} {
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef [file join $stage_dir routed.spef]
    read_spef [file join $stage_dir routed.spef]
    set before [net_pins]
    set held {}
    foreach inst [[block] getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend held $inst
        }
    }
    global_route -start_incremental
    repair_design -cap_margin $cap_margin -slew_margin $slew_margin
    if {$round == 1} {
        repair_timing -setup -setup_margin $setup_margin
        hold_in_hand_at_partition
        repair_timing -hold -hold_margin $hold_margin
    }
    detailed_placement
    foreach inst $held {
        $inst setPlacementStatus PLACED
    }
    set changed 0
    dict for {name pins} [net_pins] {
        if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
            set wire [[[block] findNet $name] getWire]
            if {$wire ne "NULL"} {
                odb::dbWire_destroy $wire
            }
            incr changed
        }
    }
    lappend rerouted $changed
    global_connect
    global_route -end_incremental
    if {$changed == 0} {
        break
    }
    set drc_file [report_file drc_repair_$round.rpt]
    detailed_route -output_drc $drc_file -verbose 1
    lappend markers [count_markers $drc_file]
    lappend antenna_nets [check_antennas -report_file [report_file antenna_repair_$round.rpt]]
    file copy -force $drc_file [report_file drc.rpt]
}
check_placement -verbose -report_file_name [report_file placement.rpt]

save_stage
extract_parasitics -ext_model_file $::env(RCX_RULES)
report_scenes [list drc_markers [lindex $markers end] markers_by_round $markers antenna_nets_by_round $antenna_nets \
    cap_margin $cap_margin slew_margin $slew_margin setup_margin $setup_margin hold_margin $hold_margin \
    rerouted_nets_by_round $rerouted {*}[group_slacks {}] {*}[core_cell_figures]]

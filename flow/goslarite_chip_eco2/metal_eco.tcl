source [file join [file dirname [info script]] .. common stage.tcl]
source [file join [file dirname [info script]] .. goslarite_chip figures.tcl]

load_stage_scenes start

set signal_layers Metal2-TopMetal1
set_routing_layers -signal $signal_layers -clock $signal_layers

# eco2_nets, eco2_spares and eco2_connect
source $::env(CHANGES)

# every cell with its master, place and orientation, fill included, and the pins of each signal net
proc cell_places {} {
    set places [dict create]
    foreach inst [[block] getInsts] {
        dict set places [$inst getName] [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
    }
    return $places
}
proc net_pins {} {
    set pins [dict create]
    foreach net [[block] getNets] {
        if {[$net getSigType] eq "SIGNAL"} {
            dict set pins [$net getName] [lsort [lmap term [$net getITerms] {
                string cat [[$term getInst] getName] / [[$term getMTerm] getName]
            }]]
        }
    }
    return $pins
}
proc find_inst {name} {
    set inst [[block] findInst $name]
    if {$inst eq "NULL"} {
        error "eco2: no instance $name in the routed database"
    }
    return $inst
}
proc connect_pin {inst pin net_name} {
    set term [$inst findITerm $pin]
    if {$term eq "NULL"} {
        error "eco2: [$inst getName] has no pin $pin"
    }
    set net [[block] findNet $net_name]
    if {$net eq "NULL"} {
        error "eco2: no net $net_name in the routed database"
    }
    if {[$term getNet] ne "NULL"} {
        $term disconnect
    }
    $term connect $net
}

set start_places [cell_places]
set start_pins [net_pins]

# the change: new nets, spares wired into the logic, the blocked flops' inputs moved; no cell is placed
global_route -start_incremental
foreach name $eco2_nets {
    odb::dbNet_create [block] $name
}
set spare_cells {}
foreach item $eco2_spares {
    lassign $item name pins
    set inst [find_inst $name]
    $inst setDoNotTouch 0
    dict for {pin net} $pins {
        connect_pin $inst $pin $net
    }
    lappend spare_cells $inst
}
foreach item $eco2_connect {
    lassign $item name pin net
    connect_pin [find_inst $name] $pin $net
}

# wires of every net whose pins changed: the new nets, the tapped nets and the spares' tie nets
set rerouted {}
dict for {name pins} [net_pins] {
    if {![dict exists $start_pins $name] || [dict get $start_pins $name] ne $pins} {
        set wire [[[block] findNet $name] getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        lappend rerouted $name
    }
}
global_route -end_incremental
set channel [open [report_file rerouted.rpt] w]
foreach name [lsort $rerouted] {
    puts $channel $name
}
close $channel

proc count_markers {file} {
    if {![file exists $file]} {
        return 0
    }
    set channel [open $file]
    set count [regexp -all -line {^violation type} [read $channel]]
    close $channel
    return $count
}
set drc_file [report_file drc.rpt]
detailed_route -output_drc $drc_file -verbose 1
set markers [count_markers $drc_file]
set antenna_nets [check_antennas -report_file [report_file antenna.rpt]]

# base layers: no cell added, removed, moved, turned or resized, fill included
set end_places [cell_places]
set base_changes {}
dict for {name place} $start_places {
    if {![dict exists $end_places $name]} {
        lappend base_changes "removed $name"
    } elseif {[dict get $end_places $name] ne $place} {
        lappend base_changes "changed $name: $place -> [dict get $end_places $name]"
    }
}
dict for {name place} $end_places {
    if {![dict exists $start_places $name]} {
        lappend base_changes "added $name"
    }
}
set channel [open [report_file base_layers.rpt] w]
foreach line $base_changes {
    puts $channel $line
}
close $channel

save_stage -netlist
foreach mode $timed_modes {
    write_sdc -mode $mode [file join $stage_dir ${design}_$mode.sdc]
}
set wiring_faults [check_wiring]
foreach net {VDD VSS} {
    check_power_grid -net $net -error_file [report_file $net.grid.rpt]
}
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef [file join $stage_dir $design.spef]
read_spef [file join $stage_dir $design.spef]

# slack of every path through the change, each mode at the slow and the fast corner
proc through_slack {pin delay scene} {
    set paths [find_timing_paths -through $pin -path_delay $delay -scenes $scene -group_path_count 1]
    if {[llength $paths] == 0} {
        return ""
    }
    get_property [lindex $paths 0] slack
}
set new_path_lines {}
set worst_setup ""
set worst_hold ""
set pins {}
foreach inst $spare_cells {
    foreach term [$inst getITerms] {
        if {[$term isOutputSignal]} {
            lappend pins [list [$inst getName]/[[$term getMTerm] getName] [get_pins [$inst getName]/[[$term getMTerm] getName]]]
        }
    }
}
foreach item $eco2_connect {
    lassign $item name pin net
    lappend pins [list $name/$pin [get_pins $name/$pin]]
}
lappend new_path_lines [format "%-48s %s" pin [join [lmap scene [scenes] {format "%17s" "$scene setup/hold"}] " "]]
foreach item $pins {
    lassign $item label pin
    set cells {}
    foreach scene [scenes] {
        set setup [through_slack $pin max $scene]
        set hold [through_slack $pin min $scene]
        if {$setup eq "" || $hold eq ""} {
            error "eco2: no timed path through $label in $scene"
        }
        lappend cells [format "%8.3f/%8.3f" $setup $hold]
        if {$worst_setup eq "" || $setup < $worst_setup} {
            set worst_setup $setup
        }
        if {$worst_hold eq "" || $hold < $worst_hold} {
            set worst_hold $hold
        }
    }
    lappend new_path_lines [format "%-48s %s" $label [join $cells " "]]
}
set channel [open [report_file new_paths.rpt] w]
puts $channel [join $new_path_lines \n]
close $channel
foreach item $eco2_connect {
    lassign $item name pin net
    report_checks -through [get_pins $name/$pin] -path_delay max -scenes func_slow -format full_clock_expanded \
        -fields {slew cap fanout} -digits 3 >> [report_file new_paths_worst.rpt]
}

set counts [dict create added 0 removed 0 changed 0]
foreach line $base_changes {
    dict incr counts [lindex $line 0]
}
report_scenes [list cells_added [dict get $counts added] cells_removed [dict get $counts removed] \
    cells_changed [dict get $counts changed] base_changes [llength $base_changes] spares_used [llength $spare_cells] \
    nets_rerouted [llength $rerouted] drc_markers $markers antenna_nets $antenna_nets wiring_faults $wiring_faults \
    new_path_setup_wns $worst_setup new_path_hold_wns $worst_hold new_paths [llength $pins] \
    {*}[group_slacks {}] {*}[core_cell_figures]]

# libraries of each corner; a partition is read as its netlist, never as its timing view
set timing_platform [file join $::env(FLOW_HOME) platforms ihp-sg13g2 lib]
set timing_libraries {
    slow_1p08V_125C {sg13g2_stdcell_slow_1p08V_125C sg13g2_io_slow_1p08V_3p0V_125C
        RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C}
    typ_1p20V_25C {sg13g2_stdcell_typ_1p20V_25C sg13g2_io_typ_1p2V_3p3V_25C
        RM_IHPSG13_1P_256x64_c2_bm_bist_typ_1p20V_25C RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C}
    fast_1p32V_m40C {sg13g2_stdcell_fast_1p32V_m40C sg13g2_io_fast_1p32V_3p6V_m40C
        RM_IHPSG13_1P_256x64_c2_bm_bist_fast_1p32V_m55C RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C}
}

proc spef_file {folder corner} {
    file join $folder $corner.spef
}

# a SPEF for each {instance folder} in parasitics, the top's with an empty instance
proc read_parasitics {parasitics corner} {
    foreach {instance folder} $parasitics {
        if {$instance eq ""} {
            read_spef [spef_file $folder $corner]
        } else {
            read_spef -path $instance [spef_file $folder $corner]
        }
    }
}

# netlists in order (blocks first), linked under top, with the parasitics and the constraints of one
# mode and corner; without parasitics the clocks stay ideal
proc timing_session {top netlists blocks parasitics sdc mode corner} {
    catch {suppress_message STA 1212}
    foreach library [dict get $::timing_libraries $corner] {
        read_liberty [file join $::timing_platform $library.lib]
    }
    foreach netlist $netlists {
        read_verilog $netlist
    }
    link_design $top
    foreach instance $blocks {
        set cell [get_cells -quiet $instance]
        if {[llength $cell] != 1 || ![get_property $cell is_hierarchical]} {
            error "$instance is not linked to its netlist"
        }
    }
    set extracted [expr {[llength $parasitics] > 0}]
    if {$extracted} {
        read_parasitics $parasitics $corner
    }

    # the constraints take their mode and corner as the sign-off run gives them
    set ::env(SIGNOFF_MODE) $mode
    set ::env(SIGNOFF_CORNER) $corner
    set ::clock_tree_built $extracted
    uplevel #0 [list source $sdc]
    if {$extracted} {
        foreach clock [all_clocks] {
            if {![$clock is_virtual]} {
                set_propagated_clock $clock
            }
        }
        # loads that the constraints set on the ports after an arrival was asked for reach their nets only
        # once read again; a block's SPEF is read once, because a second reading under -path adds its
        # wire capacitance to the first
        set own {}
        foreach {instance folder} $parasitics {
            if {$instance eq ""} {
                lappend own $instance $folder
            }
        }
        read_parasitics $own $corner
        with_output_to_variable annotation report_parasitic_annotation
        puts $annotation
    }
}

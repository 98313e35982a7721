set design $::env(DESIGN)
set stage $::env(STAGE)
set stage_dir [file join $::env(DESIGN_BUILD) $stage]
set report_dir [file join $stage_dir reports]
file mkdir $report_dir

proc hook {name} {
    if {![info exists ::env(FLOW_HOOKS)]} {
        return
    }
    set script [file join $::env(FLOW_HOOKS) $name.tcl]
    if {[file exists $script]} {
        uplevel #0 [list source $script]
    }
}

proc read_libraries {} {
    foreach lib $::env(LIBS) {
        read_liberty $lib
    }
}

proc read_physical_libraries {} {
    read_lef $::env(TECH_LEF)
    read_lef $::env(CELL_LEF)
    foreach lef $::env(MACRO_LEFS) {
        read_lef $lef
    }
}

proc read_constraints {} {
    read_sdc $::env(SDC)
    source $::env(RC_FILE)
}

# a stage starts from the database of the stage before it
proc load_stage {previous} {
    read_libraries
    read_db [file join $::env(DESIGN_BUILD) $previous $::design.odb]
    read_constraints
    hook after_load
}

proc load_netlist {netlist} {
    read_physical_libraries
    read_libraries
    read_verilog $netlist
    link_design $::design
    read_constraints
    hook after_load
}

# odb for the next stage, DEF for other tools and sign-off
proc save_stage {args} {
    write_db [file join $::stage_dir $::design.odb]
    write_def [file join $::stage_dir $::design.def]
    if {"-netlist" in $args} {
        write_verilog [file join $::stage_dir $::design.v]
    }
}

proc report_file {name} {
    file join $::report_dir $name
}

# settings and figures of a stage as one flat JSON object, for the floorplan check and the run table
proc json_value {value} {
    if {[string is integer -strict $value]} {
        return $value
    }
    if {[string is double -strict $value]} {
        return [format %.4f $value]
    }
    if {[llength $value] != 1} {
        return "\[[join [lmap item $value {json_value $item}] {, }]\]"
    }
    return "\"[string map {\\ \\\\ \" \\\"} $value]\""
}

proc write_figures {file pairs} {
    set lines [lmap {name value} $pairs {string cat "  \"$name\": " [json_value $value]}]
    set channel [open $file w]
    puts $channel "\{\n[join $lines ",\n"]\n\}"
    close $channel
}

proc block {} {
    ord::get_db_block
}

proc microns {dbu} {
    expr {double($dbu) / [[block] getDbUnitsPerMicron]}
}

proc dbu {microns} {
    expr {round($microns * [[block] getDbUnitsPerMicron])}
}

# instances of block masters whose names match a pattern, in natural order of their names
proc macros_matching {pattern} {
    set found {}
    foreach inst [[block] getInsts] {
        if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
            lappend found [list [$inst getName] $inst]
        }
    }
    lmap pair [lsort -dictionary -index 0 $found] {lindex $pair 1}
}

# timing and size of the design as it stands, into the stage's reports and figures
proc report_stage {{settings {}}} {
    set figures $settings
    report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {slew cap input_pins fanout} \
        -digits 3 > [report_file setup.rpt]
    report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -digits 3 > [report_file hold.rpt]
    report_check_types -max_slew -max_capacitance -max_fanout -violators > [report_file limits.rpt]
    report_design_area > [report_file area.rpt]
    lappend figures wns [sta::worst_slack -max] tns [sta::total_negative_slack -max] \
        hold_wns [sta::worst_slack -min] hold_tns [sta::total_negative_slack -min]

    # lockup latches borrow time and read as zero slack, so the edge-triggered ends are also given apart
    set worst ""
    foreach pin [all_registers -edge_triggered -data_pins] {
        set slack [get_property $pin slack_max]
        if {$slack ne "" && ($worst eq "" || $slack < $worst)} {
            set worst $slack
            set worst_pin [get_full_name $pin]
        }
    }
    if {$worst ne ""} {
        lappend figures register_wns $worst register_wns_pin $worst_pin
    }
    set cells 0
    set buffers 0
    set area 0.0
    foreach inst [[block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} {
            continue
        }
        incr cells
        if {[string match *_buf_* [$master getName]]} {
            incr buffers
        }
        set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
    set rows 0.0
    foreach row [[block] getRows] {
        set box [$row getBBox]
        set rows [expr {$rows + [microns [$box dx]] * [microns [$box dy]]}]
    }
    lappend figures cells $cells buffers $buffers cell_area $area row_area $rows \
        utilization [expr {$area / $rows}]
    write_figures [file join $::stage_dir figures.json] $figures
}

# behind the tree: both timed modes, each at the slow and the fast corner
set timed_modes {func shift}
set timed_corners {slow fast}

proc read_mode_constraints {} {
    set saved [expr {[info exists ::env(MODE)] ? $::env(MODE) : ""}]
    foreach mode $::timed_modes {
        set ::env(MODE) $mode
        read_sdc -mode $mode $::env(SDC)
    }
    if {$saved eq ""} {
        unset ::env(MODE)
    } else {
        set ::env(MODE) $saved
    }
    set_mode [lindex $::timed_modes 0]
}

proc load_stage_scenes {previous} {
    set libraries [dict create slow $::env(LIBS) fast $::env(LIBS_FAST)]
    foreach corner $::timed_corners {
        foreach lib [dict get $libraries $corner] {
            read_liberty $lib
        }
    }
    read_db [file join $::env(DESIGN_BUILD) $previous $::design.odb]
    set ::clock_tree_built [expr {$previous ni {floorplan scan grid global_place stitch place}}]
    read_mode_constraints
    foreach mode $::timed_modes {
        foreach corner $::timed_corners {
            define_scene ${mode}_$corner -mode $mode -liberty [dict get $libraries $corner]
        }
    }
    set_mode [lindex $::timed_modes 0]
    source $::env(RC_FILE)
    hook after_load
}

proc scenes {} {
    set names {}
    foreach mode $::timed_modes {
        foreach corner $::timed_corners {
            lappend names ${mode}_$corner
        }
    }
    return $names
}

# setup and hold of every scene, the worst of each kind, and the figures that the run table keeps
proc report_scenes {{settings {}}} {
    set figures $settings
    set worst_setup ""
    set worst_hold ""
    set setup_total 0.0
    set hold_total 0.0
    foreach scene [scenes] {
        set setup [sta::worst_slack -max -scene $scene]
        set hold [sta::worst_slack -min -scene $scene]
        set setup_tns [sta::total_negative_slack -max -scene $scene]
        set hold_tns [sta::total_negative_slack -min -scene $scene]
        lappend figures setup_$scene $setup hold_$scene $hold
        if {$worst_setup eq "" || $setup < $worst_setup} {
            set worst_setup $setup
        }
        if {$worst_hold eq "" || $hold < $worst_hold} {
            set worst_hold $hold
        }
        set setup_total [expr {min($setup_total, $setup_tns)}]
        set hold_total [expr {min($hold_total, $hold_tns)}]
        report_checks -scenes $scene -path_delay max -group_path_count 10 -format full_clock_expanded \
            -fields {slew cap input_pins fanout} -digits 3 > [report_file setup_$scene.rpt]
        report_checks -scenes $scene -path_delay min -group_path_count 10 -format full_clock_expanded \
            -digits 3 > [report_file hold_$scene.rpt]
    }
    lappend figures wns $worst_setup tns $setup_total hold_wns $worst_hold hold_tns $hold_total
    report_check_types -max_slew -max_capacitance -max_fanout -violators > [report_file limits.rpt]
    report_design_area > [report_file area.rpt]

    # lockup latches borrow time and read as zero slack, so the edge-triggered ends are also given apart
    set worst ""
    foreach pin [all_registers -edge_triggered -data_pins] {
        set slack [get_property $pin slack_max]
        if {$slack ne "" && ($worst eq "" || $slack < $worst)} {
            set worst $slack
            set worst_pin [get_full_name $pin]
        }
    }
    if {$worst ne ""} {
        lappend figures register_wns $worst register_wns_pin $worst_pin
    }
    write_figures [file join $::stage_dir figures.json] [concat $figures [size_figures]]
}

# cells without macros and fillers, their buffers and area, and the share of the rows that they take
proc size_figures {} {
    set cells 0
    set buffers 0
    set fillers 0
    set area 0.0
    foreach inst [[block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} {
            continue
        }
        if {[$master isFiller]} {
            incr fillers
            continue
        }
        incr cells
        if {[string match *_buf_* [$master getName]]} {
            incr buffers
        }
        set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
    set rows 0.0
    foreach row [[block] getRows] {
        set box [$row getBBox]
        set rows [expr {$rows + [microns [$box dx]] * [microns [$box dy]]}]
    }
    list cells $cells buffers $buffers fillers $fillers cell_area $area row_area $rows utilization [expr {$area / $rows}]
}

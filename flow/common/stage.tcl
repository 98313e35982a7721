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

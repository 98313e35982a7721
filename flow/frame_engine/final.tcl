source [file join [file dirname [info script]] .. common stage.tcl]

load_stage_scenes fill

# the routed layout as sign-off reads it: DEF, netlist and database, written before extraction
save_stage -netlist
write_verilog -include_pwr_gnd [file join $stage_dir ${design}_power.v]
foreach mode $timed_modes {
    write_sdc -mode $mode [file join $stage_dir ${design}_$mode.sdc]
}

# checks of the routed metal
set wiring_faults [check_wiring]
set antenna_nets [check_antennas -report_file [report_file antenna.rpt]]
foreach net {VDD VSS} {
    check_power_grid -net $net -error_file [report_file $net.grid.rpt]
}
check_placement -verbose -report_file_name [report_file placement.rpt]

# timing on extracted wires, with the kit's extraction rules
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef [file join $stage_dir $design.spef]
read_spef [file join $stage_dir $design.spef]

set leads {}
foreach macro [get_cells -hierarchical *strip*.u_sram.u_macro] {
    set strip [string range [get_full_name $macro] 0 [string first .u_sram [get_full_name $macro]]-1]
    set macro_clock [get_property [get_pins [get_full_name $macro]/A_CLK] arrival_max_rise]
    set sum 0.0
    set captures [get_pins $strip.read_data*/CLK]
    foreach pin $captures {
        set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
    }
    lappend leads [expr {$sum / [llength $captures] - $macro_clock}]
}
set latest ""
set earliest ""
foreach pin [all_registers -rise_clock [all_clocks] -edge_triggered -clock_pins] {
    if {[get_property [get_cells -of_objects $pin] is_macro]} {
        continue
    }
    set late [get_property $pin arrival_max_rise]
    if {$late eq ""} {
        continue
    }
    if {$latest eq "" || $late > $latest} {
        set latest $late
    }
    if {$earliest eq "" || $late < $earliest} {
        set earliest $late
    }
}
foreach scene [scenes] {
    report_clock_skew -scenes $scene -digits 3 >> [report_file skew.rpt]
}
report_clock_latency -digits 3 > [report_file latency.rpt]

report_scenes [list wiring_faults $wiring_faults antenna_nets $antenna_nets \
    macro_lead_min [tcl::mathfunc::min {*}$leads] macro_lead_max [tcl::mathfunc::max {*}$leads] \
    slow_latency_min $earliest slow_latency_max $latest slow_latency_spread [expr {$latest - $earliest}]]

source [file join [file dirname [info script]] .. common stage.tcl]
source [file join [file dirname [info script]] figures.tcl]

load_stage_scenes fill

# the routed layout as sign-off reads it: DEF, netlist and database, written before extraction
save_stage -netlist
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
set clocks [clock_figures func_slow]
foreach scene [scenes] {
    report_clock_skew -scenes $scene -digits 3 >> [report_file skew.rpt]
}

report_scenes [list wiring_faults $wiring_faults antenna_nets $antenna_nets {*}$clocks {*}[group_slacks {}] \
    {*}[core_cell_figures]]

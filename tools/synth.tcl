set top $env(SYNTH_TOP)
set out $env(SYNTH_OUT)
file mkdir $out

set_thread_count $env(SYNTH_THREADS)

# libraries, slow corner; the first sets the units, so macros come last
foreach lib $env(SYNTH_LIBS) {
    read_liberty $lib
}
read_lef -tech $env(SYNTH_TECH_LEF)
foreach lef $env(SYNTH_LEFS) {
    read_lef -library $lef
}

foreach pattern $env(SYNTH_DONT_USE) {
    set_dont_use -quiet $pattern
}

# registers stay as written, so that the rtl check of sign-off and the scan list see them all
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_rtl -top $top {*}$env(SYNTH_FILES)
link_design $top

# instantiated clock gates stay, also those whose enable is constant
foreach pattern $env(SYNTH_KEEP_GATES) {
    set gates [get_cells -quiet -hierarchical -filter "ref_name =~ $pattern"]
    if {[llength $gates]} {
        set_dont_touch $gates
    }
}

read_sdc -read_dir /opt/signoff $env(SYNTH_SDC)

synthesize -stages $out/stages
report_results > $out/results.rpt
report_cell_usage > $out/cells.rpt
report_checks -path_count 20 -digits 3 > $out/paths.rpt
report_wns -digits 3 > $out/wns.rpt
write_netlist $out/$top.v

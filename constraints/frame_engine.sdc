# mode: func and shift for sign-off, flow while the layout is built
set mode flow
if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
} elseif {[info exists ::SIGNOFF_MODE]} {
    set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(MODE)]} {
    set mode $::env(MODE)
}
if {$mode ni {func shift flow}} {
    error "frame_engine.sdc: unknown mode $mode"
}

# core clock: the specification's period, or a grade's from CORE_PERIOD; setup uncertainty 3% of it
set func_period 8.47
if {[info exists ::env(CORE_PERIOD)]} {
    set func_period $::env(CORE_PERIOD)
} elseif {[info exists ::CORE_PERIOD]} {
    set func_period $::CORE_PERIOD
}
if {$mode eq "shift"} {
    set period 50.0
    set setup_uncertainty 1.5
} else {
    set period $func_period
    set setup_uncertainty [format %.4f [expr {0.03 * $func_period}]]
}
create_clock -name core_clk -period $period [get_ports core_clk]
set_clock_uncertainty -setup $setup_uncertainty [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# test controls
if {$mode in {func flow}} {
    # mission mode: the reset synchronizer is in use, not its bypass
    set_case_analysis 0 [get_ports test_mode]
}
if {$mode eq "func"} {
    # mission mode: flops take their functional data; the flow leaves this free so that shift paths get hold repair
    set_case_analysis 0 [get_ports scan_en]
}
if {$mode eq "shift"} {
    # the tester holds the reset bypass on while it shifts
    set_case_analysis 1 [get_ports test_mode]
    # the tester holds scan enable on while it shifts
    set_case_analysis 1 [get_ports scan_en]
    # the tester holds the reset off while it shifts
    set_case_analysis 1 [get_ports core_rst_n]
}

# drivers and loads at the boundary
if {![info exists ::env(VIEW_SDC)]} {
    set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 0.02 [all_outputs]
set_max_fanout 8 [current_design]

# frame-store outputs
# the SRAM's Liberty gives its 64 fF output limit in farads, where the library counts picofarads, so it
# reads as zero and no load meets it; the datasheet's limit is held here instead
set_max_capacitance 0.064 [get_pins */A_DOUT*]

# port budgets
# both sides of every registered port are flops beside their pins, so each side gets half the period,
# counted from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]
set port_max [expr {0.5 * $period}]
set port_min 0.0

proc budget_inputs {ports} {
    set_input_delay {*}$::outside -max $::port_max $ports
    set_input_delay {*}$::outside -min $::port_min $ports
}

proc budget_outputs {ports} {
    set_output_delay {*}$::outside -max $::port_max $ports
    set_output_delay {*}$::outside -min $::port_min $ports
}

# write interface
budget_inputs [get_ports {wr_valid wr_strip[*] wr_row[*] wr_data[*]}]
budget_outputs [get_ports wr_ready]

# job interface and its configuration
budget_inputs [get_ports {job_valid job_count[*] job_row0[*] job_row1[*] job_row2[*] job_row3[*] cfg_max_flip_weight[*]}]
budget_outputs [get_ports job_ready]

# result interface
budget_outputs [get_ports {res_valid res_decoded res_weight[*] res_copies[*] res_data[*]}]

# reset, released by a flop of the top's own reset synchronizer
budget_inputs [get_ports core_rst_n]

# scan chains, which join the top's segments through flops on both sides
budget_inputs [get_ports {scan_in[*]}]
budget_outputs [get_ports {scan_out[*]}]

# test mode and scan enable come from pads and stand still in each timed mode; they get the whole cycle
# for their fan-out trees
set_input_delay {*}$outside -max 0.0 [get_ports {test_mode scan_en}]
set_input_delay {*}$outside -min 0.0 [get_ports {test_mode scan_en}]

# mode: func and shift for sign-off, flow while the layout is built (func with scan_en left free, so
# that shift paths get hold repair)
if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
} elseif {[info exists ::SIGNOFF_MODE]} {
    set mode $::SIGNOFF_MODE
} elseif {[info exists ::MODE]} {
    set mode $::MODE
} elseif {[info exists ::env(MODE)]} {
    set mode $::env(MODE)
} else {
    set mode flow
}
if {$mode ni {func shift flow}} {
    error "goslarite_chip.sdc: unknown mode $mode"
}

set frame_inputs [get_ports {frame_data[*] frame_valid frame_start}]
set msg_outputs [get_ports {msg_data[*] msg_valid msg_start}]

# clocks: the specification's core period, or a grade's from CORE_PERIOD
set func_period 8.47
if {[info exists ::env(CORE_PERIOD)]} {
    set func_period $::env(CORE_PERIOD)
} elseif {[info exists ::CORE_PERIOD]} {
    set func_period $::CORE_PERIOD
}
if {$mode eq "shift"} {
    set core_period 50.0
} else {
    set core_period $func_period
}
create_clock -name core_clk -period $core_period [get_ports core_clk]

if {$mode ne "shift"} {
    create_clock -name frame_clk -period 10.0 [get_ports frame_clk]
    create_clock -name spi_sclk -period 50.0 [get_ports spi_sclk]
    set link_master [get_ports frame_clk]
} else {
    set link_master [get_ports core_clk]
}

# msg_clk is frame_clk forwarded through its output pad, and the message link counts from that pin
create_generated_clock -name msg_clk -source $link_master -divide_by 1 [get_ports msg_clk]

# behind the tree every clock is timed through it
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# uncertainty, 3% of each period for setup
set_clock_uncertainty -hold 0.05 [all_clocks]
if {$mode ne "shift"} {
    set_clock_uncertainty -setup [format %.4f [expr {0.03 * $core_period}]] [get_clocks core_clk]
    set_clock_uncertainty -setup 0.30 [get_clocks {frame_clk msg_clk}]
    set_clock_uncertainty -setup 1.5 [get_clocks spi_sclk]
} else {
    set_clock_uncertainty -setup 1.5 [all_clocks]
}

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# test mode pins
# each is held at its port and at its pad's core side as well, because the input pad's pad pin is
# bidirectional and a search that follows the netlist carries no constant through it
set test_mode_pins [list [get_ports test_mode] [get_pins u_pad_test_mode.u_cell/p2c]]
set scan_en_pins [list [get_ports scan_en] [get_pins u_pad_scan_en.u_cell/p2c]]
if {$mode eq "shift"} {
    # the tester holds test_mode high while the chains shift, so every flop runs on core_clk
    set_case_analysis 1 $test_mode_pins
    # the tester holds scan_en high while the chains shift
    set_case_analysis 1 $scan_en_pins
} else {
    # test_mode is low in mission mode, so the clock muxes pass the link and spi clocks
    set_case_analysis 0 $test_mode_pins
}
if {$mode eq "func"} {
    # scan_en is low in mission mode, so flops take their functional data
    set_case_analysis 0 $scan_en_pins
}

# board drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 10.0 [all_outputs]

# the tag SRAMs' outputs drive at most 64 fF by their datasheet, which their Liberty misstates
set_max_capacitance 0.064 [get_pins u_search.u_tag_*.u_macro/A_DOUT*]

if {$mode ne "shift"} {

    # frame link, valid 2.0 ns either side of the rising edge at the pads
    set_input_delay -clock frame_clk -max 8.0 $frame_inputs
    set_input_delay -clock frame_clk -min 2.0 $frame_inputs

    # message link, launched on the falling edge, 2.0 ns setup and 1.0 ns hold at the receiver
    set_output_delay -clock msg_clk -max 2.0 $msg_outputs
    set_output_delay -clock msg_clk -min -1.0 $msg_outputs

    # spi mode 0, 45% of the sclk period each way
    set_input_delay -clock spi_sclk -max 22.5 [get_ports {spi_mosi spi_cs_n}]
    set_input_delay -clock spi_sclk -min 22.5 [get_ports {spi_mosi spi_cs_n}]
    set_output_delay -clock spi_sclk -max 22.5 [get_ports spi_miso]
    set_output_delay -clock spi_sclk -min 0.0 [get_ports spi_miso]

    # scan inputs carry no data in func, where scan_en deselects the scan data pins that they reach, so
    # they are bounded as asynchronous inputs, at one core period
    set_max_delay $core_period -ignore_clock_latency -from [get_ports {scan_in[*]}]
    # the scan data pins that scan_in reaches are not selected in func, so hold does not apply
    set_false_path -hold -from [get_ports {scan_in[*]}]

    # asynchronous ports
    # frame_ready is a level that the sender synchronizes, so only its delay to the pin is bounded
    set_max_delay 8.0 -ignore_clock_latency -to [get_ports frame_ready]
    # frame_ready has no hold relation to any clock at the sender
    set_false_path -hold -to [get_ports frame_ready]
    # msg_ready enters a two-flop synchronizer on the link clock
    set_max_delay 8.0 -ignore_clock_latency -from [get_ports msg_ready]
    # msg_ready is sampled by a synchronizer, so hold against the link clock does not apply
    set_false_path -hold -from [get_ports msg_ready]
    # rst_n asserts asynchronously and is released through synchronizers in each domain; its assertion
    # also reaches the flops through the synchronizers' output gates, and must do so within its 20 ns
    # minimum low time
    set_max_delay 20.0 -ignore_clock_latency -from [get_ports rst_n]
    # rst_n release is retimed by the reset synchronizers, so hold does not apply
    set_false_path -hold -from [get_ports rst_n]

    # clock domain crossings
    # core and link clocks meet only at two-flop synchronizers, Gray pointers and held FIFO words, so
    # the skew among pointer bits must stay under one core period
    set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks frame_clk]
    # the same crossing seen from the link side
    set_max_delay $core_period -ignore_clock_latency -from [get_clocks frame_clk] -to [get_clocks core_clk]
    # synchronized crossings have no hold relation between the asynchronous clocks
    set_false_path -hold -from [get_clocks core_clk] -to [get_clocks frame_clk]
    # the same hold reason for the link-to-core direction
    set_false_path -hold -from [get_clocks frame_clk] -to [get_clocks core_clk]
    # spi requests and acknowledges are toggles into synchronizers, with the address and data held
    # until acknowledged
    set_max_delay $core_period -ignore_clock_latency -from [get_clocks spi_sclk] -to [get_clocks core_clk]
    # the acknowledge toggle, read data and the armed flag going to the sclk side
    set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks spi_sclk]
    # spi_cs_n also enters the core's synchronizer for the armed flag, and its bound counts from the
    # sclk edge behind its input delay
    set_max_delay [expr {22.5 + $core_period}] -ignore_clock_latency -from [get_ports spi_cs_n] -to [get_clocks core_clk]
    # handshake crossings have no hold relation between the asynchronous clocks
    set_false_path -hold -from [get_clocks spi_sclk] -to [get_clocks core_clk]
    # the same hold reason for the core-to-sclk direction
    set_false_path -hold -from [get_clocks core_clk] -to [get_clocks spi_sclk]

} else {

    # every port shifts on core_clk, 40% of the period each way and 10% held
    set shift_inputs [get_ports {frame_data[*] frame_valid frame_start spi_mosi spi_cs_n scan_in[*]}]
    set_input_delay -clock core_clk -max [expr {0.40 * $core_period}] $shift_inputs
    set_input_delay -clock core_clk -min [expr {0.10 * $core_period}] $shift_inputs
    set_output_delay -clock core_clk -max [expr {0.40 * $core_period}] [get_ports {spi_miso scan_out[*]}]
    set_output_delay -clock core_clk -min 0.0 [get_ports {spi_miso scan_out[*]}]
    set_output_delay -clock msg_clk -max [expr {0.40 * $core_period}] $msg_outputs
    set_output_delay -clock msg_clk -min 0.0 $msg_outputs

    # asynchronous ports
    # frame_ready is a level that the sender synchronizes, so only its delay to the pin is bounded
    set_max_delay 20.0 -ignore_clock_latency -to [get_ports frame_ready]
    # frame_ready has no hold relation to any clock at the sender
    set_false_path -hold -to [get_ports frame_ready]
    # msg_ready enters a two-flop synchronizer, here clocked from core_clk
    set_max_delay 20.0 -ignore_clock_latency -from [get_ports msg_ready]
    # msg_ready is sampled by a synchronizer, so hold does not apply
    set_false_path -hold -from [get_ports msg_ready]
    # rst_n is held high while chains shift and reaches every flop through the bypassed synchronizers
    set_max_delay 20.0 -ignore_clock_latency -from [get_ports rst_n]
    # rst_n does not change while the shift clock runs, so hold does not apply
    set_false_path -hold -from [get_ports rst_n]
}

source [file join [file dirname [info script]] .. common stage.tcl]

load_stage_scenes place

set signal_layers Metal2-TopMetal1
set clock_layers Metal2-TopMetal1
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement

# clock tree
# the library's fan-out limit of 8 binds the leaves as well, and the trunk crosses the channels
# between strips, which are up to 640 um apart
set cluster_size 8
set buffer_distance 160.0
set tree_options {}
hook cts
clock_tree_synthesis -sink_clustering_size $cluster_size -distance_between_buffers $buffer_distance {*}$tree_options

# registers that a gate or a port clocks straight, with no buffer of the tree between, get one
set tree_buffer sg13g2_buf_4
set unbuffered {}
foreach pin [all_registers -clock_pins] {
    set net [get_nets -of_objects $pin]
    set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {![llength $drivers]} {
        dict set unbuffered [get_full_name $net] 1
        continue
    }
    set cell [get_property [get_cells -of_objects [lindex $drivers 0]] ref_name]
    if {![string match *_buf_* $cell] && ![string match *_inv_* $cell]} {
        dict set unbuffered [get_full_name $net] 1
    }
}
set index 0
foreach net [dict keys $unbuffered] {
    insert_buffer -buffer_cell $tree_buffer -net [get_nets $net] -buffer_name clock_leaf_$index -net_name clock_leaf_$index
    incr index
}
puts "clock nets given a leaf buffer: $index"

# frame-store read path
# the SRAM's clock to output takes 6.48 ns of the 8.47 ns period, so each strip's macro is clocked a
# little ahead of the capture flops at its outputs: where the tree left the capture gate no later than
# the macro, one buffer delays the gate's clock
set capture_lead 0.05
set capture_buffer sg13g2_buf_2
set capture_buffers 0
set_propagated_clock [all_clocks]
foreach macro [get_cells -hierarchical *strip*.u_sram.u_macro] {
    set strip [string range [get_full_name $macro] 0 [string first .u_sram [get_full_name $macro]]-1]
    set macro_clock [get_property [get_pins [get_full_name $macro]/A_CLK] arrival_max_rise]
    set gate_pin [get_pins $strip.u_capture_gate.u_cell/CLK]
    set captures [get_pins $strip.read_data*/CLK]
    set sum 0.0
    foreach pin $captures {
        set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
    }
    set lead [expr {$sum / [llength $captures] - $macro_clock}]
    if {$lead < $capture_lead} {
        insert_buffer -buffer_cell $capture_buffer -load_pins $gate_pin -buffer_name capture_delay_$capture_buffers \
            -net_name capture_delay_$capture_buffers
        incr capture_buffers
    }
}

# port budgets now count from the tree's mean arrival
set ::clock_tree_built 1
read_mode_constraints
detailed_placement
global_connect
check_placement -verbose -report_file_name [report_file placement.rpt]
estimate_parasitics -placement

# latency of the macros against their capture flops, and of the registers
set lines {}
set leads {}
foreach macro [get_cells -hierarchical *strip*.u_sram.u_macro] {
    set strip [string range [get_full_name $macro] 0 [string first .u_sram [get_full_name $macro]]-1]
    set macro_clock [get_property [get_pins [get_full_name $macro]/A_CLK] arrival_max_rise]
    set sum 0.0
    set captures [get_pins $strip.read_data*/CLK]
    foreach pin $captures {
        set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
    }
    set capture_clock [expr {$sum / [llength $captures]}]
    lappend leads [expr {$capture_clock - $macro_clock}]
    lappend lines [format "%-40s macro %.3f ns  capture flops %.3f ns  lead %.3f ns" $strip $macro_clock $capture_clock \
        [expr {$capture_clock - $macro_clock}]]
}
set channel [open [report_file macro_clocks.rpt] w]
puts $channel [join $lines \n]
close $channel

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

save_stage
report_scenes [list cluster_size $cluster_size buffer_distance $buffer_distance tree_options $tree_options \
    leaf_buffers_added $index capture_buffers $capture_buffers \
    macro_lead_min [tcl::mathfunc::min {*}$leads] macro_lead_max [tcl::mathfunc::max {*}$leads] \
    slow_latency_min $earliest slow_latency_max $latest slow_latency_spread [expr {$latest - $earliest}]]

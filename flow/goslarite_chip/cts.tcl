source [file join [file dirname [info script]] .. common stage.tcl]
source [file join [file dirname [info script]] clock_tree.tcl]
source [file join [file dirname [info script]] figures.tcl]

load_stage_scenes place

set signal_layers Metal2-TopMetal1
set clock_layers Metal2-TopMetal1
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement

# clock trees from the pads; the core tree takes the partition's clock pin with the insertion delay that
# its timing view gives, so that the top's registers meet the partition's
set tree_options {}
hook cts
set tree_nets [build_clock_trees {*}$tree_options]

# tag SRAM read path: the SRAM's clock to output takes 6.48 ns of the 8.47 ns period, so the macro is
# clocked ahead of the capture flops at its outputs; where the tree left the capture flops less than
# this lead behind the macro, their leaf nets get one buffer each
set capture_lead 0.15
set capture_buffer sg13g2_buf_2
set capture_buffers 0
set_propagated_clock [all_clocks]
estimate_parasitics -placement
foreach {macro captures} {u_search.u_tag_even.u_macro u_search.even_capture* u_search.u_tag_odd.u_macro u_search.odd_capture*} {
    set macro_clock [get_property [get_pins $macro/A_CLK] arrival_max_rise]
    set capture_pins [get_pins $captures/CLK]
    if {[mean_arrival $capture_pins] - $macro_clock >= $capture_lead} {
        continue
    }
    set leaf_nets [dict create]
    foreach pin $capture_pins {
        dict lappend leaf_nets [get_full_name [get_nets -of_objects $pin]] $pin
    }
    dict for {net loads} $leaf_nets {
        insert_buffer -buffer_cell $capture_buffer -load_pins $loads -buffer_name capture_delay_$capture_buffers \
            -net_name capture_delay_$capture_buffers
        incr capture_buffers
    }
}

# port budgets and the propagated clocks of both modes now follow the tree
set ::clock_tree_built 1
read_mode_constraints
detailed_placement
estimate_parasitics -placement

# limits, then setup with slack in hand for the routes to come, then hold at both corners and in both
# modes; the SRAMs' inputs want 0.1 ns of hold in hand at sign-off
set setup_margin 0.2
set hold_margin 0.1
hook repair
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_connect
check_placement -verbose -report_file_name [report_file placement.rpt]
estimate_parasitics -placement

# latencies, skew and the stage's figures
set clocks [clock_figures func_slow]
foreach scene [scenes] {
    report_clock_skew -scenes $scene -digits 3 >> [report_file skew.rpt]
}

save_stage -netlist
report_scenes [list tree_nets $tree_nets tree_options $tree_options capture_buffers $capture_buffers \
    setup_margin $setup_margin hold_margin $hold_margin {*}$clocks {*}[group_slacks {}] {*}[core_cell_figures]]

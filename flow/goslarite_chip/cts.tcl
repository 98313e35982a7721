source [file join [file dirname [info script]] .. common stage.tcl]
source [file join [file dirname [info script]] clock_tree.tcl]
source [file join [file dirname [info script]] figures.tcl]
source [file join [file dirname [info script]] flat_balance.tcl]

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

# clock-gated and falling-edge branches tapped elsewhere on the core tree, to within a tenth of a
# nanosecond of the mean of the top's registers that hang on the tree itself; the project's clock
# report holds every register of both levels to 0.5 ns of one mean
set branch_bar 0.1
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set plain_pins [plain_register_pins core_clk]
set plain_mean [mean_latency $plain_pins core_clk]
puts [format "plain registers of core_clk: %d, mean latency %.3f ns" [llength $plain_pins] $plain_mean]
set branch_moves [balance_branches core_clk $plain_pins $branch_bar 4]
if {[info exists ::env(BALANCE_PULL_LATCHES)]} {
    set pulled [pull_latches core_clk $plain_pins $branch_bar $::env(BALANCE_PULL_LATCHES)]
    puts "lockup latches moved beside their clock taps: $pulled"
}
if {[info exists ::env(BALANCE_DELAY_CELL)]} {
    set latch_delays [delay_early_latches core_clk $plain_pins $branch_bar $::env(BALANCE_DELAY_CELL) 8]
    puts "delay buffers before early lockup latches: $latch_delays"
}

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

# partition: its registers sit behind its own tree, whose insertion delay its view gives on the clock
# pin, and the top's registers at its ports must meet them there, or hold across the boundary fails
# where the top's capture flops are late. The tree builder leaves the pin early, so buffers in front of
# the pin delay it until the partition's registers meet the mean of the top's boundary registers
proc partition_insertion {} {
    foreach lib $::env(LIBS) {
        if {[string match *frame_engine* [file tail $lib]]} {
            set channel [open $lib]
            set text [read $channel]
            close $channel
            set values [regexp -all -inline {timing_type : (?:min|max)_clock_tree_path;\s*cell_rise\([^)]*\) \{\s*values\("([0-9.]+)} $text]
            set delays [lmap {match value} $values {set value}]
            if {[llength $delays]} {
                return [expr {[tcl::mathop::+ {*}$delays] / [llength $delays]}]
            }
        }
    }
    return 0.0
}
proc boundary_clock_pins {} {
    set partition [[block] findInst u_frame_engine]
    set pins {}
    foreach term [$partition getITerms] {
        set net [$term getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
            continue
        }
        foreach other [$net getITerms] {
            set inst [$other getInst]
            if {$inst eq $partition || ![string match sg13g2_sdfrbp* [[$inst getMaster] getName]]} {
                continue
            }
            if {([$term isOutputSignal] && [[$other getMTerm] getName] eq "D") ||
                ([$term isInputSignal] && [$other isOutputSignal])} {
                lappend pins [get_pins [$inst getName]/CLK]
            }
        }
    }
    return $pins
}
set insertion [partition_insertion]
set boundary_pins [boundary_clock_pins]
set partition_delay_cell sg13g2_buf_4
set partition_delays 0
set partition_tap ""
set flat_worst ""
estimate_parasitics -placement
if {[info exists ::env(PARTITION_CLOCK_OFFSETS)]} {
    # the partition's own registers known from its routed netlist: its pin is placed for the least
    # spread of both levels flat, which puts the partition's registers ahead of the top's, since its
    # falling-edge flops take the clock pad's slow falling edge
    set extra_delays [expr {[info exists ::env(PARTITION_CLOCK_EXTRA_DELAYS)] ? $::env(PARTITION_CLOCK_EXTRA_DELAYS) : 0}]
    lassign [place_partition_clock core_clk [read_partition_offsets $::env(PARTITION_CLOCK_OFFSETS)] \
        $partition_delay_cell 12 $extra_delays] partition_tap partition_delays flat_worst
} else {
    # a stand-in partition: its pin meets the mean of the top's boundary registers
    while {$partition_delays < 12 && [llength $boundary_pins]} {
        set gap [expr {[mean_arrival $boundary_pins] - [get_property [get_pins u_frame_engine/core_clk] arrival_max_rise] - $insertion}]
        if {$gap < 0.08} {
            break
        }
        insert_buffer -buffer_cell $partition_delay_cell -load_pins [get_pins u_frame_engine/core_clk] \
            -buffer_name partition_clock_delay_$partition_delays -net_name partition_clock_delay_$partition_delays
        incr partition_delays
        estimate_parasitics -placement
    }
}
set partition_gap [expr {[mean_arrival $boundary_pins] - [get_property [get_pins u_frame_engine/core_clk] arrival_max_rise] - $insertion}]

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
report_scenes [list tree_nets $tree_nets tree_options $tree_options plain_mean $plain_mean branch_moves $branch_moves capture_buffers $capture_buffers \
    partition_insertion $insertion boundary_registers [llength $boundary_pins] partition_delays $partition_delays \
    partition_tap $partition_tap flat_worst_estimate $flat_worst partition_gap $partition_gap \
    setup_margin $setup_margin hold_margin $hold_margin {*}$clocks {*}[group_slacks {}] {*}[core_cell_figures]]

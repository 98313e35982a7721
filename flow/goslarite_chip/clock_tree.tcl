# clock trees of the top, from the clock pads' core side; the placement's trial tree and the tree stage
# build them alike

set clock_pads {core_clk frame_clk spi_sclk}
set clock_tree_cells {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set clock_root_cell sg13g2_buf_16

# the library's fanout limit of 8 binds the tree too
set clock_cluster_size 8

# every net of the clock network: the pads' core-side nets and those behind the test clock muxes, the
# inverters of the falling-edge flops and the clock gates, since the tree builder gives a tree only to
# the nets that it is given
proc clock_network_nets {} {
    set found [dict create]
    set frontier [lmap pad $::clock_pads {[[[block] findInst u_pad_$pad.u_cell] findITerm p2c] getNet}]
    while {[llength $frontier]} {
        set next {}
        foreach net $frontier {
            if {[dict exists $found $net]} {
                continue
            }
            dict set found $net 1
            foreach term [$net getITerms] {
                if {![$term isInputSignal]} {
                    continue
                }
                set inst [$term getInst]
                set cell [[$inst getMaster] getName]
                set pin [[$term getMTerm] getName]
                set passes [expr {[string match *_inv_* $cell] || [string match *_buf_* $cell] ||
                    ([string match *_mux2_* $cell] && $pin ne "S") || ([string match *gcp* $cell] && $pin eq "CLK")}]
                if {!$passes} {
                    continue
                }
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend next [$output getNet]
                    }
                }
            }
        }
        set frontier $next
    }
    dict keys $found
}

# a net behind an inverter with no more sinks than a leaf takes gets no tree of its own: the inverter,
# sized up, drives its flops straight, so that the falling-edge launch flops of the message link sit
# as close to the link tree's leaves as the capture flops do
set small_net_inverter sg13g2_inv_4
proc small_inverted_net {net} {
    set driver ""
    set sinks 0
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} {
            set driver [[[$term getInst] getMaster] getName]
        } elseif {[$term isInputSignal]} {
            incr sinks
        }
    }
    expr {[string match *_inv_* $driver] && $sinks <= $::clock_cluster_size}
}

proc build_clock_trees {args} {
    set nets {}
    foreach net [clock_network_nets] {
        if {[small_inverted_net $net]} {
            foreach term [$net getITerms] {
                if {[$term isOutputSignal]} {
                    replace_cell [[$term getInst] getName] $::small_net_inverter
                }
            }
        } else {
            lappend nets [$net getName]
        }
    }
    clock_tree_synthesis -clk_nets $nets -buf_list $::clock_tree_cells -root_buf $::clock_root_cell \
        -sink_clustering_size $::clock_cluster_size {*}$args
    set_propagated_clock [all_clocks]
    return [llength $nets]
}

# the partition's fast view reads its result registers later than flat timing of both levels does,
# which found hold on the result port 0.05 ns short at the fast corner; the top's registers that take
# the partition's outputs therefore keep more hold in hand in every repair, in both modes
set partition_hold_extra 0.12
proc partition_capture_clock_pins {} {
    set partition [[block] findInst u_frame_engine]
    set pins {}
    foreach term [$partition getITerms] {
        if {![$term isOutputSignal] || [$term getNet] eq "NULL"} {
            continue
        }
        set frontier [list [$term getNet]]
        for {set depth 0} {$depth < 4 && [llength $frontier]} {incr depth} {
            set next {}
            foreach net $frontier {
                foreach load [$net getITerms] {
                    set inst [$load getInst]
                    set cell [[$inst getMaster] getName]
                    if {$inst eq $partition || ![$load isInputSignal]} {
                        continue
                    }
                    if {[string match sg13g2_sdfrbp* $cell] && [[$load getMTerm] getName] eq "D"} {
                        lappend pins [get_pins [$inst getName]/CLK]
                    } elseif {[string match *_buf_* $cell] || [string match *dlygate* $cell]} {
                        lappend next [[$inst findITerm X] getNet]
                    }
                }
            }
            set frontier $next
        }
    }
    return $pins
}
proc hold_in_hand_at_partition {} {
    set pins [partition_capture_clock_pins]
    foreach mode $::timed_modes {
        set_mode $mode
        set_clock_uncertainty -hold [expr {0.05 + $::partition_hold_extra}] $pins
    }
    set_mode [lindex $::timed_modes 0]
    return [llength $pins]
}

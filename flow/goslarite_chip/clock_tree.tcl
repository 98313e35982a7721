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

# latency of a register's active edge from its clock's edge, midway between early and late, at the
# slow corner of the main mode, as the project's clock report takes it: a falling-edge flop behind an
# inverter sees the rising edge of the inverter's output, which a small inverter delays more than the
# falling one
proc active_latency {pin clock} {
    set fall [sta::time_sta_ui [lindex [[lindex [get_clocks $clock] 0] waveform] 1]]
    with_output_to_variable text {report_arrival -scene [lindex [scenes] 0] -digits 4 $pin}
    foreach {- name edge early late} [regexp -all -inline {\((\S+) ([\^v])\) r (-?[0-9.]+):(-?[0-9.]+)} $text] {
        if {$name eq $clock} {
            return [expr {($early + $late) / 2.0 - ($edge eq "v" ? $fall : 0.0)}]
        }
    }
    return ""
}

# pins that the clock reaches only in another mode are left out
proc mean_latency {pins clock} {
    set sum 0.0
    set count 0
    foreach pin $pins {
        set latency [active_latency $pin $clock]
        if {$latency ne ""} {
            set sum [expr {$sum + $latency}]
            incr count
        }
    }
    if {!$count} {
        return ""
    }
    expr {$sum / $count}
}

# clock pins of the registers below a net, through the tree's buffers and inverters
proc tree_register_pins {net} {
    set pins {}
    set frontier [list $net]
    while {[llength $frontier]} {
        set next {}
        foreach branch $frontier {
            foreach term [$branch getITerms] {
                if {![$term isInputSignal]} {
                    continue
                }
                set inst [$term getInst]
                set cell [[$inst getMaster] getName]
                if {[string match *_buf_* $cell] || [string match *_inv_* $cell]} {
                    foreach output [$inst getITerms] {
                        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                            lappend next [$output getNet]
                        }
                    }
                } elseif {[string match sg13g2_sdf* $cell] && [[$term getMTerm] getName] eq "CLK"} {
                    lappend pins [get_pins [$inst getName]/CLK]
                }
            }
        }
        set frontier $next
    }
    return $pins
}

proc net_driver {net} {
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} {
            return $term
        }
    }
    return NULL
}

proc net_loads {net} {
    set loads 0
    foreach term [$net getITerms] {
        if {[$term isInputSignal]} {
            incr loads
        }
    }
    return $loads
}

# falling-edge branches: the tree builder hangs each inverter, and the tree that it gives the
# inverter's output, on a leaf of the core tree, so that the falling-edge flops arrive later than the
# rest by the inverter and a tree of their own (0.8 ns for the tag SRAMs' input flops). Each such
# inverter moves up the core tree, one buffer level at a time, onto a net with room for one more
# load, until its flops' mean latency is within the bar of the core registers' mean
set branch_inverter sg13g2_inv_8
proc balance_inverted_branches {clock bar} {
    set rising {}
    set clocked [dict create]
    foreach pin [all_registers -clock $clock -clock_pins] {
        dict set clocked [get_full_name $pin] 1
        if {[get_property $pin arrival_max_rise] <= [get_property $pin arrival_max_fall]} {
            lappend rising $pin
        }
    }
    set target [mean_latency $rising $clock]
    set moves 0
    foreach inst [[block] getInsts] {
        if {![string match *_inv_* [[$inst getMaster] getName]]} {
            continue
        }
        set input [$inst findITerm A]
        set output [$inst findITerm Y]
        if {$input eq "NULL" || $output eq "NULL" || [$input getNet] eq "NULL" || [$output getNet] eq "NULL"} {
            continue
        }
        set driver [net_driver [$input getNet]]
        if {$driver eq "NULL" || ![string match clkbuf* [[$driver getInst] getName]]} {
            continue
        }
        set pins [tree_register_pins [$output getNet]]
        if {![llength $pins] || ![dict exists $clocked [get_full_name [lindex $pins 0]]] ||
            [mean_latency $pins $clock] eq ""} {
            continue
        }
        # a strong inverter, so that its output's rising edge does not trail the falling one
        replace_cell [$inst getName] $::branch_inverter
        for {set level 0} {$level < 8} {incr level} {
            estimate_parasitics -placement
            set excess [expr {[mean_latency $pins $clock] - $target}]
            if {$excess <= $bar} {
                break
            }
            # the net up the tree with room for a load whose arrival lies nearest the excess ahead
            set here [get_property [get_pins [$inst getName]/A] arrival_max_rise]
            set net [$input getNet]
            set chosen NULL
            set best ""
            while {1} {
                set driver [net_driver $net]
                if {$driver eq "NULL" || ![string match clkbuf* [[$driver getInst] getName]]} {
                    break
                }
                set net [[[$driver getInst] findITerm A] getNet]
                if {$net eq "NULL"} {
                    break
                }
                set ahead [expr {$here - [get_property [get_pins [[$driver getInst] getName]/A] arrival_max_rise]}]
                if {[net_loads $net] < $::clock_cluster_size && ($best eq "" || abs($ahead - $excess) < $best)} {
                    set chosen $net
                    set best [expr {abs($ahead - $excess)}]
                }
            }
            if {$chosen eq "NULL" || $chosen eq [$input getNet]} {
                break
            }
            $input disconnect
            $input connect $chosen
            incr moves
        }
        puts [format "inverted branch %s: %d flops, %.3f ns from the mean of %s" [$inst getName] [llength $pins] \
            [expr {[mean_latency $pins $clock] - $target}] $clock]
    }
    return $moves
}

# the tree stage's balance of the whole chip as the project's clock report sees it, with both levels
# flat: every register of the top and of the partition within 0.5 ns of the mean latency of its
# clock's active edge. Procedures only; cts.tcl calls them after the tree builder

# clock pins of the registers behind the root cell of a gated or inverted branch
proc branch_roots {pattern input output} {
    set roots {}
    foreach inst [[block] getInsts] {
        if {![string match $pattern [[$inst getMaster] getName]]} {
            continue
        }
        set in [$inst findITerm $input]
        set out [$inst findITerm $output]
        if {$in eq "NULL" || $out eq "NULL" || [$in getNet] eq "NULL" || [$out getNet] eq "NULL"} {
            continue
        }
        set driver [net_driver [$in getNet]]
        if {$driver eq "NULL" || ![string match clkbuf* [[$driver getInst] getName]]} {
            continue
        }
        lappend roots $inst
    }
    return $roots
}

# the top's rising-edge registers that hang on the core tree itself, behind no clock gate and no
# inverter: the mean of their latency is the mark that the branches are brought to
proc plain_register_pins {clock} {
    set behind [dict create]
    foreach {pattern input output} {*gcp* CLK GCLK *_inv_* A Y} {
        foreach inst [branch_roots $pattern $input $output] {
            foreach pin [tree_register_pins [[$inst findITerm $output] getNet]] {
                dict set behind [get_full_name $pin] 1
            }
        }
    }
    set plain {}
    foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
        if {[string match u_frame_engine/* [get_full_name $pin]] || [dict exists $behind [get_full_name $pin]]} {
            continue
        }
        if {[get_property $pin arrival_max_rise] <= [get_property $pin arrival_max_fall]} {
            lappend plain $pin
        }
    }
    return $plain
}

# gated and inverted branches: the tree builder hangs each clock gate, and each inverter of the
# falling-edge flops, on a leaf of the core tree and gives its output a tree of its own, unbalanced
# against the rest, so that their registers arrive later than the plain ones by the gate or inverter
# and that tree (0.78 ns for the output queue's words, the clean run's flat clock report). Each such
# branch takes its clock from another net of the core tree's path above it, through a buffer of its
# own placed at that net's driver, so that the long wire to the branch loads the buffer and not the
# tree. Taps load the tree and move the plain registers too, so the balance runs in passes, each
# against the plain registers' mean as it then stands, and a tap may move down its path as well as up
set tap_buffer_cell sg13g2_buf_8
set tap_buffer_delay 0.15
proc net_arrival {net} {
    set driver [net_driver $net]
    get_property [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]] arrival_max_rise
}
# latency of a branch: the mean over its clock pins of the active edge's arrival in the branch's
# scene, or, for a latch that opens on the falling edge, of that edge
proc scene_latency {pin clock scene edge} {
    set fall [sta::time_sta_ui [lindex [[lindex [get_clocks $clock] 0] waveform] 1]]
    with_output_to_variable text [list report_arrival -scene $scene -digits 4 $pin]
    foreach line [split $text \n] {
        if {![regexp {^\((\S+) ([\^v])\) r (\S+) f (\S+)} $line - name source rise falling] || $name ne $clock} {
            continue
        }
        if {$edge eq "fall" && $source ne "v"} {
            continue
        }
        set window [expr {$edge eq "fall" ? $falling : $rise}]
        if {[regexp {^(-?[0-9.]+):(-?[0-9.]+)$} $window - early late]} {
            return [expr {($early + $late) / 2.0 - ($source eq "v" ? $fall : 0.0)}]
        }
    }
    return ""
}
proc branch_latency {branch clock} {
    set sum 0.0
    set count 0
    foreach pin [dict get $branch pins] {
        set latency [scene_latency $pin $clock [dict get $branch scene] [dict get $branch edge]]
        if {$latency ne ""} {
            set sum [expr {$sum + $latency}]
            incr count
        }
    }
    expr {$count ? $sum / $count : ""}
}

# the branches: clock gates and the inverters of falling-edge flops, timed in the main mode; the test
# clock muxes, whose test input the core tree drives in shift mode, timed there; and the scan lockup
# latches, which open on the falling edge and which sign-off holds to the clock's mean as port
# registers
proc clock_branches {clock} {
    set branches {}
    foreach {pattern input output scene edge} [list *gcp* CLK GCLK func_slow active *_inv_* A Y func_slow active \
        *_mux2_* A1 X shift_slow active sg13g2_dllrq* GATE_N "" func_slow fall] {
        foreach inst [branch_roots $pattern $input [expr {$output eq "" ? $input : $output}]] {
            if {$output eq ""} {
                set pins [get_pins [$inst getName]/$input]
            } elseif {[string match *_mux2_* $pattern]} {
                set pins [clock_fanout_pins [[$inst findITerm $output] getNet]]
            } else {
                set pins [tree_register_pins [[$inst findITerm $output] getNet]]
            }
            set branch [dict create inst $inst input $input pins $pins scene $scene edge $edge]
            if {![llength $pins] || [branch_latency $branch $clock] eq ""} {
                continue
            }
            if {[string match *_inv_* [[$inst getMaster] getName]]} {
                replace_cell [$inst getName] $::branch_inverter
            }
            set path {}
            set net [[$inst findITerm $input] getNet]
            while {$net ne "NULL"} {
                set driver [net_driver $net]
                if {$driver eq "NULL" || ![string match clkbuf* [[$driver getInst] getName]]} {
                    break
                }
                lappend path $net
                set net [[[$driver getInst] findITerm A] getNet]
            }
            dict set branch path $path
            dict set branch buffer ""
            lappend branches $branch
        }
    }
    return $branches
}

# clock pins of the registers below a net, through the tree's buffers and inverters and through clock
# gates, as a test clock mux's output reaches them
proc clock_fanout_pins {net} {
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
                set pin [[$term getMTerm] getName]
                if {[string match *_buf_* $cell] || [string match *_inv_* $cell] || ([string match *gcp* $cell] && $pin eq "CLK")} {
                    foreach output [$inst getITerms] {
                        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                            lappend next [$output getNet]
                        }
                    }
                } elseif {[string match sg13g2_sdf* $cell] && $pin eq "CLK"} {
                    lappend pins [get_pins [$inst getName]/CLK]
                }
            }
        }
        set frontier $next
    }
    return $pins
}

# the nets of the clock tree, each driven by one of its buffers
proc tree_nets {} {
    set nets {}
    foreach net [[block] getNets] {
        if {[$net getSigType] ne "CLOCK"} {
            continue
        }
        set driver [net_driver $net]
        if {$driver ne "NULL" && [string match clkbuf* [[$driver getInst] getName]]} {
            lappend nets $net
        }
    }
    return $nets
}

proc balance_branches {clock plain bar passes} {
    set master [[ord::get_db] findMaster $::tap_buffer_cell]
    set branches [clock_branches $clock]
    set moves 0
    for {set pass 0} {$pass < $passes} {incr pass} {
        estimate_parasitics -placement
        set target [mean_latency $plain $clock]
        set moved 0
        set index 0
        foreach branch $branches {
            dict with branch {}
            estimate_parasitics -placement
            set excess [expr {[branch_latency $branch $clock] - $target}]
            if {abs($excess) <= $bar} {
                incr index
                continue
            }
            set mover [expr {$buffer eq "" ? [$inst findITerm $input] : [$buffer findITerm A]}]
            set current [$mover getNet]
            set aim [expr {$buffer eq "" ? $excess + $::tap_buffer_delay : $excess}]
            set here [net_arrival $current]
            set chosen NULL
            set best ""
            foreach net $path {
                if {$net eq $current || ([net_loads $net] >= $::clock_cluster_size)} {
                    continue
                }
                set miss [expr {abs($here - [net_arrival $net] - $aim)}]
                if {$best eq "" || $miss < $best} {
                    set chosen $net
                    set best $miss
                }
            }
            # a flow may let a branch that its own path cannot bring to the mean take any net of the tree
            # whose driver stands near it and has room for one more load
            # (the nets of the same tree, named after its root net as the branch's own path is)
            if {($chosen eq "NULL" || $best >= abs($excess) - 0.02) && [info exists ::env(BALANCE_NEAR_NETS)] && [llength $path] &&
                [regexp {__[0-9]+_$} [[lindex $path end] getName] tree]} {
                lassign [$inst getLocation] branch_x branch_y
                set reach [dbu $::env(BALANCE_NEAR_NETS)]
                foreach net [tree_nets] {
                    if {$net eq $current || [net_loads $net] >= $::clock_cluster_size ||
                        ![string match *$tree [$net getName]]} {
                        continue
                    }
                    set arrival [net_arrival $net]
                    if {$arrival eq ""} {
                        continue
                    }
                    lassign [[[net_driver $net] getInst] getLocation] x y
                    if {abs($x - $branch_x) + abs($y - $branch_y) > $reach} {
                        continue
                    }
                    set miss [expr {abs($here - $arrival - $aim)}]
                    if {$best eq "" || $miss < $best} {
                        set chosen $net
                        set best $miss
                    }
                }
            }
            if {$chosen eq "NULL" || $best >= abs($excess) - 0.02} {
                incr index
                continue
            }
            if {$buffer eq ""} {
                set name clkbuf_tap_[$inst getId]
                set buffer [odb::dbInst_create [block] $master $name]
                set wire [odb::dbNet_create [block] clknet_tap_[$inst getId]]
                $wire setSigType CLOCK
                $mover disconnect
                $mover connect $wire
                [$buffer findITerm X] connect $wire
                set mover [$buffer findITerm A]
                lset branches $index [dict replace [lindex $branches $index] buffer $buffer]
            } else {
                $mover disconnect
            }
            $buffer setLocation {*}[[[net_driver $chosen] getInst] getLocation]
            $buffer setPlacementStatus PLACED
            $mover connect $chosen
            incr moves
            incr moved
            incr index
        }
        puts "branch balance pass $pass: $moved moves against a plain mean of [format %.3f $target] ns"
        if {!$moved} {
            break
        }
    }
    estimate_parasitics -placement
    set target [mean_latency $plain $clock]
    foreach branch $branches {
        dict with branch {}
        puts [format "branch %s (%s, %s edge): %d registers, %.3f ns from the plain mean %.3f ns of %s" [$inst getName] \
            $scene $edge [llength $pins] [expr {[branch_latency $branch $clock] - $target}] $target $clock]
    }
    return $moves
}

# arrival of each edge of a clock at a pin, midway between early and late, less the edge's own time:
# ^r for the rising edge, vf for the falling one
proc edge_latencies {pin clock} {
    set fall_edge [sta::time_sta_ui [lindex [[lindex [get_clocks $clock] 0] waveform] 1]]
    set found [dict create]
    with_output_to_variable text [list report_arrival -scene [lindex [scenes] 0] -digits 4 $pin]
    foreach line [split $text \n] {
        if {![regexp {^\((\S+) ([\^v])\) r (\S+) f (\S+)} $line - name edge rise fall] || $name ne $clock} {
            continue
        }
        foreach transition {r f} window [list $rise $fall] {
            if {[regexp {^(-?[0-9.]+):(-?[0-9.]+)$} $window - early late]} {
                dict set found $edge$transition [expr {($early + $late) / 2.0 - ($edge eq "v" ? $fall_edge : 0.0)}]
            }
        }
    }
    return $found
}

# the partition's registers by the edge at its clock pin that clocks them: count, sum, least and most
# latency from the first cell behind the pin, written from its routed netlist by partition_clock.tcl
proc read_partition_offsets {file} {
    set offsets [dict create]
    set channel [open $file]
    foreach line [lrange [split [string trim [read $channel]] \n] 1 end] {
        lassign [split $line \t] edge count sum least most
        dict set offsets $edge [list $count $sum $least $most]
    }
    close $channel
    if {![dict exists $offsets rise]} {
        error "$file gives no register of the partition on the rising edge"
    }
    return $offsets
}

# the flat clock report's worst distance from the mean that the top's latencies and the partition's
# offsets give, with the partition's pin where it now is, and that mean
proc flat_spread {top offsets clock} {
    lassign $top count sum least most
    set pin [edge_latencies [get_pins u_frame_engine/$clock] $clock]
    if {![dict exists $pin ^r] || ![dict exists $pin vf]} {
        error "no arrival of both edges of $clock at the partition's clock pin: $pin"
    }
    set extremes [list $least $most]
    dict for {edge group} $offsets {
        lassign $group n s low high
        set at [dict get $pin [expr {$edge eq "rise" ? "^r" : "vf"}]]
        incr count $n
        set sum [expr {$sum + $s + $n * $at}]
        lappend extremes [expr {$at + $low}] [expr {$at + $high}]
    }
    set mean [expr {$sum / $count}]
    set worst [tcl::mathfunc::max {*}[lmap value $extremes {expr {abs($value - $mean)}}]]
    list $worst $mean
}

# count, sum, least and most active-edge latency of the top's registers and macros
proc top_latencies {clock} {
    set count 0
    set sum 0.0
    set least ""
    set most ""
    foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
        if {[string match u_frame_engine/* [get_full_name $pin]]} {
            continue
        }
        set latency [active_latency $pin $clock]
        if {$latency eq ""} {
            continue
        }
        incr count
        set sum [expr {$sum + $latency}]
        if {$least eq "" || $latency < $least} {
            set least $latency
        }
        if {$most eq "" || $latency > $most} {
            set most $latency
        }
    }
    list $count $sum $least $most
}

# the partition's clock pin: a chain of delay buffers from a net of the core tree's path above it (the
# top's registers timed again for each, since a tap loads the tree),
# the pair of tap and length that gives the least flat spread. The chain grows one buffer at a time,
# each length tried on every tap, until two lengths running give no better spread. A flow may keep extra buffers
# past the best length, where the placement estimate is known to read the top's registers early
proc place_partition_clock {clock offsets cell most_delays {extra 0}} {
    set partition [[block] findInst u_frame_engine]
    set pin_term [$partition findITerm $clock]
    set taps {}
    set leaf [$pin_term getNet]
    set net $leaf
    while {$net ne "NULL"} {
        set driver [net_driver $net]
        if {$driver eq "NULL" || ![string match clkbuf* [[$driver getInst] getName]]} {
            break
        }
        if {![llength $taps] || [net_loads $net] < $::clock_cluster_size} {
            lappend taps $net
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    set chain {}
    set best ""
    set worse 0
    for {set length 0} {$length <= $most_delays} {incr length} {
        if {$length} {
            insert_buffer -buffer_cell $cell -load_pins [get_pins u_frame_engine/$clock] \
                -buffer_name partition_clock_delay_$length -net_name partition_clock_delay_$length
            lappend chain [[net_driver [$pin_term getNet]] getInst]
        }
        set head [expr {$length ? [[lindex $chain 0] findITerm A] : $pin_term}]
        set length_best ""
        foreach tap $taps {
            $head disconnect
            $head connect $tap
            estimate_parasitics -placement
            lassign [flat_spread [top_latencies $clock] $offsets $clock] worst mean
            puts [format "partition clock: tap %s, %d delay buffers: %.3f ns at worst from the flat mean %.3f ns" \
                [$tap getName] $length $worst $mean]
            if {$length_best eq "" || $worst < [lindex $length_best 0]} {
                set length_best [list $worst $tap]
            }
        }
        $head disconnect
        $head connect [lindex $length_best 1]
        if {$best eq "" || [lindex $length_best 0] < [lindex $best 0]} {
            set best [list {*}$length_best $length]
            set worse 0
        } elseif {[incr worse] >= 2} {
            break
        }
    }
    # the chain cut back to the best length and the extra buffers, its head on the best tap
    lassign $best worst tap length
    if {$extra} {
        set length [expr {min($length + $extra, $most_delays)}]
        while {[llength $chain] < $length} {
            set name partition_clock_delay_[expr {[llength $chain] + 1}]
            insert_buffer -buffer_cell $cell -load_pins [get_pins u_frame_engine/$clock] -buffer_name $name -net_name $name
            lappend chain [[net_driver [$pin_term getNet]] getInst]
        }
        puts "partition clock: $extra delay buffers kept past the best length, $length in all"
    }
    if {[llength $chain] > $length} {
        set keep [expr {$length ? [[[lindex $chain [expr {$length - 1}]] findITerm X] getNet] : $tap}]
        $pin_term disconnect
        foreach inst [lreverse [lrange $chain $length end]] {
            set output [[$inst findITerm X] getNet]
            odb::dbInst_destroy $inst
            if {![llength [$output getITerms]]} {
                odb::dbNet_destroy $output
            }
        }
        $pin_term connect $keep
        set chain [lrange $chain 0 [expr {$length - 1}]]
    }
    set head [expr {$length ? [[lindex $chain 0] findITerm A] : $pin_term}]
    $head disconnect
    $head connect $tap
    set unloaded [remove_unloaded_tree_buffers $leaf]
    estimate_parasitics -placement
    lassign [flat_spread [top_latencies $clock] $offsets $clock] worst mean
    puts [format "partition clock: tap %s, %d delay buffers, %.3f ns at worst from the flat mean %.3f ns; %d tree buffers left unloaded and removed" \
        [$tap getName] $length $worst $mean $unloaded]
    list [$tap getName] $length $worst $unloaded
}

# buffers of the core tree left with no load once a branch has moved up, from the given net upwards
proc remove_unloaded_tree_buffers {net} {
    set removed 0
    while {$net ne "NULL" && [net_loads $net] == 0} {
        set driver [net_driver $net]
        if {$driver eq "NULL" || ![string match clkbuf* [[$driver getInst] getName]]} {
            break
        }
        set inst [$driver getInst]
        set input [[$inst findITerm A] getNet]
        odb::dbInst_destroy $inst
        if {![llength [$net getITerms]]} {
            odb::dbNet_destroy $net
        }
        incr removed
        set net $input
    }
    return $removed
}

# a flow may bring scan lockup latches that stay early after the balance (no net of their path, or near
# them, lies late enough) to the mean with a chain of small buffers in front of the latch, one at a time,
# each kept only if it leaves the latch no later than the bar past the mean
proc delay_early_latches {clock plain bar cell most} {
    set master [[ord::get_db] findMaster $cell]
    if {$master eq "NULL" || $master eq ""} {
        error "flat balance: no cell $cell"
    }
    estimate_parasitics -placement
    set target [mean_latency $plain $clock]
    set inserted 0
    foreach inst [[block] getInsts] {
        if {![string match sg13g2_dllrq* [[$inst getMaster] getName]]} {
            continue
        }
        set pin [get_pins [$inst getName]/GATE_N]
        set term [$inst findITerm GATE_N]
        for {set step 0} {$step < $most} {incr step} {
            set latency [scene_latency $pin $clock func_slow fall]
            if {$latency eq "" || $latency - $target >= -$bar} {
                break
            }
            set net [$term getNet]
            set name [$inst getId]_$step
            set buffer [odb::dbInst_create [block] $master clkbuf_delay_$name]
            set wire [odb::dbNet_create [block] clknet_delay_$name]
            $wire setSigType CLOCK
            $term disconnect
            [$buffer findITerm A] connect $net
            [$buffer findITerm X] connect $wire
            $term connect $wire
            $buffer setLocation {*}[$inst getLocation]
            $buffer setPlacementStatus PLACED
            estimate_parasitics -placement
            if {[scene_latency $pin $clock func_slow fall] - $target > $bar} {
                $term disconnect
                $term connect $net
                odb::dbInst_destroy $buffer
                odb::dbNet_destroy $wire
                break
            }
            incr inserted
        }
        puts [format "latch %s (func_slow, fall edge): %.3f ns from the plain mean %.3f ns with its delay buffers" \
            [$inst getName] [expr {[scene_latency $pin $clock func_slow fall] - $target}] $target]
    }
    return $inserted
}

# a flow may move a scan lockup latch that the balance left off the mean, or far from the buffer that taps
# its clock, beside that buffer, so that the tap's own net, not a long wire behind it, sets its latency and
# its clock's edge; one left early is then delayed. The latch's scan data wires grow instead, which shift
# at the test clock's pace
proc pull_latches {clock plain bar reach} {
    estimate_parasitics -placement
    set target [mean_latency $plain $clock]
    set pulled 0
    foreach inst [[block] getInsts] {
        if {![string match sg13g2_dllrq* [[$inst getMaster] getName]]} {
            continue
        }
        set latency [scene_latency [get_pins [$inst getName]/GATE_N] $clock func_slow fall]
        set driver [net_driver [[$inst findITerm GATE_N] getNet]]
        if {$latency eq "" || $driver eq "NULL" || ![string match clkbuf_tap_* [[$driver getInst] getName]]} {
            continue
        }
        lassign [[$driver getInst] getLocation] x y
        lassign [$inst getLocation] latch_x latch_y
        if {abs($latency - $target) <= $bar && abs($x - $latch_x) + abs($y - $latch_y) <= [dbu $reach]} {
            continue
        }
        $inst setLocation $x [expr {$y + [[[$driver getInst] getMaster] getHeight]}]
        incr pulled
        estimate_parasitics -placement
        puts [format "latch %s (func_slow, fall edge): %.3f ns from the plain mean %.3f ns beside its tap" [$inst getName] \
            [expr {[scene_latency [get_pins [$inst getName]/GATE_N] $clock func_slow fall] - $target}] $target]
    }
    return $pulled
}

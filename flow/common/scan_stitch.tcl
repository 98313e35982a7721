source [file join [file dirname [info script]] stage.tcl]

load_stage global_place

# chains by location: the flops are taken along a serpentine of horizontal bands and cut into
# balanced segments, one from each scan_in[k] to scan_out[k]
set chain_count 4
set band_height 40.0
set clock_port core_clk
set scan_cells sg13g2_sdfrbp*
set lockup_cell sg13g2_dllrq_1
set tie_high_cell sg13g2_tiehi
# no chain may end on the first stage of a synchronizer
set first_stages {*stage1*}

# at a top the chains start on the scan pads' core side and end on a partition's scan inputs, ahead of
# its own segments, and the lockup latches take the clock pad's core side; each names an instance pin,
# with %d for the chain
set scan_in_pin [expr {[info exists ::env(SCAN_IN_PIN)] ? $::env(SCAN_IN_PIN) : ""}]
set scan_end_pin [expr {[info exists ::env(SCAN_END_PIN)] ? $::env(SCAN_END_PIN) : ""}]
set clock_pin [expr {[info exists ::env(SCAN_CLOCK_PIN)] ? $::env(SCAN_CLOCK_PIN) : ""}]

# the partition's own chain lengths and order, so that each whole chain gets the same length
set partition_lengths [lrepeat $chain_count 0]
set partition_chains {}
if {[info exists ::env(SCAN_PARTITION)] && $::env(SCAN_PARTITION) ne ""} {
    lassign $::env(SCAN_PARTITION) partition_instance partition_figures partition_chains
    set channel [open $partition_figures]
    if {![regexp {"chain_lengths": \[([0-9, ]+)\]} [read $channel] -> found]} {
        error "scan stitch: no chain lengths in $partition_figures"
    }
    close $channel
    set partition_lengths [split [string map {{ } {}} $found] ,]
}

# the nearest flop to the end that is no synchronizer's first stage moves to the end, where synchronizers'
# stages stand side by side and the last two flops may both be first stages
proc last_not_first_stage {flops} {
    for {set index [expr {[llength $flops] - 2}]} {$index >= 0} {incr index -1} {
        if {![first_stage [lindex $flops $index]]} {
            return [concat [lreplace $flops $index $index] [list [lindex $flops $index]]]
        }
    }
    return $flops
}

proc find_master {name} {
    foreach library [[ord::get_db] getLibs] {
        set master [$library findMaster $name]
        if {$master ne "NULL" && $master ne ""} {
            return $master
        }
    }
    error "scan stitch: no cell $name"
}

proc port_net {name} {
    set term [[block] findBTerm $name]
    if {$term eq "NULL"} {
        error "scan stitch: no port $name"
    }
    set net [$term getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [block] $name]
        $term connect $net
    }
    return $net
}

# the net on an instance pin named as INSTANCE/PIN
proc pin_term {name} {
    set split [string last / $name]
    set inst [[block] findInst [string range $name 0 [expr {$split - 1}]]]
    if {$inst eq "NULL"} {
        error "scan stitch: no instance for $name"
    }
    set term [$inst findITerm [string range $name [expr {$split + 1}] end]]
    if {$term eq "NULL"} {
        error "scan stitch: no pin $name"
    }
    return $term
}

proc clock_net {} {
    if {$::clock_pin ne ""} {
        return [[pin_term $::clock_pin] getNet]
    }
    port_net $::clock_port
}

proc chain_start {chain} {
    if {$::scan_in_pin ne ""} {
        return [[pin_term [format $::scan_in_pin $chain]] getNet]
    }
    port_net scan_in\[$chain\]
}

proc net_driver {net} {
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} {
            return $term
        }
    }
    return ""
}

# a flop is falling-edge when an odd number of inverters stands between its clock pin and the clock port
proc falling_edge {inst} {
    set inverted 0
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
        if {[llength [$net getBTerms]]} {
            break
        }
        set driver [net_driver $net]
        if {$driver eq ""} {
            break
        }
        set cell [[[$driver getInst] getMaster] getName]
        if {[string match *_inv_* $cell]} {
            set inverted [expr {!$inverted}]
            set input A
        } elseif {[string match *_buf_* $cell]} {
            set input A
        } elseif {[string match *gcp* $cell]} {
            set input CLK
        } else {
            break
        }
        set net [[[$driver getInst] findITerm $input] getNet]
    }
    return $inverted
}

proc center {inst} {
    set box [$inst getBBox]
    list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc first_stage {inst} {
    foreach pattern $::first_stages {
        if {[string match $pattern [$inst getName]]} {
            return 1
        }
    }
    return 0
}

# a lockup latch, open while the clock is low, with its reset tied off
proc lockup {name input near} {
    set latch [odb::dbInst_create [block] [find_master $::lockup_cell] $name]
    set tie [odb::dbInst_create [block] [find_master $::tie_high_cell] ${name}_tie]
    set high [odb::dbNet_create [block] ${name}_high]
    set output [odb::dbNet_create [block] ${name}_q]
    [$tie findITerm L_HI] connect $high
    [$latch findITerm RESET_B] connect $high
    [$latch findITerm GATE_N] connect [clock_net]
    [$latch findITerm D] connect $input
    [$latch findITerm Q] connect $output
    lassign [center $near] x y
    foreach inst [list $latch $tie] {
        $inst setLocation [dbu $x] [dbu $y]
        $inst setPlacementStatus PLACED
    }
    incr ::latches
    return $output
}

set die [[block] getDieArea]
set die_width [microns [$die dx]]
set flops {}
foreach inst [[block] getInsts] {
    if {![string match $scan_cells [[$inst getMaster] getName]]} {
        continue
    }
    lassign [center $inst] x y
    set band [expr {int($y / $band_height)}]
    set along [expr {$band % 2 ? $die_width - $x : $x}]
    lappend flops [list [expr {$band * 1e6 + $along}] $inst [falling_edge $inst]]
}
set flops [lsort -real -index 0 $flops]
set total [llength $flops]
if {$total < $chain_count} {
    error "scan stitch: $total scan flops for $chain_count chains"
}

set partition_chains_lines {}
if {$partition_chains ne ""} {
    set channel [open $partition_chains]
    set partition_chains_lines [split [string trim [read $channel]] \n]
    close $channel
}

set latches 0
set lengths {}
set chain_file [open [file join $stage_dir chains.txt] w]
set whole [expr {$total + [tcl::mathop::+ {*}$partition_lengths]}]
set start 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set end [expr {$start + ($chain + 1) * $whole / $chain_count - $chain * $whole / $chain_count -
        [lindex $partition_lengths $chain]}]
    if {$chain == $chain_count - 1} {
        set end $total
    }
    set segment [lrange $flops $start [expr {$end - 1}]]
    set start $end

    # at a top the segment runs from the end nearer its scan pad to the end nearer the partition
    if {$scan_end_pin ne "" && [llength $segment] > 1} {
        lassign [center [[pin_term [format $scan_in_pin $chain]] getInst]] pad_x pad_y
        lassign [center [[pin_term [format $scan_end_pin $chain]] getInst]] end_x end_y
        lassign [center [lindex $segment 0 1]] first_x first_y
        lassign [center [lindex $segment end 1]] last_x last_y
        set along [expr {abs($pad_x - $first_x) + abs($pad_y - $first_y) + abs($last_x - $end_x) + abs($last_y - $end_y)}]
        set back [expr {abs($pad_x - $last_x) + abs($pad_y - $last_y) + abs($first_x - $end_x) + abs($first_y - $end_y)}]
        if {$back < $along} {
            set segment [lreverse $segment]
        }
    }

    # falling-edge flops first, so the edge changes once inside the segment
    set falling [lmap item $segment {if {[lindex $item 2]} {lindex $item 1} else continue}]
    set rising [lmap item $segment {if {![lindex $item 2]} {lindex $item 1} else continue}]
    if {[llength $rising] > 1 && [first_stage [lindex $rising end]]} {
        set rising [last_not_first_stage $rising]
    }
    if {![llength $rising] && [first_stage [lindex $falling end]]} {
        set falling [last_not_first_stage $falling]
    }
    set order [concat $falling $rising]

    # the segment starts behind a lockup latch, and another stands where the edge changes
    set previous [lockup scan_lockup_${chain}_in [chain_start $chain] [lindex $order 0]]
    set edge 1
    foreach inst $order {
        set this_edge [expr {[lsearch -exact $falling $inst] >= 0}]
        if {$this_edge != $edge && $inst ne [lindex $order 0]} {
            set previous [lockup scan_lockup_${chain}_edge $previous $inst]
        }
        set edge $this_edge
        set data [$inst findITerm SCD]
        $data disconnect
        $data connect $previous
        set previous [[$inst findITerm Q] getNet]
        puts $chain_file "$chain [expr {$this_edge ? {fall} : {rise}}] [$inst getName]"
    }

    # at a top the last flop drives the partition's scan input in place of the scan pad, and the
    # partition's own segment follows in the chain file
    if {$scan_end_pin ne ""} {
        set term [pin_term [format $scan_end_pin $chain]]
        $term disconnect
        $term connect $previous
        foreach line $partition_chains_lines {
            if {[regexp {^(\d+) (\S+) (.*)$} $line -> number edge name] && $number == $chain} {
                puts $chain_file "$chain $edge $partition_instance/$name"
            }
        }
        lappend lengths [llength $order]
        continue
    }

    # the last flop drives the port, through the port buffer where synthesis put one
    set out_net [port_net scan_out\[$chain\]]
    set driver [net_driver $out_net]
    if {$driver ne "" && [string match *_buf_* [[[$driver getInst] getMaster] getName]]} {
        set input [[$driver getInst] findITerm A]
        set old [$input getNet]
        $input disconnect
        $input connect $previous
    } else {
        set term [[block] findBTerm scan_out\[$chain\]]
        set old $out_net
        $term disconnect
        $term connect $previous
    }
    if {$old ne "NULL" && ![llength [$old getBTerms]]} {
        set loads [lmap term [$old getITerms] {if {[$term isInputSignal]} {set term} else continue}]
        if {![llength $loads]} {
            set tie [net_driver $old]
            if {$tie ne ""} {
                odb::dbInst_destroy [$tie getInst]
            }
            odb::dbNet_destroy $old
        }
    }
    lappend lengths [llength $order]
}
close $chain_file

global_connect
hook stitch
save_stage

set whole_lengths [lmap top $lengths partition $partition_lengths {expr {$top + $partition}}]
write_figures [file join $stage_dir figures.json] [list \
    chains $chain_count chain_lengths $lengths lockup_latches $latches scan_flops $total \
    whole_chain_lengths $whole_lengths]

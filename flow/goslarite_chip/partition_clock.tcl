# latency of the partition's registers from its clock pin, by the pin's edge that clocks them, at the
# slow corner in the main mode, from its routed netlist and parasitics: the top's tree stage adds the
# arrival of each edge at the pin to these, and so sees the partition's registers as flat timing of
# both levels does, where the timing view gives one insertion delay for both edges
foreach library $::env(LIBS) {
    read_liberty $library
}
read_verilog $::env(PARTITION_NETLIST)
link_design $::env(PARTITION)
set ::env(MODE) func
set ::clock_tree_built 1
read_sdc $::env(PARTITION_SDC)
read_spef $::env(PARTITION_SPEF)
set_propagated_clock [all_clocks]

set clock [get_clocks $::env(PARTITION_CLOCK)]
lassign [$clock waveform] - fall_edge
set fall_edge [sta::time_sta_ui $fall_edge]

# each edge's arrival at a pin, midway between early and late, less the edge's own time
proc edge_arrivals {pin clock fall_edge} {
    set found [dict create]
    with_output_to_variable text [list report_arrival -digits 4 $pin]
    foreach line [split $text \n] {
        if {![regexp {^\((\S+) ([\^v])\) r (\S+) f (\S+)} $line - name edge rise fall] || $name ne [get_name $clock]} {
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

# the reference is the first cell behind the clock pin, since the top's arrival at the pin, with its
# own driver and slew, stands for the board's driving cell of the partition's constraints
set clock_port [get_ports $::env(PARTITION_CLOCK)]
set first [get_pins -quiet -of_objects [get_nets $::env(PARTITION_CLOCK)] -filter "direction==input"]
if {[llength $first] != 1} {
    error "the clock port drives [llength $first] pins, where the reference needs one"
}
set reference [edge_arrivals $first $clock $fall_edge]
if {![dict exists $reference ^r] || ![dict exists $reference vf]} {
    error "no arrival of both edges at [get_full_name $first]: $reference ([get_name $clock])"
}
puts "reference [get_full_name $first]: $reference"

# each edge: count, sum, least and most latency of the registers that it clocks
set groups [dict create ^ {0 0.0 "" ""} v {0 0.0 "" ""}]
foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
    dict for {key arrival} [edge_arrivals $pin $clock $fall_edge] {
        set edge [string index $key 0]
        if {[string index $key 1] ne "r"} {
            continue
        }
        set latency [expr {$arrival - [dict get $reference [expr {$edge eq "^" ? "^r" : "vf"}]]}]
        lassign [dict get $groups $edge] count sum least most
        incr count
        set sum [expr {$sum + $latency}]
        if {$least eq "" || $latency < $least} {
            set least $latency
        }
        if {$most eq "" || $latency > $most} {
            set most $latency
        }
        dict set groups $edge [list $count $sum $least $most]
    }
}
if {![lindex [dict get $groups ^] 0]} {
    error "no register of the partition is clocked by [get_name $clock]"
}

set out [open $::env(OFFSETS).partial w]
puts $out "edge\tregisters\tsum_ns\tleast_ns\tmost_ns"
dict for {edge group} $groups {
    lassign $group count sum least most
    if {$count} {
        puts $out [format "%s\t%d\t%.4f\t%.4f\t%.4f" [expr {$edge eq "^" ? "rise" : "fall"}] $count $sum $least $most]
    }
}
close $out
file rename -force $::env(OFFSETS).partial $::env(OFFSETS)

# worst setup and hold slack of each path group, as figures
proc group_slacks {prefix} {
    set figures {}
    foreach group {core_clk frame_clk msg_clk spi_sclk asynchronous {path delay}} {
        set label [string map {{ } _} $group]
        foreach {kind delay} {wns max hold_wns min} {
            set paths [find_timing_paths -path_group [list $group] -path_delay $delay -sort_by_slack -group_path_count 1]
            if {[llength $paths]} {
                lappend figures ${prefix}${label}_$kind [get_property [lindex $paths 0] slack]
            }
        }
    }
    return $figures
}

# standard cells against the rows, which leave out the notch, the macros and their halos; the stage
# figures count pads and bond pads as cells, which a chip top must not, and fillers are left out
proc core_cell_figures {} {
    set cells 0
    set cell_area 0.0
    foreach inst [[block] getInsts] {
        set master [$inst getMaster]
        if {[string match CORE* [$master getType]] && ![$master isFiller]} {
            incr cells
            set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
        }
    }
    set row_area 0.0
    foreach row [[block] getRows] {
        set box [$row getBBox]
        set row_area [expr {$row_area + [microns [$box dx]] * [microns [$box dy]]}]
    }
    list standard_cells $cells standard_cell_area $cell_area row_area $row_area \
        row_utilization [expr {$cell_area / $row_area}]
}

# latency and skew of each clock at its registers and macro pins, rising edge to rising edge, at the
# slow corner of the main mode, and the tag SRAMs against their capture flops, into a report and as figures
proc mean_arrival {pins} {
    set sum 0.0
    foreach pin $pins {
        set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
    }
    expr {$sum / [llength $pins]}
}

proc clock_figures {scene} {
    set lines {}
    set figures {}
    foreach {macro captures} {u_search.u_tag_even.u_macro u_search.even_capture* u_search.u_tag_odd.u_macro u_search.odd_capture*} {
        set macro_clock [get_property [get_pins $macro/A_CLK] arrival_max_rise]
        set capture_clock [mean_arrival [get_pins $captures/CLK]]
        lappend lines [format "%-32s macro %.3f ns  capture flops %.3f ns  lead %.3f ns" $macro $macro_clock \
            $capture_clock [expr {$capture_clock - $macro_clock}]]
    }
    lappend figures partition_clock [get_property [get_pins u_frame_engine/core_clk] arrival_max_rise]
    with_output_to_variable text {report_clock_latency -scenes $scene -digits 3}
    lappend lines $text
    foreach clock {core_clk frame_clk spi_sclk} {
        if {[regexp "Clock $clock\nrise -> rise\n.*?(\\S+) +(\\S+) latency\n +(\\S+) skew" $text -> low high skew]} {
            lappend figures ${clock}_latency_min $low ${clock}_latency_max $high ${clock}_skew $skew
        }
    }
    set channel [open [report_file clocks.rpt] w]
    puts $channel [join $lines \n]
    close $channel
    return $figures
}

# the nibbles that leave the pins after msg_ready falls, over every phase of the fall against frame_clk, from the
# routed layout at one corner: D = L_f + d_q + d_in + t_s - L_1 (specification, release 4.0, msg_ready and the
# 5-nibble promise); the count is STAGES when D < T/2, STAGES + 1 below 3T/2, and one more each period after
set settings [dict create \
    --top-netlist build/signoff/goslarite_chip_rev4/layout/final.v \
    --partition-netlist build/signoff/frame_engine_130mhz/layout/final.v \
    --top-parasitics build/signoff/goslarite_chip_rev4/parasitics \
    --partition-parasitics build/signoff/frame_engine_130mhz/parasitics \
    --sdc constraints/goslarite_chip.sdc \
    --corner slow_1p08V_125C \
    --stages 4 \
    --promise 5 \
    --period 10.0]
set words [expr {[info exists ::env(MSG_STOP_ARGS)] ? $::env(MSG_STOP_ARGS) : ""}]
while {[llength $words]} {
    set words [lassign $words key value]
    if {![dict exists $settings $key]} {
        puts "FAIL msg stop: unknown option $key"
        exit 1
    }
    dict set settings $key $value
}
dict with settings {}
foreach file [list ${--top-netlist} ${--partition-netlist} ${--sdc}] {
    if {![file readable $file]} {
        puts "FAIL msg stop: no file $file"
        exit 1
    }
}

source [file join [file dirname [info script]] timing_session.tcl]
timing_session goslarite_chip [list ${--partition-netlist} ${--top-netlist}] [list u_frame_engine] \
    [list u_frame_engine ${--partition-parasitics} "" ${--top-parasitics}] ${--sdc} func ${--corner}

# arrival at a pin on the worst path of one kind, and the whole path's points
proc one_path {way args} {
    set paths [find_timing_paths -path_delay $way {*}$args]
    if {[llength $paths] != 1} {
        puts "FAIL msg stop: [llength $paths] paths for $args"
        exit 1
    }
    lindex $paths 0
}
proc last_arrival {path} {
    get_property [lindex [get_property $path points] end] arrival
}

set first u_msg_tx.u_ready_sync.stage1*
# d_in: the pad and wire from msg_ready to the first stage, latest
set into [one_path max -from [get_ports msg_ready] -to [get_pins $first/D]]
set d_in [last_arrival $into]
# t_s: the first stage's setup time on that edge, from the report of the same path
with_output_to_variable text [list report_checks -path_delay max -from [get_ports msg_ready] -to [get_pins $first/D] -digits 4]
if {![regexp {(-?[0-9.]+)\s+[-0-9.]+\s+library setup time} $text -> setup]} {
    puts "FAIL msg stop: no library setup time in the report of msg_ready"
    exit 1
}
set t_s [expr {-$setup}]
# L_1: the first stage's clock latency, earliest, from the clock network of the hold path out of it
with_output_to_variable text [list report_checks -path_delay min -from [get_pins $first/CLK] \
    -format full_clock_expanded -digits 4]
if {![regexp {[-0-9.]+\s+([-0-9.]+) [v^] u_msg_tx\.u_ready_sync\.stage1\S*/CLK} $text -> l_1]} {
    puts "FAIL msg stop: no clock arrival at the first stage in the report"
    exit 1
}
# L_f + d_q: from the falling edge to msg_valid and msg_data at the pins, latest
set l_f_d_q 0.0
foreach port {msg_valid msg_data[0] msg_data[1] msg_data[2] msg_data[3] msg_start} {
    with_output_to_variable text [list report_checks -path_delay max -to [get_ports $port] -digits 4]
    if {![regexp {([-0-9.]+)\s+[-0-9.]+\s+clock frame_clk' \(rise edge\)} $text -> edge] ||
        ![regexp {([-0-9.]+)\s+data arrival time} $text -> arrival]} {
        puts "FAIL msg stop: $port is not launched by a falling frame_clk edge in the report"
        exit 1
    }
    set l_f_d_q [expr {max($l_f_d_q, $arrival - $edge)}]
}
# L_mc: msg_clk's rising edge at its pin after the frame_clk edge that makes it, latest (the capture clock of a
# hold check on the message link's outputs)
with_output_to_variable text [list report_checks -path_delay min -to [get_ports msg_valid] \
    -format full_clock_expanded -digits 4]
if {![regexp {([-0-9.]+)\s+clock msg_clk \(rise edge\).*?\s([-0-9.]+) \^ u_pad_msg_clk\.u_cell/pad} $text -> mc_edge mc_arrival]} {
    puts "FAIL msg stop: no msg_clk edge at its pin in the report of msg_valid"
    exit 1
}
set l_mc [expr {$mc_arrival - $mc_edge}]
set d [expr {$l_f_d_q + $d_in + $t_s - $l_1}]
set half [expr {${--period} / 2.0}]
set count [expr {$d < $half ? ${--stages} : ${--stages} + 1 + int(floor(($d - $half) / ${--period}))}]
puts [format "msg stop %s: L_f + d_q %.4f ns, d_in %.4f ns, t_s %.4f ns, L_1 %.4f ns, D %.4f ns" \
    ${--corner} $l_f_d_q $d_in $t_s $l_1 $d]
if {$count > ${--promise}} {
    puts [format "FAIL msg stop %s: up to %d nibbles leave the pins after msg_ready falls, against a promise of %d" \
        ${--corner} $count ${--promise}]
    exit 1
}
puts [format "PASS msg stop %s: up to %d nibbles leave the pins after msg_ready falls (promise %d); D may grow %.4f ns before %d" \
    ${--corner} $count ${--promise} [expr {$half + ${--period} * ($count - ${--stages}) - $d}] [expr {$count + 1}]]
# what the FPGA sees: lowering msg_ready at a rising msg_clk edge, it takes at most the promise after that edge while
# msg_clk's trace, its own msg_clk-to-msg_ready delay and msg_ready's trace stay below the first figure; lowering it
# at any phase, while msg_ready's trace and the data's stay below the second
set in_step [expr {(${--promise} - ${--stages} + 1) * ${--period} - ($l_mc + $d_in + $t_s - $l_1)}]
set any_phase [expr {(${--promise} - ${--stages} + 0.5) * ${--period} - $d}]
puts [format "msg stop %s: L_mc %.4f ns; at most %d nibbles reach the FPGA after it lowers msg_ready on a msg_clk edge while its loop stays below %.4f ns, or at any phase while the traces stay below %.4f ns" \
    ${--corner} $l_mc ${--promise} $in_step $any_phase]
exit 0

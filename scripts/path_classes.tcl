# options come in PATH_CLASSES_ARGS, since the timer passes a script no arguments
set settings [dict create \
    --top goslarite_chip \
    --top-netlist build/signoff/goslarite_chip/layout/final.v \
    --partition-netlist build/signoff/frame_engine/layout/final.v \
    --partition-instance u_frame_engine \
    --top-parasitics build/signoff/goslarite_chip/parasitics \
    --partition-parasitics build/signoff/frame_engine/parasitics \
    --sdc constraints/goslarite_chip.sdc \
    --modes {func shift} \
    --corners {slow_1p08V_125C fast_1p32V_m40C} \
    --out build/checks/path_classes]
set words [expr {[info exists ::env(PATH_CLASSES_ARGS)] ? $::env(PATH_CLASSES_ARGS) : ""}]
while {[llength $words]} {
    set words [lassign $words key value]
    if {![dict exists $settings $key]} {
        puts "FAIL path classes: unknown option $key"
        exit 1
    }
    dict set settings $key $value
}
dict with settings {}

# classes by endpoint, first match wins; a path that ends on a port or a synchronizer's flop is a port or
# synchronizer path whatever its start
set classes {
    {synchronizers and port registers} {*sync* *u_frame_rx.capture* *u_msg_tx.* *u_pad_*}
    {frame-store row bus} {*u_frame_store.*}
    {least-reliable search} {*u_reliability_search.*}
    {pattern-test XOR trees} {*u_pattern_test.*}
    {combiner sums} {*u_combiner.*}
    {search and match} {*u_search.*}
    {scan} {*scan_lockup*}
}

proc path_class {endpoint} {
    if {[string first / $endpoint] < 0 && [llength [get_ports -quiet $endpoint]]} {
        return {synchronizers and port registers}
    }
    foreach {name patterns} $::classes {
        foreach pattern $patterns {
            if {[string match $pattern $endpoint]} {
                return $name
            }
        }
    }
    return other
}

source [file join [file dirname [info script]] timing_session.tcl]

if {[info exists ::env(PATH_CLASSES_JOB)]} {
    lassign $::env(PATH_CLASSES_JOB) mode corner
    # a partition alone: no netlist below it
    if {${--partition-netlist} eq ""} {
        timing_session ${--top} [list ${--top-netlist}] {} [list "" ${--top-parasitics}] ${--sdc} $mode $corner
    } else {
        timing_session ${--top} [list ${--partition-netlist} ${--top-netlist}] [list ${--partition-instance}] \
            [list ${--partition-instance} ${--partition-parasitics} "" ${--top-parasitics}] ${--sdc} $mode $corner
    }
    set detail [open [file join ${--out} paths_${mode}_$corner.rpt] w]
    foreach {check way} {setup max hold min} {
        set worst [dict create]
        foreach end [find_timing_paths -path_delay $way -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack] {
            set slack [get_property $end slack]
            if {$slack eq "" || $slack eq "INF"} {
                continue
            }
            set endpoint [get_full_name [get_property $end endpoint]]
            set class [path_class $endpoint]
            if {![dict exists $worst $class] || $slack < [lindex [dict get $worst $class] 0]} {
                set start [get_full_name [get_property $end startpoint]]
                dict set worst $class [list $slack $start $endpoint]
            }
        }
        dict for {class row} $worst {
            lassign $row slack start endpoint
            puts [list result $mode $corner $check $class [format %.4f $slack] $start $endpoint]
            puts $detail "$check, $class"
            set target [get_pins -quiet $endpoint]
            if {![llength $target]} {
                set target [get_ports $endpoint]
            }
            with_output_to_variable text [list report_checks -path_delay $way -to $target -format full_clock_expanded \
                -fields {slew cap} -digits 4]
            puts $detail $text
        }
    }
    close $detail
    exit 0
}

foreach file [list ${--top-netlist} ${--partition-netlist} ${--sdc}] {
    if {$file ne "" && ![file readable $file]} {
        puts "FAIL path classes: no file $file"
        exit 1
    }
}
file mkdir ${--out}
set rows {}
foreach mode ${--modes} {
    foreach corner ${--corners} {
        set log [file join ${--out} ${mode}_$corner.log]
        set ::env(PATH_CLASSES_JOB) [list $mode $corner]
        if {[catch {exec [info nameofexecutable] -no_init -no_splash -threads 4 -exit [info script] > $log 2>@1} message]} {
            puts "FAIL path classes: $mode at $corner did not finish: $message (see $log)"
            exit 1
        }
        set found 0
        foreach line [split [read [set stream [open $log]]] \n] {
            if {[lindex $line 0] eq "result"} {
                lappend rows [lrange $line 1 end]
                incr found
            }
        }
        close $stream
        if {!$found} {
            puts "FAIL path classes: $mode at $corner gave no path (see $log)"
            exit 1
        }
    }
}
set table [open [file join ${--out} classes.tsv] w]
puts $table [join {mode corner check class slack_ns startpoint endpoint} \t]
foreach row [lsort -index 3 [lsort -index 2 $rows]] {
    puts $table [join $row \t]
    lassign $row mode corner check class slack start endpoint
    puts [format "%-6s %-16s %-5s %-34s %9s  %s -> %s" $mode $corner $check $class $slack $start $endpoint]
}
close $table

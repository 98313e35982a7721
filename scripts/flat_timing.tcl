# options come in FLAT_TIMING_ARGS, since the timer passes a script no arguments
set settings [dict create \
    --top goslarite_chip \
    --top-netlist build/signoff/goslarite_chip/layout/final.v \
    --partition-netlist build/signoff/frame_engine/layout/final.v \
    --partition-instance u_frame_engine \
    --top-parasitics build/signoff/goslarite_chip/parasitics \
    --partition-parasitics build/signoff/frame_engine/parasitics \
    --sdc constraints/goslarite_chip.sdc \
    --modes {func shift} \
    --corners {slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C} \
    --out build/checks/flat_timing \
    --no-parasitics 0]
set words [expr {[info exists ::env(FLAT_TIMING_ARGS)] ? $::env(FLAT_TIMING_ARGS) : ""}]
while {[llength $words]} {
    set words [lassign $words key]
    if {$key eq "--no-parasitics"} {
        dict set settings --no-parasitics 1
    } elseif {[dict exists $settings $key]} {
        set words [lassign $words value]
        dict set settings $key $value
    } else {
        puts "FAIL flat timing: unknown option $key"
        exit 1
    }
}
dict with settings {}
set parasitics [expr {!${--no-parasitics}}]

proc fail {text} {
    puts "FAIL flat timing: $text"
    exit 1
}

source [file join [file dirname [info script]] timing_session.tcl]

# one mode at one corner, in a session of its own
if {[info exists ::env(FLAT_TIMING_JOB)]} {
    lassign $::env(FLAT_TIMING_JOB) mode corner
    set parasitic_files {}
    if {$parasitics} {
        set parasitic_files [list ${--partition-instance} ${--partition-parasitics} "" ${--top-parasitics}]
    }
    timing_session ${--top} [list ${--partition-netlist} ${--top-netlist}] [list ${--partition-instance}] \
        $parasitic_files ${--sdc} $mode $corner

    foreach {check way} {setup max hold min} {
        with_output_to_variable text [list report_worst_slack -$way -digits 4]
        if {![regexp {worst slack(?: max| min)?\s+(-?[0-9.]+|INF)} $text -> slack]} {
            error "no $check slack: $text"
        }
        with_output_to_variable total [list report_tns -$way -digits 4]
        if {![regexp {tns(?: max| min)?\s+(-?[0-9.]+)} $total -> total]} {
            error "no $check total: $total"
        }
        puts "result $mode $corner $check $slack $total"
        set report [file join ${--out} paths_${mode}_${corner}_$check.rpt]
        report_checks -path_delay $way -group_path_count 5 -sort_by_slack -digits 4 -fields {slew cap input_pins} > $report
    }
    exit 0
}

# inputs
foreach file [list ${--top-netlist} ${--partition-netlist} ${--sdc}] {
    if {![file readable $file]} {
        fail "no file $file"
    }
}
if {$parasitics} {
    foreach corner ${--corners} {
        foreach folder [list ${--top-parasitics} ${--partition-parasitics}] {
            if {![file readable [spef_file $folder $corner]]} {
                fail "no parasitics [spef_file $folder $corner] (--no-parasitics times without them)"
            }
        }
    }
}
file mkdir ${--out}

# each mode and corner in a session of its own, as the sign-off run times them
set results {}
set failed 0
foreach mode ${--modes} {
    foreach corner ${--corners} {
        set log [file join ${--out} ${mode}_$corner.log]
        set ::env(FLAT_TIMING_JOB) [list $mode $corner]
        if {[catch {exec [info nameofexecutable] -no_init -no_splash -threads 4 -exit [info script] > $log 2>@1} message]} {
            fail "$mode at $corner did not finish: $message (see $log)"
        }
        set found 0
        foreach line [split [read [set stream [open $log]]] \n] {
            if {[lindex $line 0] eq "result"} {
                lassign $line - - - check slack total
                dict set results $mode $corner $check [list $slack $total]
                incr found
            }
        }
        close $stream
        if {$found != 2} {
            fail "$mode at $corner gave no slack (see $log)"
        }
    }
}
unset ::env(FLAT_TIMING_JOB)

# results
set mark [expr {$parasitics ? "" : " (unextracted, ideal clocks)"}]
puts [format "%-6s %-18s %12s %12s %12s %12s" mode corner "setup ns" "setup tns" "hold ns" "hold tns"]
set worst {setup {} hold {}}
dict for {mode corners} $results {
    dict for {corner checks} $corners {
        lassign [dict get $checks setup] setup setup_total
        lassign [dict get $checks hold] hold hold_total
        puts [format "%-6s %-18s %12s %12s %12s %12s" $mode $corner $setup $setup_total $hold $hold_total]
        foreach check {setup hold} {
            set slack [lindex [dict get $checks $check] 0]
            if {$slack eq "INF"} {
                continue
            }
            if {[dict get $worst $check] eq "" || $slack < [lindex [dict get $worst $check] 0]} {
                dict set worst $check [list $slack "$mode $corner"]
            }
            if {$slack < 0} {
                set failed 1
            }
        }
    }
}
foreach check {setup hold} {
    if {[dict get $worst $check] eq ""} {
        fail "no $check path was timed$mark"
    }
}
lassign [dict get $worst setup] setup setup_where
lassign [dict get $worst hold] hold hold_where
set verdict [expr {$failed ? "FAIL" : "PASS"}]
puts "$verdict flat timing$mark: worst setup $setup ns ($setup_where), worst hold $hold ns ($hold_where)"
exit $failed

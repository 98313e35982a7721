# options come in CLOCK_REPORT_ARGS, since the timer passes a script no arguments
set settings [dict create \
    --top frame_engine \
    --netlists build/signoff/frame_engine/layout/final.v \
    --blocks {} \
    --parasitics {"" build/signoff/frame_engine/parasitics} \
    --sdc constraints/frame_engine.sdc \
    --modes {func shift} \
    --corners {slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C} \
    --macros RM_IHPSG13_* \
    --out build/checks/clock_report/frame_engine]
set words [expr {[info exists ::env(CLOCK_REPORT_ARGS)] ? $::env(CLOCK_REPORT_ARGS) : ""}]
while {[llength $words]} {
    set words [lassign $words key value]
    if {![dict exists $settings $key]} {
        puts "FAIL clock report: unknown option $key"
        exit 1
    }
    dict set settings $key $value
}
dict with settings {}

proc fail {text} {
    puts "FAIL clock report: $text"
    exit 1
}

source [file join [file dirname [info script]] timing_session.tcl]

# one mode at one corner: the arrival of each clock's active edge at every edge-triggered register and
# macro clock pin, midway between early and late, less the edge's own time
if {[info exists ::env(CLOCK_REPORT_JOB)]} {
    lassign $::env(CLOCK_REPORT_JOB) mode corner
    timing_session ${--top} ${--netlists} ${--blocks} ${--parasitics} ${--sdc} $mode $corner
    set edges {}
    foreach clock [all_clocks] {
        lassign [$clock waveform] rise fall
        # a generated clock has no waveform of its own before it is propagated
        if {![string is double -strict $rise] || ![string is double -strict $fall]} {
            puts "no waveform [get_name $clock]"
            continue
        }
        dict set edges [get_name $clock] ^ [sta::time_sta_ui $rise]
        dict set edges [get_name $clock] v [sta::time_sta_ui $fall]
        puts "period [get_name $clock] [get_property $clock period]"
    }
    set out [open [file join ${--out} arrivals_${mode}_$corner.tsv] w]
    foreach pin [all_registers -clock_pins -edge_triggered] {
        set master [get_property [get_cells -of_objects $pin] ref_name]
        set kind [expr {[string match ${--macros} $master] ? "macro" : "register"}]
        with_output_to_variable text [list report_arrival -digits 4 $pin]
        foreach {- clock edge early late} [regexp -all -inline {\((\S+) ([\^v])\) r (-?[0-9.]+):(-?[0-9.]+)} $text] {
            if {![dict exists $edges $clock]} {
                error "[get_full_name $pin] is clocked by $clock, which has no waveform"
            }
            set arrival [expr {($early + $late) / 2.0 - [dict get $edges $clock $edge]}]
            puts $out "$clock\t$kind\t[get_full_name $pin]\t[format %.4f $arrival]"
        }
    }
    close $out
    exit 0
}

# inputs
foreach file [concat ${--netlists} [list ${--sdc}]] {
    if {![file readable $file]} {
        fail "no file $file"
    }
}
if {![llength ${--parasitics}]} {
    fail "no parasitics given; arrivals without a tree and its wires mean nothing"
}
foreach {instance folder} ${--parasitics} {
    foreach corner ${--corners} {
        if {![file readable [spef_file $folder $corner]]} {
            fail "no parasitics [spef_file $folder $corner]"
        }
    }
}
file mkdir ${--out}

# each pin within 3 % of the period or 500 ps of the clock's mean arrival, whichever is more, as the
# sign-off command holds the registers on port paths of a level with macros; here every register, every
# macro's clock pin and the registers of blocks below count
set share 0.03
set least 0.5

set failed 0
set worst ""
puts [format "%-6s %-16s %-10s %6s %9s %9s %9s %9s %9s %6s %9s" mode corner clock pins "mean ns" "min ns" "max ns" "off ns" "bar ns" macros "macro late"]
foreach mode ${--modes} {
    foreach corner ${--corners} {
        set log [file join ${--out} ${mode}_$corner.log]
        set ::env(CLOCK_REPORT_JOB) [list $mode $corner]
        if {[catch {exec [info nameofexecutable] -no_init -no_splash -threads 4 -exit [info script] > $log 2>@1} message]} {
            fail "$mode at $corner did not finish: $message (see $log)"
        }
        set periods {}
        foreach line [split [read [set stream [open $log]]] \n] {
            if {[lindex $line 0] eq "period"} {
                dict set periods [lindex $line 1] [lindex $line 2]
            }
        }
        close $stream
        set arrivals {}
        set stream [open [file join ${--out} arrivals_${mode}_$corner.tsv]]
        foreach line [split [read $stream] \n] {
            if {$line ne ""} {
                lassign [split $line \t] clock kind pin arrival
                dict lappend arrivals $clock [list $kind $pin $arrival]
            }
        }
        close $stream
        if {![dict size $arrivals]} {
            fail "$mode at $corner: no clock reaches a register (see $log)"
        }
        dict for {clock pins} $arrivals {
            set values [lmap entry $pins {lindex $entry 2}]
            set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
            set bar [expr {max($share * [dict get $periods $clock], $least)}]
            set off [lindex [lsort -real -decreasing -index 0 [lmap entry $pins {
                list [expr {abs([lindex $entry 2] - $mean)}] [lindex $entry 1] [lindex $entry 2]
            }]] 0]
            set macro_pins [lsearch -all -inline -index 0 $pins macro]
            set macro_off [expr {[llength $macro_pins] ? [tcl::mathfunc::max {*}[lmap entry $macro_pins {
                expr {[lindex $entry 2] - $mean}}]] : 0.0}]
            puts [format "%-6s %-16s %-10s %6d %9.3f %9.3f %9.3f %9.3f %9.3f %6d %+9.3f" $mode $corner $clock [llength $pins] \
                $mean [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] [lindex $off 0] $bar \
                [llength $macro_pins] $macro_off]
            if {[lindex $off 0] > $bar} {
                incr failed
                puts "  over: [lindex $off 1] at [lindex $off 2] ns, mean [format %.3f $mean] ns"
            }
            set margin [expr {$bar - [lindex $off 0]}]
            if {$worst eq "" || $margin < [lindex $worst 0]} {
                set worst [list $margin "$clock [lindex $off 1] [format %.3f [lindex $off 0]] ns from the mean, $mode $corner"]
            }
        }
    }
}
set verdict [expr {$failed ? "FAIL" : "PASS"}]
puts "$verdict clock report: $failed clocks over their bar; tightest: [lindex $worst 1], margin [format %.3f [lindex $worst 0]] ns"
exit [expr {$failed > 0}]

# options come in SETUP_MARGIN_ARGS, since the timer passes a script no arguments; a level is
# {NAME NETLIST PARASITICS SDC {CORNER {LIBERTY ...} ...}}, the last for views beyond the kit's
set settings [dict create \
    --levels [list \
        {frame_engine build/signoff/frame_engine/layout/final.v build/signoff/frame_engine/parasitics
            constraints/frame_engine.sdc {}} \
        {goslarite_chip build/signoff/goslarite_chip/layout/final.v build/signoff/goslarite_chip/parasitics
            constraints/goslarite_chip.sdc {
                slow_1p08V_125C {flow/goslarite_chip/views/bondpad_70x70.lib build/frame_engine/views/frame_engine_slow.lib}
                fast_1p32V_m40C {flow/goslarite_chip/views/bondpad_70x70.lib build/frame_engine/views/frame_engine_fast.lib}}}] \
    --modes {func shift} \
    --setup-corner slow_1p08V_125C \
    --hold-corner fast_1p32V_m40C \
    --threads 3 \
    --out build/checks/setup_margin]
set words [expr {[info exists ::env(SETUP_MARGIN_ARGS)] ? $::env(SETUP_MARGIN_ARGS) : ""}]
while {[llength $words]} {
    set words [lassign $words key value]
    if {![dict exists $settings $key]} {
        puts "FAIL setup margin: unknown option $key"
        exit 1
    }
    dict set settings $key $value
}
dict with settings {}

proc fail {text} {
    puts "FAIL setup margin: $text"
    exit 1
}

source [file join [file dirname [info script]] timing_session.tcl]

# the worst path end of one kind, skipping latch ends if asked; prints {name slack startpoint endpoint}
proc worst_end {name way skip_latches} {
    set ends [find_timing_paths -path_delay $way -sort_by_slack -group_path_count 200 -endpoint_path_count 1 \
        -unique_paths_to_endpoint]
    foreach end $ends {
        if {$skip_latches && [$end is_latch_check]} {
            continue
        }
        set slack [format %.4f [get_property $end slack]]
        puts [list result $name $slack [get_full_name [get_property $end startpoint]] \
            [get_full_name [get_property $end endpoint]]]
        return
    }
    puts [list result $name INF - -]
}

# one level and mode at one corner, in a session of its own: setup at the slow corner, where the lockup
# latches borrow time and read as zero, so their D pins are skipped and paths through them start at the
# latch; hold at the fast corner over every end
if {[info exists ::env(SETUP_MARGIN_JOB)]} {
    lassign $::env(SETUP_MARGIN_JOB) level mode corner
    lassign [lsearch -inline -index 0 ${--levels} $level] - netlist parasitics sdc views
    if {[dict exists $views $corner]} {
        foreach library [dict get $views $corner] {
            read_liberty $library
        }
    }
    timing_session $level [list $netlist] {} [list "" $parasitics] $sdc $mode $corner
    if {$corner eq ${--setup-corner}} {
        worst_end setup max 1
        worst_end setup_all max 0
    } else {
        worst_end hold min 0
    }
    exit 0
}

# inputs
foreach level ${--levels} {
    lassign $level name netlist parasitics sdc views
    set files [list $netlist $sdc [spef_file $parasitics ${--setup-corner}] [spef_file $parasitics ${--hold-corner}]]
    foreach corner [list ${--setup-corner} ${--hold-corner}] {
        if {[dict exists $views $corner]} {
            lappend files {*}[dict get $views $corner]
        }
    }
    foreach file $files {
        if {![file readable $file]} {
            fail "$name: no file $file"
        }
    }
}
file mkdir ${--out}

# each level, mode and corner in a session of its own, as the sign-off run times them
set rows {}
set failed 0
foreach level ${--levels} {
    set name [lindex $level 0]
    foreach mode ${--modes} {
        set row [dict create level $name mode $mode]
        foreach corner [list ${--setup-corner} ${--hold-corner}] {
            set log [file join ${--out} ${name}_${mode}_$corner.log]
            set ::env(SETUP_MARGIN_JOB) [list $name $mode $corner]
            if {[catch {exec [info nameofexecutable] -no_init -no_splash -threads ${--threads} -exit [info script] \
                    > $log 2>@1} message]} {
                fail "$name $mode at $corner did not finish: $message (see $log)"
            }
            set stream [open $log]
            foreach line [split [read $stream] \n] {
                if {[string match "result *" $line]} {
                    lassign $line - check slack startpoint endpoint
                    dict set row $check [list $slack $startpoint $endpoint]
                }
            }
            close $stream
        }
        foreach check {setup setup_all hold} {
            if {![dict exists $row $check]} {
                fail "$name $mode gave no $check figure (see the logs in ${--out})"
            }
            if {[lindex [dict get $row $check] 0] eq "INF"} {
                fail "$name $mode has no timed $check path (see the logs in ${--out})"
            }
        }
        foreach check {setup hold} {
            if {[lindex [dict get $row $check] 0] < 0} {
                set failed 1
            }
        }
        lappend rows $row
    }
}
unset ::env(SETUP_MARGIN_JOB)

# table, as text and JSON
proc json_string {text} {
    return "\"[string map {\\ \\\\ \" \\\"} $text]\""
}

set text [list [format "%-15s %-6s %10s %10s %10s  %s" level mode "setup ns" "latches ns" "hold ns" "worst paths"]]
set entries {}
set worst {}
foreach row $rows {
    lassign [dict get $row setup] setup setup_start setup_end
    lassign [dict get $row hold] hold hold_start hold_end
    set setup_all [lindex [dict get $row setup_all] 0]
    lappend text [format "%-15s %-6s %10s %10s %10s  setup %s -> %s" [dict get $row level] [dict get $row mode] \
        $setup $setup_all $hold $setup_start $setup_end]
    lappend text [format "%-55s hold  %s -> %s" "" $hold_start $hold_end]
    lappend entries [format "    {\"level\": %s, \"mode\": %s,\n     \"setup_ns\": %s, \"setup_startpoint\": %s, \"setup_endpoint\": %s,\n     \"setup_with_latches_ns\": %s,\n     \"hold_ns\": %s, \"hold_startpoint\": %s, \"hold_endpoint\": %s}" \
        [json_string [dict get $row level]] [json_string [dict get $row mode]] $setup [json_string $setup_start] \
        [json_string $setup_end] $setup_all $hold [json_string $hold_start] [json_string $hold_end]]
    foreach check {setup hold} value [list $setup $hold] {
        if {![dict exists $worst $check] || $value < [lindex [dict get $worst $check] 0]} {
            dict set worst $check [list $value "[dict get $row level] [dict get $row mode]"]
        }
    }
}
set verdict [expr {$failed ? "FAIL" : "PASS"}]
lappend text "$verdict setup margin: worst edge-triggered setup [lindex [dict get $worst setup] 0] ns\
([lindex [dict get $worst setup] 1], ${--setup-corner}), worst hold [lindex [dict get $worst hold] 0] ns\
([lindex [dict get $worst hold] 1], ${--hold-corner})"

set stream [open [file join ${--out} setup_margin.txt] w]
puts $stream [join $text \n]
close $stream
set stream [open [file join ${--out} setup_margin.json] w]
puts $stream "\{\n  \"verdict\": [json_string $verdict],\n  \"setup_corner\": [json_string ${--setup-corner}],\
\"hold_corner\": [json_string ${--hold-corner}],\n  \"rows\": \[\n[join $entries ",\n"]\n  \]\n\}"
close $stream
puts [join $text \n]
exit $failed

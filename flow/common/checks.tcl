source [file join [file dirname [info script]] stage.tcl]

# the checks that CI holds a placed level to; each fault is a line in the report, and any fault fails
load_stage $::env(CHECKED_STAGE)
set faults {}

# every endpoint is constrained
with_output_to_variable setup_text {check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks -loops}
foreach line [split $setup_text \n] {
    if {[string match Warning* $line]} {
        lappend faults "timing: [string trim $line]"
    }
}

# every macro is placed and fixed, inside the core, on the manufacturing grid, unrotated and apart from the others
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set core [[block] getCoreArea]
set boxes {}
foreach inst [[block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend faults "macro: $name is [$inst getPlacementStatus]"
    }
    if {[$inst getOrient] ni {R0 MX}} {
        lappend faults "macro: $name stands in [$inst getOrient]"
    }
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend faults "macro: $name leaves the core"
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid || $y % $grid} {
        lappend faults "macro: $name is off the manufacturing grid"
    }
    foreach {other other_box} $boxes {
        if {[$box xMin] < [lindex $other_box 2] && [lindex $other_box 0] < [$box xMax] &&
            [$box yMin] < [lindex $other_box 3] && [lindex $other_box 1] < [$box yMax]} {
            lappend faults "macro: $name overlaps $other"
        }
    }
    lappend boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
if {![llength $boxes]} {
    lappend faults "macro: none found"
}

# every supply pin is on a supply net, and each supply net is one connected grid
foreach inst [[block] getInsts] {
    foreach term [$inst getITerms] {
        if {[[$term getMTerm] getSigType] in {POWER GROUND} && [$term getNet] eq "NULL"} {
            lappend faults "supply: [$inst getName]/[[$term getMTerm] getName] is unconnected"
        }
    }
}
foreach net {VDD VSS} {
    if {[[block] findNet $net] eq "NULL"} {
        lappend faults "supply: no net $net"
    } elseif {[catch {check_power_grid -net $net -error_file [report_file $net.grid.rpt]} message]} {
        lappend faults "supply: $net $message"
    }
}

set channel [open [report_file checks.rpt] w]
foreach fault $faults {
    puts $channel $fault
}
close $channel
if {[llength $faults]} {
    puts [join [lrange $faults 0 19] \n]
    error "[llength $faults] faults, listed in [report_file checks.rpt]"
}
puts "checks passed: constraints, macros, supplies"

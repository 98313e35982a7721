# rows beyond the halo on the pin side of a macro, nearest first
proc capture_rows {macro pins_low} {
    set box [$macro getBBox]
    set rows {}
    foreach row [[block] getRows] {
        set row_box [$row getBBox]
        if {[$row_box xMax] <= [$box xMin] || [$row_box xMin] >= [$box xMax]} {
            continue
        }
        if {$pins_low && [$row_box yMax] <= [$box yMin]} {
            lappend rows [list [expr {[$box yMin] - [$row_box yMax]}] $row]
        } elseif {!$pins_low && [$row_box yMin] >= [$box yMax]} {
            lappend rows [list [expr {[$row_box yMin] - [$box yMax]}] $row]
        }
    }
    lmap pair [lrange [lsort -integer -index 0 $rows] 0 1] {lindex $pair 1}
}

# the register that a data pin drives straight, before any repair buffer; none for an unread pin
proc capture_flop {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        return ""
    }
    set flops {}
    foreach load [$net getITerms] {
        if {[$load isInputSignal] && [[$load getMTerm] getName] eq "D"} {
            lappend flops [$load getInst]
        }
    }
    if {[llength $flops] > 1} {
        error "capture placement: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] drives [llength $flops] flops"
    }
    lindex $flops 0
}

proc place_captures {pattern} {
    set placed {}
    set taken {}
    foreach inst [[block] getInsts] {
        if {[$inst isFixed] && ![[$inst getMaster] isBlock]} {
            lappend taken [$inst getBBox]
        }
    }
    foreach macro [macros_matching $pattern] {
        set box [$macro getBBox]
        set pins {}
        foreach iterm [$macro getITerms] {
            if {[string match A_DOUT* [[$iterm getMTerm] getName]]} {
                lappend pins $iterm
            }
        }
        if {![llength $pins]} {
            error "capture placement: [$macro getName] has no data outputs"
        }
        lassign [[lindex $pins 0] getAvgXY] - - pin_y
        set pins_low [expr {$pin_y - [$box yMin] < [$box yMax] - $pin_y}]
        set rows [capture_rows $macro $pins_low]
        set count 0
        if {[llength $rows] != 2} {
            error "capture placement: no two rows beside [$macro getName]"
        }
        foreach iterm $pins {
            set flop [capture_flop $iterm]
            if {$flop eq ""} {
                continue
            }
            regexp {\[([0-9]+)\]} [[$iterm getMTerm] getName] -> bit
            set row [lindex $rows [expr {$bit % 2}]]
            set site_width [[$row getSite] getWidth]
            lassign [$row getOrigin] row_x row_y
            set width [[$flop getMaster] getWidth]
            lassign [$iterm getAvgXY] - pin_x
            set x [expr {$row_x + round(($pin_x - $width / 2.0 - $row_x) / double($site_width)) * $site_width}]
            # step off taps and earlier flops, alternately right and left, one site at a time
            set height [[$flop getMaster] getHeight]
            for {set step 0} {$step < 200} {incr step} {
                set try [expr {$x + (($step % 2) ? -1 : 1) * (($step + 1) / 2) * $site_width}]
                set clash 0
                foreach other $taken {
                    if {$try < [$other xMax] && $try + $width > [$other xMin] &&
                        $row_y < [$other yMax] && $row_y + $height > [$other yMin]} {
                        set clash 1
                        break
                    }
                }
                if {!$clash} {
                    break
                }
            }
            if {$clash} {
                error "capture placement: no free site for [$flop getName]"
            }
            $flop setOrient [$row getOrient]
            $flop setLocation $try $row_y
            $flop setPlacementStatus LOCKED
            lappend taken [$flop getBBox]
            lappend placed $flop
            incr count
        }
        if {!$count} {
            error "capture placement: [$macro getName] drives no capture flop"
        }
    }
    return $placed
}

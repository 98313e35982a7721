# each synchronizer's stages side by side, so that the stage-to-stage paths, whose slack is the resolution time,
# keep as little wire as the rows allow. A chain starts at a flop named stage1 inside a synchronizer and follows
# each stage's output while it drives the data input of one flop and nothing else (before stitching, a scan flop's
# own output holds its scan input)
proc sync_next_stage {inst} {
    set q [$inst findITerm Q]
    if {$q eq "NULL" || [$q getNet] eq "NULL"} {
        return ""
    }
    set loads {}
    foreach iterm [[$q getNet] getITerms] {
        if {[$iterm isInputSignal] && [$iterm getInst] ne $inst} {
            lappend loads $iterm
        }
    }
    if {[llength $loads] != 1 || [[[lindex $loads 0] getMTerm] getName] ne "D"} {
        return ""
    }
    [lindex $loads 0] getInst
}

proc sync_chains {} {
    set chains {}
    foreach inst [[block] getInsts] {
        if {![string match *sync*stage1* [$inst getName]] || [$inst findITerm D] eq "NULL"} {
            continue
        }
        set chain [list $inst]
        while {[set next [sync_next_stage [lindex $chain end]]] ne ""} {
            if {[lsearch -exact $chain $next] >= 0} {
                error "sync_place: [$inst getName] feeds back into its own chain"
            }
            lappend chain $next
        }
        if {[llength $chain] < 2} {
            error "sync_place: [$inst getName] drives no second stage"
        }
        lappend chains $chain
    }
    if {![llength $chains]} {
        error "sync_place: no synchronizer found"
    }
    return $chains
}

# a chain's stages abut in one row, centred on where global placement put them; detailed placement legalizes them
proc place_sync_chains {} {
    set row [lindex [[block] getRows] 0]
    set site_width [[$row getSite] getWidth]
    set row_height [[$row getSite] getHeight]
    lassign [$row getOrigin] row_x row_y
    set lengths [dict create]
    foreach chain [sync_chains] {
        set sum_x 0.0
        set sum_y 0.0
        set width 0
        foreach inst $chain {
            set box [$inst getBBox]
            set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
            set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
            incr width [[$inst getMaster] getWidth]
        }
        set count [llength $chain]
        set x [expr {$row_x + round(($sum_x / $count - $width / 2.0 - $row_x) / double($site_width)) * $site_width}]
        set y [expr {$row_y + round(($sum_y / $count - $row_height / 2.0 - $row_y) / double($row_height)) * $row_height}]
        foreach inst $chain {
            $inst setLocation $x $y
            $inst setPlacementStatus PLACED
            incr x [[$inst getMaster] getWidth]
        }
        dict incr lengths $count
    }
    dict for {count chains} $lengths {
        puts "sync_place: $chains synchronizers of $count stages placed side by side"
    }
}

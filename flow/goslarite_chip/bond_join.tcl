# bond pads set off their I/O cells: each is joined to its cell's pad pin by a rectangle of the pad net
# on each given layer, across the gap and 1 um into the pin strip and the bond pad, as special wiring,
# so that the router keeps clear of it and the GDS carries it; a layer given as LAYER:WIDTH gets a finger
# of that width only. The pad net becomes a special net.
set bond_supply_pins {sg13g2_IOPadIOVdd iovdd sg13g2_IOPadIOVss iovss sg13g2_IOPadVdd vdd sg13g2_IOPadVss vss}

proc join_bond_pads {layers} {
    set tech [[ord::get_db] getTech]
    set overlap [dbu 1.0]
    set pin_layer [$tech findLayer TopMetal2]
    set joined 0
    foreach bond [[block] getInsts] {
        if {[[$bond getMaster] getName] ne "bondpad_70x70"} {
            continue
        }
        set name [$bond getName]
        if {![string match IO_BOND_* $name]} {
            error "bond join: bond pad $name is not named after its I/O cell"
        }
        set cell [[block] findInst [string range $name [string length IO_BOND_] end]]
        if {$cell eq "NULL" || $cell eq ""} {
            error "bond join: no I/O cell for $name"
        }
        # a signal cell's pad pin is pad; a supply cell's is the pin of the supply that it brings in
        set pad_pin pad
        set master [[$cell getMaster] getName]
        if {[dict exists $::bond_supply_pins $master]} {
            set pad_pin [dict get $::bond_supply_pins $master]
        }
        set bond_term [$bond findITerm pad]
        set cell_term [$cell findITerm $pad_pin]
        if {$cell_term eq "NULL" || $cell_term eq ""} {
            error "bond join: $master has no pin $pad_pin"
        }
        # the bond pad joins its cell's pad net only where it abuts the pin, so it is connected here
        set net [$cell_term getNet]
        if {$net eq "NULL" || $net eq ""} {
            error "bond join: the pad pin of $name's I/O cell is on no net"
        }
        set bond_net [$bond_term getNet]
        if {$bond_net eq "NULL" || $bond_net eq ""} {
            $bond_term connect $net
        } elseif {$bond_net ne $net} {
            error "bond join: $name and its I/O cell are on different nets"
        }
        # the pad pin is a strip 3 um deep along the cell's outer edge, under the bond pad's span
        set b [$bond getBBox]
        set p [$cell getBBox]
        set x1 [expr {max([$b xMin], [$p xMin])}]
        set x2 [expr {min([$b xMax], [$p xMax])}]
        set y1 [expr {max([$b yMin], [$p yMin])}]
        set y2 [expr {min([$b yMax], [$p yMax])}]
        if {$x2 > $x1 && $y2 <= $y1} {
            # north or south side: the gap is in y
            set low [expr {min([$b yMax], [$p yMax])}]
            set high [expr {max([$b yMin], [$p yMin])}]
            set box [list $x1 [expr {$low - $overlap}] $x2 [expr {$high + $overlap}]]
        } elseif {$y2 > $y1 && $x2 <= $x1} {
            set low [expr {min([$b xMax], [$p xMax])}]
            set high [expr {max([$b xMin], [$p xMin])}]
            set box [list [expr {$low - $overlap}] $y1 [expr {$high + $overlap}] $y2]
        } else {
            error "bond join: $name does not stand off its cell's pad pin across one straight gap"
        }
        if {[$net getSigType] ni {POWER GROUND}} {
            $net setSpecial
        }
        # the chip's port stands over the bond pad on TopMetal2, as where the pad abuts its cell
        set bterm [[block] findBTerm [$net getName]]
        if {$bterm eq "NULL" || $bterm eq ""} {
            set bterm [odb::dbBTerm_create $net [$net getName]]
            $bterm setIoType INPUT
            $bterm setSigType [$net getSigType]
        }
        $bterm setSpecial
        set pin [odb::dbBPin_create $bterm]
        odb::dbBox_create $pin $pin_layer [$b xMin] [$b yMin] [$b xMax] [$b yMax]
        $pin setPlacementStatus FIRM
        set wire [odb::dbSWire_create $net ROUTED]
        foreach entry $layers {
            # LAYER spans the bond pad's width; LAYER:WIDTH is a finger of that width in its middle
            lassign [split $entry :] layer_name finger
            set layer [$tech findLayer $layer_name]
            if {$layer eq "NULL" || $layer eq ""} {
                error "bond join: no layer $layer_name"
            }
            lassign $box x1 y1 x2 y2
            if {$finger ne ""} {
                set half [expr {[dbu $finger] / 2}]
                if {$x2 - $x1 > $y2 - $y1} {
                    set middle [expr {($x1 + $x2) / 2}]
                    set x1 [expr {$middle - $half}]
                    set x2 [expr {$middle + $half}]
                } else {
                    set middle [expr {($y1 + $y2) / 2}]
                    set y1 [expr {$middle - $half}]
                    set y2 [expr {$middle + $half}]
                }
            }
            odb::dbSBox_create $wire $layer $x1 $y1 $x2 $y2 NONE
        }
        incr joined
    }
    puts "bond pads joined to their I/O cells: $joined"
    return $joined
}

source [file join [file dirname [info script]] .. common stage.tcl]
source [file join $stage_dir geometry.tcl]

load_netlist $::env(NETLIST)

# supply pins of cells, pads and SRAMs
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
global_connect

# die and the core's bounding box, rows from the die origin
initialize_floorplan -die_area $fp_die -core_area $fp_core -site CoreSite
source [file join [file dirname [info script]] .. common tracks.tcl]

# pad ring: sites behind the bond pads and the seal ring, pads at their pitch, I/O fillers between;
# the kit's I/O views give no corner site, so the corners get one of the corner cell's size
make_fake_io_site -name chip_corner_site -width 180 -height 180
make_io_sites -horizontal_site sg13g2_ioSite -vertical_site sg13g2_ioSite -corner_site chip_corner_site \
    -offset $fp_io_offset

# the pad cell sits inside its wrapper instance
set pad_cells {}
foreach inst [[block] getInsts] {
    if {[string match PAD* [[$inst getMaster] getType]]} {
        dict set pad_cells [lindex [split [$inst getName] .] 0] [$inst getName]
    }
}
foreach pad $fp_pads {
    lassign $pad name row location
    if {![dict exists $pad_cells $name]} {
        error "floorplan: pad $name is not in the netlist"
    }
    place_pad -row $row -location $location [dict get $pad_cells $name]
    dict unset pad_cells $name
}
if {[dict size $pad_cells]} {
    error "floorplan: no place for [dict keys $pad_cells]"
}

# no pad abuts another, because some supply pads break the rules where they do
set io_fillers {sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 sg13g2_Filler1000 sg13g2_Filler400
    sg13g2_Filler200}
place_corners sg13g2_Corner
foreach row {IO_NORTH IO_EAST IO_SOUTH IO_WEST} {
    place_io_fill -row $row {*}$io_fillers
}
connect_by_abutment
# the bond pads abut their I/O cells; an outline may give a bond pad cell of its own and its offset
set bond_master bondpad_70x70
set bond_offset {5.0 -70.0}
if {[info exists fp_bond_master]} {
    set bond_master $fp_bond_master
    set bond_offset $fp_bond_offset
}
place_bondpad -bond $bond_master -offset $bond_offset u_pad_*
remove_io_rows

# the bond pads take their ports on TopMetal2; a signal port moves down to TopMetal1 over the same
# bond pad, whose pin spans every layer from Metal2 up, since no signal may lie above TopMetal1
set signal_pin_layer [[[ord::get_db] getTech] findLayer TopMetal1]
foreach term [[block] getBTerms] {
    if {[$term getSigType] in {POWER GROUND}} {
        continue
    }
    foreach pin [$term getBPins] {
        set boxes [lmap box [$pin getBoxes] {list [$box xMin] [$box yMin] [$box xMax] [$box yMax]}]
        set status [$pin getPlacementStatus]
        odb::dbBPin_destroy $pin
        set moved [odb::dbBPin_create $term]
        foreach box $boxes {
            odb::dbBox_create $moved $signal_pin_layer {*}$box
        }
        $moved setPlacementStatus $status
    }
}

# partition in the south leg, tag SRAMs facing each other across the match logic in the west leg
set halo 10.0
proc place_fixed {inst place} {
    lassign $place x y orientation
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
}
set partitions [macros_matching u_frame_engine]
set tags [macros_matching u_search*u_tag_*]
if {[llength $partitions] != 1 || [llength $tags] != 2} {
    error "floorplan: expected one partition and two tag SRAMs, found [llength $partitions] and [llength $tags]"
}
place_fixed [lindex $partitions 0] $fp_partition
place_fixed [lindex $tags 0] $fp_tag_lower
place_fixed [lindex $tags 1] $fp_tag_upper
cut_rows -halo_width_x $halo -halo_width_y $halo

# notch: no rows, cells or wires on any layer
lassign $fp_notch notch_x1 notch_y1 notch_x2 notch_y2
foreach row [[block] getRows] {
    set box [$row getBBox]
    if {[$box yMin] < [dbu $notch_y1] || [$box xMax] <= [dbu $notch_x1]} {
        continue
    }
    set site [$row getSite]
    set width [$site getWidth]
    lassign [$row getOrigin] origin_x origin_y
    set sites [expr {([dbu $notch_x1] - $origin_x) / $width}]
    set name [$row getName]
    set orientation [$row getOrient]
    odb::dbRow_destroy $row
    if {$sites > 0} {
        odb::dbRow_create [block] $name $site $origin_x $origin_y $orientation HORIZONTAL $sites $width
    }
}
odb::dbBlockage_create [block] [dbu $notch_x1] [dbu $notch_y1] [dbu $notch_x2] [dbu $notch_y2]
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2} {
    odb::dbObstruction_create [block] [[[ord::get_db] getTech] findLayer $layer] \
        [dbu $notch_x1] [dbu $notch_y1] [dbu $notch_x2] [dbu $notch_y2]
}

save_stage
write_figures [file join $stage_dir figures.json] [list \
    die_um [lrange $fp_die 2 3] core_um $fp_core notch_um $fp_notch \
    partition_um [lrange $fp_partition 0 1] tag_lower_um [lrange $fp_tag_lower 0 1] \
    tag_upper_um [lrange $fp_tag_upper 0 1] halo_um $halo]

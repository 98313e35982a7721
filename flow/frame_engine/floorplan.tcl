source [file join [file dirname [info script]] .. common stage.tcl]

load_netlist $::env(NETLIST)

# strip stack
# facing strips share one channel, which holds the capture flops at their DOUT pins, the falling-edge
# flops at their DIN and address pins, and the delivery flops. A strip needs about four rows of scan
# flops (64 flops of 18 um along 784 um of pins, once for outputs and once for inputs), a pair eight,
# and the delivery flops four more. That is 70 um of rows at 60 % use, and with a 10 um halo on each
# side the channel is 90 um.
set strip_pattern *strip*
set halo 10.0
set pair_channel 90.0
# a strip without a partner needs half the rows
set lone_channel 60.0
# strips that stand back to back keep this gap, which holds no rows
set back_gap 6.0
# the spine holds the combiner lanes, the least-reliable search and the syndrome
set spine 330.0

set strips [macros_matching $strip_pattern]
set count [llength $strips]
if {$count == 0} {
    error "floorplan: no macro matches $strip_pattern"
}
set master [[lindex $strips 0] getMaster]
set strip_width [microns [$master getWidth]]
set strip_height [microns [$master getHeight]]
foreach library [[ord::get_db] getLibs] {
    set site [$library findSite CoreSite]
    if {$site ne "NULL" && $site ne ""} {
        set site_width [microns [$site getWidth]]
        set row_height [microns [$site getHeight]]
    }
}

# strips on the horizontal tracks, the die on whole rows
set track_pitch 0.42

proc snap_up {value step} {
    expr {ceil($value / $step - 1e-9) * $step}
}

# columns, filled from the bottom with facing pairs; an odd column ends with a lone strip
set east_count [expr {($count + 1) / 2}]
set west_count [expr {$count / 2}]

proc column_slots {count} {
    set slots {}
    set y [expr {$::row_height + $::halo}]
    for {set index 0} {$index + 1 < $count} {incr index 2} {
        if {$index > 0} {
            set y [expr {$y + $::back_gap}]
        }
        set y [snap_up $y $::track_pitch]
        lappend slots [list $y MX]
        set y [snap_up [expr {$y + $::strip_height + $::pair_channel}] $::track_pitch]
        lappend slots [list $y R0]
        set y [expr {$y + $::strip_height}]
    }
    if {$count % 2} {
        set y [snap_up [expr {$y + $::lone_channel}] $::track_pitch]
        lappend slots [list $y R0]
        set y [expr {$y + $::strip_height}]
    }
    list $slots $y
}

lassign [column_slots $east_count] east_slots east_top
lassign [column_slots $west_count] west_slots west_top

# the core stands two sites and one row inside the die, so that rails and straps end within the outline
set core_x [expr {2 * $site_width}]
set core_y $row_height
set west_x [snap_up [expr {$core_x + $halo}] $site_width]
set east_x [snap_up [expr {$west_x + $strip_width + 2 * $halo + $spine}] $site_width]
set core_width [snap_up [expr {$east_x + $strip_width + $halo - $core_x}] $site_width]
set core_height [snap_up [expr {max($east_top, $west_top) + $halo - $core_y}] $row_height]
set die_width [expr {$core_width + 2 * $core_x}]
set die_height [expr {$core_height + 2 * $core_y}]

initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_x $core_y [expr {$core_x + $core_width}] [expr {$core_y + $core_height}]] -site CoreSite
source [file join [file dirname [info script]] .. common tracks.tcl]

# strips in row order: at each level the west pair, then the east pair, so that the row runs up the spine
set order {}
set levels [expr {max([llength $east_slots], [llength $west_slots])}]
for {set slot 0} {$slot < $levels} {incr slot 2} {
    foreach side {west east} {
        set slots [set ${side}_slots]
        foreach part {0 1} {
            set index [expr {$slot + $part}]
            if {$index < [llength $slots]} {
                lappend order [list $side {*}[lindex $slots $index]]
            }
        }
    }
}

set placed {}
foreach inst $strips place $order {
    lassign $place side y orientation
    set x [set ${side}_x]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
    lappend placed [list [$inst getName] $side $x $y $orientation]
}

# keep-outs: no rows within the halo of a strip, nor in the gap between strips back to back
cut_rows -halo_width_x $halo -halo_width_y $halo

# pins
# the write port faces the west band beside the partition, every other port the west leg above it
set west_ports {wr_*}
set pin_space 2.0
set north_end [expr {$west_x + $strip_width + $halo}]
set west_bottom [expr {$west_top + $halo}]
set west_names {}
set north_names {}
foreach term [[block] getBTerms] {
    set name [$term getName]
    if {[$term getSigType] in {POWER GROUND}} {
        continue
    }
    set on_west 0
    foreach pattern $west_ports {
        if {[string match $pattern $name]} {
            set on_west 1
        }
    }
    if {$on_west} {
        lappend west_names $name
    } else {
        lappend north_names $name
    }
}
set_io_pin_constraint -pin_names $west_names -region left:$west_bottom-[expr {$die_height - $pin_space}]
set_io_pin_constraint -pin_names $north_names -region top:$pin_space-$north_end
place_pins -hor_layers Metal3 -ver_layers Metal4 -min_distance $pin_space -corner_avoidance $pin_space

hook floorplan
save_stage

write_figures [file join $stage_dir figures.json] [list \
    die_width $die_width die_height $die_height halo $halo \
    pair_channel $pair_channel lone_channel $lone_channel spine $spine \
    strip_pattern $strip_pattern strips $placed \
    west_ports $west_ports west_region [list $west_bottom $die_height] north_region [list 0 $north_end] \
    pin_layers {Metal3 Metal4}]

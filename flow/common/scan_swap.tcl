source [file join [file dirname [info script]] stage.tcl]

load_stage floorplan

# every flop becomes its scan twin; the twin's enable takes the scan enable port and its scan data
# the flop's own output, until the chains are stitched by location after global placement
set twins {
    sg13g2_dfrbp_1 sg13g2_sdfrbp_1
    sg13g2_dfrbp_2 sg13g2_sdfrbp_2
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}
set scan_enable_port scan_en

set enable_net [[[block] findBTerm $scan_enable_port] getNet]
if {$enable_net eq "NULL"} {
    set enable_net [odb::dbNet_create [block] $scan_enable_port]
    [[block] findBTerm $scan_enable_port] connect $enable_net
}

proc find_master {name} {
    foreach library [[ord::get_db] getLibs] {
        set master [$library findMaster $name]
        if {$master ne "NULL" && $master ne ""} {
            return $master
        }
    }
    error "scan swap: no cell $name"
}

set swapped 0
set counts [dict create]
foreach inst [[block] getInsts] {
    set plain [[$inst getMaster] getName]
    if {![dict exists $twins $plain]} {
        continue
    }
    set name [$inst getName]
    set connections {}
    foreach term [$inst getITerms] {
        set net [$term getNet]
        if {$net ne "NULL"} {
            lappend connections [[$term getMTerm] getName] $net
        }
    }
    odb::dbInst_destroy $inst
    set twin [odb::dbInst_create [block] [find_master [dict get $twins $plain]] $name]
    foreach {pin net} $connections {
        [$twin findITerm $pin] connect $net
    }
    set output [[$twin findITerm Q] getNet]
    if {$output eq "NULL"} {
        set output [odb::dbNet_create [block] "${name}_scan_q"]
        [$twin findITerm Q] connect $output
    }
    [$twin findITerm SCD] connect $output
    [$twin findITerm SCE] connect $enable_net
    dict incr counts $plain
    incr swapped
}

# no plain flop may be left out of the chains
set plain_left 0
foreach inst [[block] getInsts] {
    if {[string match sg13g2_df* [[$inst getMaster] getName]]} {
        incr plain_left
    }
}
if {$plain_left} {
    error "scan swap: $plain_left flops have no scan twin"
}

hook scan
save_stage

write_figures [file join $stage_dir figures.json] [list scan_flops $swapped {*}$counts]

source [file join [file dirname [info script]] .. common stage.tcl]

load_stage global_place

# legal places, for the early sign-off and the picture
detailed_placement
check_placement -verbose

estimate_parasitics -placement
save_stage
report_stage

# standard cells against the rows, which leave out the notch, the macros and their halos; the stage
# figures count pads and bond pads as cells, which a chip top must not
set cells 0
set cell_area 0.0
foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    if {[string match CORE* [$master getType]]} {
        incr cells
        set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
}
set row_area 0.0
foreach row [[block] getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + [microns [$box dx]] * [microns [$box dy]]}]
}
set timing {}
foreach group {core_clk frame_clk msg_clk spi_sclk asynchronous {path delay}} {
    set paths [find_timing_paths -path_group [list $group] -sort_by_slack -group_path_count 1]
    if {[llength $paths]} {
        lappend timing [string map {{ } _} $group]_wns [get_property [lindex $paths 0] slack]
    }
}
write_figures [file join $stage_dir chip_figures.json] [list standard_cells $cells standard_cell_area $cell_area \
    row_area $row_area row_utilization [expr {$cell_area / $row_area}] {*}$timing]

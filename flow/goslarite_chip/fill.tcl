source [file join [file dirname [info script]] .. common stage.tcl]
source [file join [file dirname [info script]] figures.tcl]

load_stage_scenes detail_route

# plain fill cells only: the decap cells break rule M1.b beside routed Metal1
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
filler_placement $fill_cells
global_connect
check_placement -verbose -report_file_name [report_file placement.rpt]
foreach net {VDD VSS} {
    check_power_grid -net $net -error_file [report_file $net.grid.rpt]
}

save_stage
write_figures [file join $stage_dir figures.json] [concat [list fill_cells $fill_cells] [core_cell_figures]]

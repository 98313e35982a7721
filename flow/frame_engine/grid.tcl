source [file join [file dirname [info script]] .. common stage.tcl]

load_stage scan

# supplies: cells on VDD and VSS, the strips' array supply on VDD too
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
global_connect
set_voltage_domain -name Core -power VDD -ground VSS

# cell grid: rails on Metal1, upright TopMetal1 straps that are the partition's supply pins, which
# the top joins from TopMetal2; the gaps between straps stay free for signals on TopMetal1
set rail_width 0.44
set top_width 4.0
set top_pitch 60.0
set top_offset 20.0
define_pdn_grid -name cells -voltage_domains Core -pins TopMetal1
add_pdn_stripe -grid cells -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid cells -layer TopMetal1 -width $top_width -pitch $top_pitch -offset $top_offset
add_pdn_connect -grid cells -layers {Metal1 TopMetal1}

# strip grids: Metal5 straps across the upright Metal4 supply pins of every strip, joined to TopMetal1
set strip_pattern *strip*
set strap_width 2.0
set strap_pitch 20.0
set strap_offset 5.0
set strip_cells [lsort -unique [lmap inst [macros_matching $strip_pattern] {[$inst getMaster] getName}]]
define_pdn_grid -name strips -macro -cells $strip_cells -voltage_domains Core -halo 1.0 -grid_over_boundary
add_pdn_stripe -grid strips -layer Metal5 -width $strap_width -pitch $strap_pitch -offset $strap_offset
add_pdn_connect -grid strips -layers {Metal4 Metal5}
add_pdn_connect -grid strips -layers {Metal5 TopMetal1}

pdngen

foreach net {VDD VSS} {
    check_power_grid -net $net -error_file [report_file $net.grid.rpt]
}

hook grid
save_stage

write_figures [file join $stage_dir figures.json] [list \
    rail_layer Metal1 strap_layer Metal5 top_layer TopMetal1 \
    top_width $top_width top_pitch $top_pitch strap_width $strap_width strap_pitch $strap_pitch \
    supply_pin_layer TopMetal1]

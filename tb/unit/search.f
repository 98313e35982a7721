-DFUNCTIONAL
rtl/ingress.sv
rtl/search.sv
rtl/match.sv
rtl/ageing.sv
rtl/entry_table.sv
rtl/collection.sv
rtl/dispatcher.sv
rtl/sram_tag.sv
rtl/clock_gate.sv
tb/unit/search_tb.sv
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v

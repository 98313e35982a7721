-DFUNCTIONAL
rtl/clock_reset.sv
rtl/clock_mux.sv
rtl/reset_sync.sv
tb/unit/clock_reset_tb.sv
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v

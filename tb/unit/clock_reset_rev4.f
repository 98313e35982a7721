-DFUNCTIONAL
build/goslarite_chip_rev4/rtl/clock_reset.sv
build/goslarite_chip_rev4/rtl/clock_mux.sv
build/goslarite_chip_rev4/rtl/reset_sync.sv
tb/unit/clock_reset_tb.sv
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v

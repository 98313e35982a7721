-DFUNCTIONAL
rtl/spi_regs.sv
rtl/spi_shifter.sv
rtl/config_register.sv
rtl/event_counter.sv
rtl/reset_sync.sv
rtl/sync_cell.sv
rtl/clock_gate.sv
tb/unit/spi_regs_tb.sv
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v

-DFUNCTIONAL
build/goslarite_chip_rev4/rtl/spi_regs.sv
build/goslarite_chip_rev4/rtl/spi_shifter.sv
build/goslarite_chip_rev4/rtl/config_register.sv
build/goslarite_chip_rev4/rtl/event_counter.sv
build/goslarite_chip_rev4/rtl/reset_sync.sv
build/goslarite_chip_rev4/rtl/sync_cell.sv
build/goslarite_chip_rev4/rtl/clock_gate.sv
tb/unit/spi_regs_tb.sv
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v

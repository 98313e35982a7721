-DFUNCTIONAL
rtl/out_queue.sv
rtl/msg_tx.sv
rtl/clock_reset.sv
rtl/clock_mux.sv
rtl/reset_sync.sv
rtl/sync_cell.sv
rtl/clock_gate.sv
tb/unit/msg_link_tb.sv
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v

-DFUNCTIONAL
rtl/frame_engine.sv
rtl/write_queue.sv
rtl/job_control.sv
rtl/frame_store.sv
rtl/frame_strip.sv
rtl/combiner.sv
rtl/reliability_search.sv
rtl/leaf_sort.sv
rtl/list_merge.sv
rtl/crc_check.sv
rtl/pattern_test.sv
rtl/result_stage.sv
rtl/reset_sync.sv
rtl/clock_gate.sv
rtl/sram_frame.sv
tb/unit/frame_engine_tb.sv
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v

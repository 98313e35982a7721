{
  "top": "frame_engine",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/combiner.sv",
    "rtl/crc_check.sv",
    "rtl/frame_engine.sv",
    "rtl/frame_store.sv",
    "rtl/frame_strip.sv",
    "rtl/job_control.sv",
    "rtl/leaf_sort.sv",
    "rtl/list_merge.sv",
    "rtl/pattern_test.sv",
    "rtl/reliability_search.sv",
    "rtl/reset_sync.sv",
    "rtl/result_stage.sv",
    "rtl/sram_frame.sv",
    "rtl/write_queue.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 7.69,
      "target_ns": 7.69
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "goslarite_tb",
    "files": [
      "rtl/ageing.sv",
      "rtl/clock_mux.sv",
      "rtl/clock_reset.sv",
      "rtl/collection.sv",
      "rtl/config_register.sv",
      "rtl/dispatcher.sv",
      "rtl/entry_table.sv",
      "rtl/event_counter.sv",
      "rtl/frame_rx.sv",
      "rtl/goslarite_chip.sv",
      "rtl/ingress.sv",
      "rtl/match.sv",
      "rtl/msg_tx.sv",
      "rtl/out_queue.sv",
      "rtl/pad_in.sv",
      "rtl/pad_out.sv",
      "rtl/pad_supply.sv",
      "rtl/search.sv",
      "rtl/spi_regs.sv",
      "rtl/spi_shifter.sv",
      "rtl/sram_tag.sv",
      "rtl/sync_cell.sv",
      "tb/frame_link_driver.sv",
      "tb/msg_link_monitor.sv",
      "tb/spi_master.sv",
      "tb/goslarite_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=registers",
      "+test=backpressure",
      "+test=resets",
      "+test=reset_sweep",
      "+test=reset_random +verilator+rand+reset+2 +verilator+seed+7",
      "+test=review",
      "+test=rules",
      "+test=ageing",
      "+test=entries"
    ],
    "instance": "dut.u_frame_engine"
  },
  "spec": "doc/plan.rst",
  "model": "model/system.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/grade_130mhz/rules.mk",
    "sdc": [
      "constraints/frame_engine.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_burst",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

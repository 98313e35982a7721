{
  "top": "goslarite_chip",
  "files": [
    "build/goslarite_chip_130mhz/rtl/ageing.sv",
    "build/goslarite_chip_130mhz/rtl/clock_gate.sv",
    "build/goslarite_chip_130mhz/rtl/clock_mux.sv",
    "build/goslarite_chip_130mhz/rtl/clock_reset.sv",
    "build/goslarite_chip_130mhz/rtl/collection.sv",
    "build/goslarite_chip_130mhz/rtl/combiner.sv",
    "build/goslarite_chip_130mhz/rtl/config_register.sv",
    "build/goslarite_chip_130mhz/rtl/crc_check.sv",
    "build/goslarite_chip_130mhz/rtl/dispatcher.sv",
    "build/goslarite_chip_130mhz/rtl/entry_table.sv",
    "build/goslarite_chip_130mhz/rtl/event_counter.sv",
    "build/goslarite_chip_130mhz/rtl/frame_engine.sv",
    "build/goslarite_chip_130mhz/rtl/frame_rx.sv",
    "build/goslarite_chip_130mhz/rtl/frame_store.sv",
    "build/goslarite_chip_130mhz/rtl/frame_strip.sv",
    "build/goslarite_chip_130mhz/rtl/goslarite_chip.sv",
    "build/goslarite_chip_130mhz/rtl/ingress.sv",
    "build/goslarite_chip_130mhz/rtl/job_control.sv",
    "build/goslarite_chip_130mhz/rtl/leaf_sort.sv",
    "build/goslarite_chip_130mhz/rtl/list_merge.sv",
    "build/goslarite_chip_130mhz/rtl/match.sv",
    "build/goslarite_chip_130mhz/rtl/msg_tx.sv",
    "build/goslarite_chip_130mhz/rtl/out_queue.sv",
    "build/goslarite_chip_130mhz/rtl/pad_in.sv",
    "build/goslarite_chip_130mhz/rtl/pad_out.sv",
    "build/goslarite_chip_130mhz/rtl/pad_supply.sv",
    "build/goslarite_chip_130mhz/rtl/pattern_test.sv",
    "build/goslarite_chip_130mhz/rtl/reliability_search.sv",
    "build/goslarite_chip_130mhz/rtl/reset_sync.sv",
    "build/goslarite_chip_130mhz/rtl/result_stage.sv",
    "build/goslarite_chip_130mhz/rtl/search.sv",
    "build/goslarite_chip_130mhz/rtl/spi_regs.sv",
    "build/goslarite_chip_130mhz/rtl/spi_shifter.sv",
    "build/goslarite_chip_130mhz/rtl/sram_frame.sv",
    "build/goslarite_chip_130mhz/rtl/sram_tag.sv",
    "build/goslarite_chip_130mhz/rtl/sync_cell.sv",
    "build/goslarite_chip_130mhz/rtl/write_queue.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 7.69,
      "target_ns": 7.69
    },
    {
      "port": "frame_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "spi_sclk",
      "period_ns": 50.0,
      "target_ns": 50.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "goslarite_tb",
    "files": [
      "build/goslarite_chip_130mhz/tb/frame_link_driver.sv",
      "build/goslarite_chip_130mhz/tb/msg_link_monitor.sv",
      "build/goslarite_chip_130mhz/tb/spi_master.sv",
      "build/goslarite_chip_130mhz/tb/goslarite_tb.sv"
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
      "+test=entries",
      "+test=position"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/system.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "frame_engine"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/grade_130mhz/rules.mk",
    "sdc": [
      "constraints/goslarite_chip.sdc"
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

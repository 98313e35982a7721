{
  "top": "goslarite_chip",
  "files": [
    "build/goslarite_chip_rev4/rtl/ageing.sv",
    "build/goslarite_chip_rev4/rtl/clock_gate.sv",
    "build/goslarite_chip_rev4/rtl/clock_mux.sv",
    "build/goslarite_chip_rev4/rtl/clock_reset.sv",
    "build/goslarite_chip_rev4/rtl/collection.sv",
    "build/goslarite_chip_rev4/rtl/combiner.sv",
    "build/goslarite_chip_rev4/rtl/config_register.sv",
    "build/goslarite_chip_rev4/rtl/crc_check.sv",
    "build/goslarite_chip_rev4/rtl/dispatcher.sv",
    "build/goslarite_chip_rev4/rtl/entry_table.sv",
    "build/goslarite_chip_rev4/rtl/event_counter.sv",
    "build/goslarite_chip_rev4/rtl/frame_engine.sv",
    "build/goslarite_chip_rev4/rtl/frame_rx.sv",
    "build/goslarite_chip_rev4/rtl/frame_store.sv",
    "build/goslarite_chip_rev4/rtl/frame_strip.sv",
    "build/goslarite_chip_rev4/rtl/goslarite_chip.sv",
    "build/goslarite_chip_rev4/rtl/ingress.sv",
    "build/goslarite_chip_rev4/rtl/job_control.sv",
    "build/goslarite_chip_rev4/rtl/leaf_sort.sv",
    "build/goslarite_chip_rev4/rtl/list_merge.sv",
    "build/goslarite_chip_rev4/rtl/match.sv",
    "build/goslarite_chip_rev4/rtl/msg_tx.sv",
    "build/goslarite_chip_rev4/rtl/out_queue.sv",
    "build/goslarite_chip_rev4/rtl/pad_in.sv",
    "build/goslarite_chip_rev4/rtl/pad_out.sv",
    "build/goslarite_chip_rev4/rtl/pad_supply.sv",
    "build/goslarite_chip_rev4/rtl/pattern_test.sv",
    "build/goslarite_chip_rev4/rtl/reliability_search.sv",
    "build/goslarite_chip_rev4/rtl/reset_sync.sv",
    "build/goslarite_chip_rev4/rtl/result_stage.sv",
    "build/goslarite_chip_rev4/rtl/search.sv",
    "build/goslarite_chip_rev4/rtl/spi_regs.sv",
    "build/goslarite_chip_rev4/rtl/spi_shifter.sv",
    "build/goslarite_chip_rev4/rtl/sram_frame.sv",
    "build/goslarite_chip_rev4/rtl/sram_tag.sv",
    "build/goslarite_chip_rev4/rtl/sync_cell.sv",
    "build/goslarite_chip_rev4/rtl/write_queue.sv"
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
      "build/goslarite_chip_rev4/tb/frame_link_driver.sv",
      "build/goslarite_chip_rev4/tb/msg_link_monitor.sv",
      "build/goslarite_chip_rev4/tb/spi_master.sv",
      "build/goslarite_chip_rev4/tb/goslarite_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=registers +also=spi_windows",
      "+test=backpressure +also=msg_stop",
      "+test=resets +also=reset_edges",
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
    "config": "flow/goslarite_chip_rev4/rules.mk",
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

{
  "top": "frydek_bhs",
  "files": [
    "rtl/bhs_pkg.sv",
    "rtl/bhs_sync.sv",
    "rtl/bhs_reset_sync.sv",
    "rtl/bhs_clock_gate.sv",
    "rtl/bhs_async_fifo.sv",
    "rtl/bhs_sram_512x64.sv",
    "rtl/bhs_sram_512x32.sv",
    "rtl/bhs_sram_512x16.sv",
    "rtl/bhs_free_map.sv",
    "rtl/bhs_bank_array.sv",
    "rtl/bhs_ingress.sv",
    "rtl/bhs_desc_store.sv",
    "rtl/bhs_queue_state.sv",
    "rtl/bhs_plan_store.sv",
    "rtl/bhs_config.sv",
    "rtl/bhs_ring_node.sv",
    "rtl/bhs_carrier_buffers.sv",
    "rtl/bhs_carrier_plan_fetch.sv",
    "rtl/bhs_carrier_walker.sv",
    "rtl/bhs_carrier.sv",
    "rtl/frydek_bhs.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.843,
      "target_ns": 7.843
    },
    {
      "port": "ring_clk",
      "period_ns": 25.0,
      "target_ns": 25.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "frydek_bhs_tb",
    "files": [
      "tb/bhs_ref_model.sv",
      "tb/frydek_bhs_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 60,
    "plusargs": [
      "+test=workload",
      "+test=reset_core",
      "+test=reset_ring",
      "+test=short_frames",
      "+test=enq_deq",
      "+test=dwells",
      "+test=unmap",
      "+test=commit_sweep",
      "+test=admission",
      "+test=pulses",
      "+test=random +seed=4",
      "+test=random +seed=17"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "tb/bhs_ref_model.sv",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x16_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "tools/flow.mk",
    "sdc": [
      "constraints/frydek_bhs_func.sdc",
      "constraints/frydek_bhs_shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_carrier_words_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

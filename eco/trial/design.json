{
  "top": "gherla_epq",
  "files": [
    "rtl/epq_sync.sv",
    "rtl/epq_reset_sync.sv",
    "rtl/epq_clock_gate.sv",
    "rtl/epq_sram_256x64.sv",
    "rtl/epq_sram_256x128.sv",
    "rtl/epq_sram_128x64.sv",
    "rtl/epq_sram_64x256.sv",
    "rtl/epq_apb_slave.sv",
    "rtl/epq_revision_tie.sv",
    "rtl/epq_regfile.sv",
    "rtl/epq_npu_rx.sv",
    "rtl/epq_tile_buffer.sv",
    "rtl/epq_sequencer.sv",
    "rtl/epq_weight_store.sv",
    "rtl/epq_anchor_store.sv",
    "rtl/epq_context_mac.sv",
    "rtl/epq_quant_lane.sv",
    "rtl/epq_cdf_table.sv",
    "rtl/epq_coder_tx.sv",
    "rtl/gherla_epq.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "apb_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "apb_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "epq_tb",
    "files": [
      "tb/epq_tb_pkg.sv",
      "tb/epq_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/golden"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=stall_fixed",
      "+test=stall_random +seed=11",
      "+test=reset_core",
      "+test=reset_apb",
      "+test=reset_both +verilator+rand+reset+1",
      "+test=reset_both +verilator+rand+reset+2 +verilator+seed+7 +seed=7",
      "+test=framing",
      "+test=apb",
      "+test=edges +seed=5",
      "+test=golden",
      "+test=drop_event"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/epq_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram_256x128",
    "fakeram7_128x64",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "flow/constraints/gherla_epq_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_tile_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

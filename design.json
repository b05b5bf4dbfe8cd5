{
  "top": "ctv",
  "files": [
    "rtl/reset_sync.v",
    "rtl/sync_2ff.v",
    "rtl/clock_gate.v",
    "rtl/mbist_collar.v",
    "rtl/sram_256x64.v",
    "rtl/sram_256x128.v",
    "rtl/sram_64x256.v",
    "rtl/skid_stage.v",
    "rtl/passthrough.v",
    "rtl/ingress.v",
    "rtl/blake3_round.v",
    "rtl/lane_slot.v",
    "rtl/hash_lane.v",
    "rtl/chunk_merge.v",
    "rtl/sb_tree.v",
    "rtl/scoreboard.v",
    "rtl/node_cache.v",
    "rtl/axi_fill.v",
    "rtl/localizer.v",
    "rtl/apb_regs.v",
    "rtl/mbist.v",
    "rtl/tap.v",
    "rtl/ctv.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.952,
      "target_ns": 0.952
    },
    {
      "port": "pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "tck",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    },
    {
      "port": "trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ctv_tb",
    "files": [
      "tb/models/fakeram_256x64.v",
      "tb/models/fakeram_256x128.v",
      "tb/models/fakeram7_64x256.v",
      "tb/ctv_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tb/vectors"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=mbist",
      "+test=mbist_fault +sram_fault=lane[1].u_lane.u_stage_hi +sram_fault_addr=77",
      "+test=mbist_coupling +sram_fault=bank[2].u_data_lo +fault_macro=16 +sram_fault_addr=141 +sram_fault_kind=coupling",
      "+test=verdicts",
      "+test=updates",
      "+test=ordering",
      "+test=backpressure",
      "+test=resets +seed=1",
      "+test=tap_reset",
      "+test=review"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/ctv_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram_256x128",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/ctv/setup.tcl",
    "sdc": [
      "constraints/ctv_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_stream_bytes_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
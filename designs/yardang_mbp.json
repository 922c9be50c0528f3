{
  "top": "yardang_mbp",
  "files": [
    "rtl/mbp_sync.v",
    "rtl/mbp_clock_gate.v",
    "rtl/mbp_tie.v",
    "rtl/mbp_sram_256x64.v",
    "rtl/mbp_sram_256x128.v",
    "rtl/mbp_sram_256x32.v",
    "rtl/mbp_ingress.v",
    "rtl/mbp_level_pipe.v",
    "rtl/mbp_mirror.v",
    "rtl/mbp_walker.v",
    "rtl/mbp_implied_lane.v",
    "rtl/mbp_publisher.v",
    "rtl/mbp_regs.v",
    "rtl/mbp_ahb.v",
    "rtl/yardang_mbp.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.847,
      "target_ns": 0.847
    },
    {
      "port": "ahb_hclk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ahb_hresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "yardang_mbp_tb",
    "files": [
      "tb/yardang_mbp_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=hazards",
      "+test=books",
      "+test=tables",
      "+test=resets +verilator+rand+reset+2 +verilator+seed+11",
      "+test=review",
      "+test=edges",
      "+test=conflation"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/mbp_reference.sv",
  "macros": [
    "fakeram_256x64",
    "fakeram_256x128",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "A New Approach to Constructing Optimal Prefix Circuits with Small Depth (Lin and Hsiao)"
    ]
  }
}

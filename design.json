{
  "top": "mrx_top",
  "files": [
    "rtl/mrx_clock_gate.v",
    "rtl/mrx_sync.v",
    "rtl/mrx_reset_sync.v",
    "rtl/mrx_fp32_add.v",
    "rtl/mrx_reduce_stage.v",
    "rtl/mrx_mcast_stage.v",
    "rtl/mrx_tile_config.v",
    "rtl/mrx_tile.v",
    "rtl/mrx_cluster_ports.v",
    "rtl/mrx_bank_ports.v",
    "rtl/mrx_sequencer.v",
    "rtl/mrx_ring_node.v",
    "rtl/mrx_config_agent.v",
    "rtl/mrx_top.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "nclk",
      "period_ns": 0.937,
      "target_ns": 0.937
    },
    {
      "port": "rclk",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "nrst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rrst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "mrx_tb",
    "files": [
      "tb/mrx_tb_pkg.sv",
      "tb/mrx_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=modes",
      "+test=fp32",
      "+test=contexts,emptyslot",
      "+test=ring,timeout",
      "+test=nreset,shortreset",
      "+test=rreset",
      "+test=missing",
      "+test=active",
      "+test=random",
      "+test=layers",
      "+test=layerflag"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/butterfly.py",
  "macros": [
    "mrx_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/mrx_top.func.sdc",
      "constraints/mrx_top.shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_reduce_gbps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

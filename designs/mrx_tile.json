{
  "top": "mrx_tile",
  "files": [
    "rtl/mrx_clock_gate.v",
    "rtl/mrx_fp32_add.v",
    "rtl/mrx_reduce_stage.v",
    "rtl/mrx_mcast_stage.v",
    "rtl/mrx_tile_config.v",
    "rtl/mrx_tile.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "nclk",
      "period_ns": 0.937,
      "target_ns": 0.937
    }
  ],
  "reset": {
    "port": "reset_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "mrx_tb",
    "files": [
      "rtl/mrx_sync.v",
      "rtl/mrx_reset_sync.v",
      "rtl/mrx_cluster_ports.v",
      "rtl/mrx_bank_ports.v",
      "rtl/mrx_sequencer.v",
      "rtl/mrx_ring_node.v",
      "rtl/mrx_config_agent.v",
      "rtl/mrx_top.v",
      "tb/mrx_tb_pkg.sv",
      "tb/mrx_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "instance": "dut.lanes[5].u_tile",
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=modes",
      "+test=fp32",
      "+test=contexts",
      "+test=ring",
      "+test=nreset",
      "+test=rreset",
      "+test=missing",
      "+test=active",
      "+test=random",
      "+test=layers",
      "+test=markers"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/butterfly.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/mrx_tile.func.sdc",
      "constraints/mrx_tile.shift.sdc"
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

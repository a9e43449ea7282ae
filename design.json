{
  "top": "tsu",
  "files": [
    "rtl/tsu.v",
    "rtl/tsu_front.v",
    "rtl/tsu_rx.v",
    "rtl/tsu_ctx.v",
    "rtl/tsu_parse.v",
    "rtl/tsu_back.v",
    "rtl/tsu_launch.v",
    "rtl/tsu_hold.v",
    "rtl/tsu_edit.v",
    "rtl/tsu_tx.v",
    "rtl/tsu_regs.v",
    "rtl/tsu_ram.v",
    "rtl/tsu_clock_gate.v",
    "rtl/tsu_sync.v",
    "rtl/tsu_reset_sync.v"
  ],
  "inc": [
    "rtl"
  ],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.709,
      "target_ns": 0.709
    },
    {
      "port": "hclk",
      "period_ns": 2.0,
      "target_ns": 2.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tsu_tb",
    "files": [
      "tb/tsu_tb_pkg.sv",
      "tb/tsu_tb.sv"
    ],
    "inc": [
      "rtl"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 10,
    "plusargs": [
      "+test=workload",
      "+test=forms",
      "+test=hold",
      "+test=context",
      "+test=pairs",
      "+test=edge",
      "+test=registers",
      "+test=resets",
      "+test=throughput"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/tsu_model.py",
  "macros": [
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/tsu_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_traffic_gbps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

{
  "top": "ibc_top",
  "files": [
    "rtl/ibc_pkg.sv",
    "rtl/lib/*.sv",
    "rtl/engine/*.sv",
    "rtl/top/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    },
    {
      "port": "s_axi_aclk",
      "period_ns": 1.882,
      "target_ns": 1.882
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "s_axi_aresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ibc_top_tb",
    "files": [
      "tb/ibc_fault_pkg.sv",
      "tb/ibc_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "plusargs": [
      "+test=workload",
      "+test=workload +axi_phase=1",
      "+test=random +seed=3",
      "+test=errors +seed=1",
      "+test=errors +axi_phase=1 +seed=2",
      "+test=cases +axi_phase=1 +seed=4",
      "+test=enable +seed=5",
      "+test=mbist",
      "+test=mbist_fault +axi_phase=1",
      "+test=mbist_traffic +seed=6",
      "+test=core_reset +axi_phase=1 +seed=7",
      "+test=axi_reset +seed=8"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/ibc_model.py",
  "macros": [
    {
      "name": "ibc_engine"
    },
    {
      "name": "fakeram_256x128",
      "model": [
        "tb/ibc_fault_pkg.sv",
        "models/fakeram_256x128.sv"
      ]
    },
    {
      "name": "fakeram7_128x64",
      "model": [
        "tb/ibc_fault_pkg.sv",
        "models/fakeram7_128x64.sv"
      ]
    },
    {
      "name": "fakeregfile_64x64",
      "model": [
        "tb/ibc_fault_pkg.sv",
        "models/fakeregfile_64x64.sv"
      ]
    }
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/ibc_top/config.mk",
    "sdc": [
      "constraints/ibc_top_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_latency_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

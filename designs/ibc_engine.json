{
  "top": "ibc_engine",
  "files": [
    "rtl/ibc_pkg.sv",
    "rtl/lib/*.sv",
    "rtl/engine/*.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.941, "target_ns": 0.941}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "ibc_engine_tb",
    "files": ["tb/ibc_fault_pkg.sv", "tb/ibc_engine_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "plusargs": [
      "+test=engine_workload",
      "+test=r1_header",
      "+test=r2_boundary",
      "+test=r3_lag",
      "+test=ranking",
      "+test=frame_tag",
      "+test=errors",
      "+test=random +seed=1",
      "+test=reset",
      "+test=bist",
      "+test=bist_fault",
      "+test=enable"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/ibc_model.py",
  "macros": [
    {"name": "fakeram_256x128", "model": ["tb/ibc_fault_pkg.sv", "models/fakeram_256x128.sv"]},
    {"name": "fakeram7_128x64", "model": ["tb/ibc_fault_pkg.sv", "models/fakeram7_128x64.sv"]},
    {"name": "fakeregfile_64x64", "model": ["tb/ibc_fault_pkg.sv", "models/fakeregfile_64x64.sv"]}
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/ibc_engine/config.mk",
    "sdc": ["constraints/ibc_engine_func.sdc"]
  },
  "goal": {"figure": "bench_block_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}

{
  "top": "eland_tc",
  "files": [
    "rtl/common/eland_pkg.sv",
    "rtl/common/*.sv",
    "rtl/subcore/*.sv",
    "rtl/top/*.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.0, "target_ns": 1.0},
    {"port": "reg_clk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "reg_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "eland_tc_tb",
    "files": ["tb/eland_tc_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "timescale": "1ns/1ps",
    "seconds": 10,
    "plusargs": [
      "+test=workload",
      "+test=gemm_fp8",
      "+test=preempt",
      "+test=sparse_fp8",
      "+test=sparse_fp4",
      "+test=backpressure",
      "+test=registers",
      "+test=core_reset",
      "+test=reg_reset",
      "+test=special",
      "+test=numerics",
      "+test=scale_resume"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/eland/machine.py",
  "macros": ["eland_subcore", "fakeram_256x128", "fakeregfile_128x64"],
  "platform": "asap7",
  "flow": {"config": "flow/eland_tc/rules.mk", "sdc": ["constraints/eland_tc.func.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}

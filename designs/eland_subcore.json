{
  "top": "eland_subcore",
  "files": [
    "rtl/common/eland_pkg.sv",
    "rtl/common/*.sv",
    "rtl/subcore/*.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.0, "target_ns": 1.0}
  ],
  "reset": {"port": "rst", "active": "high", "sync": true},
  "bench": {
    "top": "eland_tc_tb",
    "files": ["rtl/top/*.sv", "tb/eland_tc_tb.sv"],
    "inc": [],
    "instance": "dut.u_subcore0",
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
  "macros": ["fakeram_256x128", "fakeregfile_128x64"],
  "platform": "asap7",
  "flow": {"config": "flow/eland_subcore/config.tcl", "sdc": ["constraints/eland_subcore.func.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}

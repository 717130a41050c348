{
  "top": "zls_part",
  "files": [
    "rtl/zls_pkg.sv",
    "rtl/zls_clock_gate.sv",
    "rtl/zls_store_ram.sv",
    "rtl/zls_part_convert.sv",
    "rtl/zls_part_test.sv",
    "rtl/zls_part_fifo.sv",
    "rtl/zls_part_issue.sv",
    "rtl/zls_part_return.sv",
    "rtl/zls_part_pipeline.sv",
    "rtl/zls_part.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "zls_part_tb",
    "files": [
      "tb/zls_tb_pkg.sv",
      "tb/zls_part_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/pixel_cases.hex"
    ],
    "seconds": 10,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=function",
      "+test=latency",
      "+test=traffic",
      "+test=workload",
      "+test=reset +verilator+rand+reset+2",
      "+test=traffic +seed=2 +part=1",
      "+test=function +seed=3 +part=0",
      "+test=traffic +seed=4 +part=3"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/zls_model.py",
  "macros": [
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/zls_part.mk",
    "sdc": [
      "constraints/zls_part.func.sdc",
      "constraints/zls_part.shift.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

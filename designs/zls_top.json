{
  "top": "zls_top",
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
    "rtl/zls_part.sv",
    "rtl/zls_sync.sv",
    "rtl/zls_reset_sync.sv",
    "rtl/zls_fifo.sv",
    "rtl/zls_payload_ram.sv",
    "rtl/zls_rob.sv",
    "rtl/zls_dispatch.sv",
    "rtl/zls_invalidate.sv",
    "rtl/zls_tile_output.sv",
    "rtl/zls_tile_port.sv",
    "rtl/zls_state_apb.sv",
    "rtl/zls_state_core.sv",
    "rtl/zls_state_regs.sv",
    "rtl/zls_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "zls_top_tb",
    "files": [
      "tb/zls_tb_pkg.sv",
      "tb/zls_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/pixel_cases.hex",
      "tests/cases/top_contexts.hex",
      "tests/cases/top_meta.hex",
      "tests/cases/top_quads.hex",
      "tests/cases/top_resolve.hex",
      "tests/cases/top_restore.hex"
    ],
    "seconds": 10,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=function",
      "+test=workload",
      "+test=ordering",
      "+test=commit",
      "+test=tile",
      "+test=random +seed=2",
      "+test=random +seed=3 +verilator+rand+reset+2",
      "+test=reset_core",
      "+test=reset_apb",
      "+test=reset_both +verilator+rand+reset+2",
      "+test=reset_commit"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/zls_model.py",
  "macros": [
    "fakeregfile_128x64",
    "fakeram_256x64",
    "zls_part"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/zls_top.mk",
    "sdc": [
      "constraints/zls_top.func.sdc",
      "constraints/zls_top.shift.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

{
  "top": "xmv",
  "files": [
    "rtl/xmv_pkg.sv",
    "rtl/xmv.sv",
    "rtl/xmv_ahb_slave.sv",
    "rtl/xmv_byte_xbar.sv",
    "rtl/xmv_clock_gate.sv",
    "rtl/xmv_completion.sv",
    "rtl/xmv_fault_priority.sv",
    "rtl/xmv_fetch.sv",
    "rtl/xmv_key_check.sv",
    "rtl/xmv_line_buffer.sv",
    "rtl/xmv_merger.sv",
    "rtl/xmv_op_queue.sv",
    "rtl/xmv_regs.sv",
    "rtl/xmv_reset_sync.sv",
    "rtl/xmv_sram_128x64.sv",
    "rtl/xmv_sram_256x128.sv",
    "rtl/xmv_store_port.sv",
    "rtl/xmv_sync.sv",
    "rtl/xmv_walk_port.sv",
    "rtl/xmv_xlate.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "hclk",
      "period_ns": 4.0,
      "target_ns": 4.0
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
      "sync": true
    }
  ],
  "bench": {
    "top": "xmv_tb",
    "files": [
      "model/xmv_model_pkg.sv",
      "tb/xmv_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "timescale": "1ns/1ps",
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=exceptions,halt",
      "+test=resets",
      "+test=interleave,slots",
      "+test=overlap,hold",
      "+test=ahb",
      "+test=cpl_stall",
      "+test=purge",
      "+test=random +seed=1",
      "+test=reset_pulse,reset_write,reset_pair +hclk_ns=4.0",
      "+test=reset_pulse +hclk_ns=4.1",
      "+test=reset_pulse +hclk_ns=8.0"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/xmv_model_pkg.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/xmv_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_move256_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

{
  "top": "wpq",
  "files": [
    "rtl/wpq_pkg.sv",
    "rtl/sram_256x128.sv",
    "rtl/sram_256x32.sv",
    "rtl/clock_gate.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/crc32_unit.sv",
    "rtl/log_bank.sv",
    "rtl/index_ctrl.sv",
    "rtl/walk_engine.sv",
    "rtl/merge_unit.sv",
    "rtl/host_write_if.sv",
    "rtl/lookup_if.sv",
    "rtl/response_if.sv",
    "rtl/append_seq.sv",
    "rtl/mirror_buffer.sv",
    "rtl/dram_write_arb.sv",
    "rtl/drain_engine.sv",
    "rtl/replay_engine.sv",
    "rtl/pfail_ctrl.sv",
    "rtl/reg_if.sv",
    "rtl/reg_cdc.sv",
    "rtl/csr.sv",
    "rtl/wpq.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "reg_clk",
      "period_ns": 20,
      "target_ns": 20
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "wpq_tb",
    "files": [
      "build/a1/tb/wpq_tb.sv",
      "build/a1/tb/wpq_ref.sv"
    ],
    "inc": [
      "build/a1/tb"
    ],
    "data": [],
    "seconds": 30,
    "plusargs": [
      "+test=backpressure"
    ]
  },
  "spec": "doc/specification.rst",
  "model": null,
  "macros": [
    "fakeram_256x128",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/wpq.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

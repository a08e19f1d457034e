{
  "top": "wpq",
  "files": [
    "build/mend/src/a0/rtl/wpq_pkg.sv",
    "build/mend/src/a0/rtl/sram_256x128.sv",
    "build/mend/src/a0/rtl/sram_256x32.sv",
    "build/mend/src/a0/rtl/clock_gate.sv",
    "build/mend/src/a0/rtl/sync_2ff.sv",
    "build/mend/src/a0/rtl/reset_sync.sv",
    "build/mend/src/a0/rtl/crc32_unit.sv",
    "build/mend/src/a0/rtl/log_bank.sv",
    "build/mend/src/a0/rtl/index_ctrl.sv",
    "build/mend/src/a0/rtl/walk_engine.sv",
    "build/mend/src/a0/rtl/merge_unit.sv",
    "build/mend/src/a0/rtl/host_write_if.sv",
    "build/mend/src/a0/rtl/lookup_if.sv",
    "build/mend/src/a0/rtl/response_if.sv",
    "build/mend/src/a0/rtl/append_seq.sv",
    "build/mend/src/a0/rtl/mirror_buffer.sv",
    "build/mend/src/a0/rtl/dram_write_arb.sv",
    "build/mend/src/a0/rtl/drain_engine.sv",
    "build/mend/src/a0/rtl/replay_engine.sv",
    "build/mend/src/a0/rtl/pfail_ctrl.sv",
    "build/mend/src/a0/rtl/reg_if.sv",
    "build/mend/src/a0/rtl/reg_cdc.sv",
    "build/mend/src/a0/rtl/csr.sv",
    "build/mend/src/a0/rtl/wpq.sv"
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
      "build/mend/src/a0/tb/wpq_tb.sv",
      "build/mend/src/a0/tb/wpq_ref.sv"
    ],
    "inc": [
      "build/mend/src/a0/tb"
    ],
    "data": [],
    "seconds": 30,
    "plusargs": [
      "+test=workload",
      "+test=stalls",
      "+test=hazards",
      "+test=hot_lines",
      "+test=latency",
      "+test=resets",
      "+test=replay",
      "+test=power_fail",
      "+test=registers",
      "+test=directed"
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

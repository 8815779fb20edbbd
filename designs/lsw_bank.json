{
  "top": "lsw_bank",
  "files": [
    "rtl/lsw_pkg.sv",
    "rtl/lsw_clock_gate.sv",
    "rtl/lsw_regfile_64x64.sv",
    "rtl/lsw_regfile_128x64.sv",
    "rtl/bank_free_list.sv",
    "rtl/bank_insert.sv",
    "rtl/bank_issue.sv",
    "rtl/bank_extract.sv",
    "rtl/lsw_bank.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "lsw_tb",
    "files": [
      "rtl/lsw_sync.sv",
      "rtl/lsw_first_one.sv",
      "rtl/lsw_round_robin.sv",
      "rtl/lsw_clamp.sv",
      "rtl/lsw_ring.sv",
      "rtl/lsw_power_ctl.sv",
      "rtl/lsw_ingress.sv",
      "rtl/lsw_merge.sv",
      "rtl/lsw_xbar.sv",
      "rtl/lsw_l1_port.sv",
      "rtl/lsw_gather.sv",
      "rtl/lsw_egress.sv",
      "rtl/lsw_bypass.sv",
      "rtl/lsw_top.sv",
      "tests/lsw_tb_pkg.sv",
      "tests/lsw_ref_model.sv",
      "tests/lsw_l1_model.sv",
      "tests/lsw_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "instance": "dut.u_bank0",
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1 +latency=4",
      "+test=random +seed=2 +latency=32",
      "+test=merge",
      "+test=hotbank",
      "+test=directed",
      "+test=exhaust",
      "+test=modes",
      "+test=railloss",
      "+test=reset",
      "+test=ring",
      "+test=release"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "tests/lsw_ref_model.sv",
  "macros": [
    "fakeregfile_64x64",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/bank/settings.tcl",
    "sdc": [
      "constraints/lsw_bank.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

{
  "top": "olu_bank",
  "files": [
    "rtl/olu_pkg.sv",
    "rtl/olu_clock_gate.sv",
    "rtl/olu_gated_register.sv",
    "rtl/olu_tag_ram.sv",
    "rtl/olu_held_ram.sv",
    "rtl/olu_bank_input.sv",
    "rtl/olu_tag_pipe.sv",
    "rtl/olu_chain.sv",
    "rtl/olu_retry_queue.sv",
    "rtl/olu_wake.sv",
    "rtl/olu_bank_stat.sv",
    "rtl/olu_bank.sv"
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
    "top": "goby_olu_tb",
    "files": [
      "rtl/olu_clock_mux.sv",
      "rtl/olu_clock_buffer.sv",
      "rtl/olu_clock_reset.sv",
      "rtl/olu_intake.sv",
      "rtl/olu_xbar.sv",
      "rtl/olu_router.sv",
      "rtl/olu_gather.sv",
      "rtl/olu_repacker.sv",
      "rtl/olu_csr.sv",
      "rtl/goby_olu.sv",
      "tb/olu_tb_pkg.sv",
      "tb/goby_olu_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "instance": "dut.u_bank0",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=overlap",
      "+test=full_tables",
      "+test=launch_stall",
      "+test=flush",
      "+test=errors",
      "+test=seed",
      "+test=reset_core +verilator+rand+reset+2",
      "+test=reset_axi",
      "+test=reset_both +verilator+rand+reset+2",
      "+test=shift"
    ]
  },
  "macros": [
    "fakeregfile_128x64",
    "fakeram_256x64"
  ],
  "flow": {
    "config": "flow/olu_bank/config.mk",
    "sdc": [
      "constraints/olu_bank/func.sdc"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/olu_ref.py",
  "platform": "asap7",
  "goal": {
    "figure": "bench_intake_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

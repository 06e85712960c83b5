{
  "top": "bpu_table",
  "files": [
    "build/bpu_d0/src/rtl/bpu_pkg.sv",
    "build/bpu_d0/src/rtl/bpu_sram_bank.sv",
    "build/bpu_d0/src/rtl/bpu_clock_gate.sv",
    "build/bpu_d0/src/rtl/bpu_table.sv",
    "build/bpu_d0/src/rtl/bpu_table_apply.sv",
    "build/bpu_d0/src/rtl/bpu_table_arbiter.sv",
    "build/bpu_d0/src/rtl/bpu_table_clear.sv",
    "build/bpu_d0/src/rtl/bpu_table_fill.sv",
    "build/bpu_d0/src/rtl/bpu_table_lookup.sv",
    "build/bpu_d0/src/rtl/bpu_table_merge.sv",
    "build/bpu_d0/src/rtl/bpu_table_parity.sv",
    "build/bpu_d0/src/rtl/bpu_table_queue.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.041667,
      "target_ns": 1.041667
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "bpu_tb",
    "files": [
      "build/bpu_d0/src/rtl/bpu_axi.sv",
      "build/bpu_d0/src/rtl/bpu_ckpt.sv",
      "build/bpu_d0/src/rtl/bpu_ckpt_bank.sv",
      "build/bpu_d0/src/rtl/bpu_clear.sv",
      "build/bpu_d0/src/rtl/bpu_credit.sv",
      "build/bpu_d0/src/rtl/bpu_events.sv",
      "build/bpu_d0/src/rtl/bpu_hash.sv",
      "build/bpu_d0/src/rtl/bpu_history.sv",
      "build/bpu_d0/src/rtl/bpu_predict.sv",
      "build/bpu_d0/src/rtl/bpu_provider.sv",
      "build/bpu_d0/src/rtl/bpu_redirect.sv",
      "build/bpu_d0/src/rtl/bpu_reset_sync.sv",
      "build/bpu_d0/src/rtl/bpu_update.sv",
      "build/bpu_d0/src/rtl/bpu.sv",
      "tb/cells/ICGx4_ASAP7_75t_R.sv",
      "tb/macros/fakeram_256x64.sv",
      "tb/macros/fakeregfile_64x64.sv",
      "build/bpu_d0/src/model/bpu_ref_pkg.sv",
      "build/bpu_d0/src/tb/bpu_tb_pkg.sv",
      "build/bpu_d0/src/tb/bpu_tb.sv"
    ],
    "inc": [
      "build/bpu_d0/src/tb"
    ],
    "defines": [
      "BPU_B1",
      "BPU_C1"
    ],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "instance": "dut.u_table0",
    "plusargs": [
      "+test=workload",
      "+test=loops",
      "+test=redirect",
      "+test=reuse",
      "+test=parity",
      "+test=axi",
      "+test=reset_core",
      "+test=reset_axi",
      "+test=reset_both",
      "+test=review",
      "+test=tagged",
      "+test=review2"
    ]
  },
  "spec": "doc/specification.rst",
  "model": null,
  "macros": [
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/bpu_table_d0/config.mk",
    "sdc": [
      "constraints/bpu_table_func.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

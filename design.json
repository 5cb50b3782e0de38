{
  "top": "dba_engine",
  "files": [
    "rtl/dba_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/fifo_sync.sv",
    "rtl/sram_sp_256x128.sv",
    "rtl/rf_1r1w_128x64.sv",
    "rtl/hint_intake.sv",
    "rtl/report_intake.sv",
    "rtl/pass_control.sv",
    "rtl/recon_lane.sv",
    "rtl/grant_xbar.sv",
    "rtl/bwmap_builder.sv",
    "rtl/ahb_slave.sv",
    "rtl/cfg_regs.sv",
    "rtl/dba_engine.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.3,
      "target_ns": 1.3
    },
    {
      "port": "ahb_hclk",
      "period_ns": 2.0,
      "target_ns": 2.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ahb_hreset_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "dba_engine_tb",
    "files": [
      "model/dba_model_pkg.sv",
      "tb/dba_tb_pkg.sv",
      "tb/dba_engine_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=lead",
      "+test=maps",
      "+test=backlog",
      "+test=hints",
      "+test=capacity",
      "+test=framer",
      "+test=resets",
      "+test=ahb",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/dba_model_pkg.sv",
  "macros": [
    "fakeram_256x128",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_pass_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
{
  "top": "prn_top",
  "files": [
    "rtl/prn_clock_gate.sv",
    "rtl/prn_sync.sv",
    "rtl/prn_sram_128x64.sv",
    "rtl/prn_decode_stage.sv",
    "rtl/prn_group_deps.sv",
    "rtl/prn_map_table.sv",
    "rtl/prn_free_list.sv",
    "rtl/prn_scoreboard.sv",
    "rtl/prn_checkpoint.sv",
    "rtl/prn_history.sv",
    "rtl/prn_regs.sv",
    "rtl/prn_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.143,
      "target_ns": 1.143
    },
    {
      "port": "cfg_clk",
      "period_ns": 10,
      "target_ns": 10
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "prn_tb",
    "files": [
      "tb/prn_model.sv",
      "tb/prn_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 10,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=restore",
      "+test=parity",
      "+test=limits",
      "+test=ffr",
      "+test=wakeup",
      "+test=regs",
      "+test=reset_core",
      "+test=reset_cfg",
      "+test=overlap",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/prn_model.sv",
  "macros": [
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/prn_func.sdc"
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

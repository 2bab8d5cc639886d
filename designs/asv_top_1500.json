{
  "top": "asv_top",
  "files": [
    "rtl/asv_sync.sv",
    "rtl/asv_reset_sync.sv",
    "rtl/asv_clock_gate.sv",
    "rtl/asv_sram_2clk_128x64.sv",
    "rtl/asv_sram_sp_256x64.sv",
    "rtl/asv_cap_writer.sv",
    "rtl/asv_replay_reader.sv",
    "rtl/asv_ffe.sv",
    "rtl/asv_dfe.sv",
    "rtl/asv_histogram.sv",
    "rtl/asv_replica.sv",
    "rtl/asv_ser.sv",
    "rtl/asv_search_capture.sv",
    "rtl/asv_search_pass.sv",
    "rtl/asv_search.sv",
    "rtl/asv_trial_log.sv",
    "rtl/asv_ahb_regs.sv",
    "rtl/asv_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.6666,
      "target_ns": 0.6666
    },
    {
      "port": "cap_clk",
      "period_ns": 1.1428,
      "target_ns": 1.1428
    },
    {
      "port": "hclk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "cap_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "hresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "asv_tb",
    "files": [
      "tb/asv_phy_pkg.sv",
      "tb/asv_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=measure",
      "+test=gain",
      "+test=ahb",
      "+test=phy",
      "+test=abort",
      "+test=core_reset",
      "+test=cap_reset",
      "+test=hclk_reset",
      "+test=resets"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/asv_model.py",
  "macros": [
    "fakeregfile_128x64",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/floorplan_settings.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "pass_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Portuguese text on motion-estimation search algorithms, section 3.3.1"
    ]
  }
}
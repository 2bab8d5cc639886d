{
  "top": "asv_top",
  "files": [
    "build/asv_top_eco1/source/rtl/asv_sync.sv",
    "build/asv_top_eco1/source/rtl/asv_reset_sync.sv",
    "build/asv_top_eco1/source/rtl/asv_clock_gate.sv",
    "build/asv_top_eco1/source/rtl/asv_sram_2clk_128x64.sv",
    "build/asv_top_eco1/source/rtl/asv_sram_sp_256x64.sv",
    "build/asv_top_eco1/source/rtl/asv_cap_writer.sv",
    "build/asv_top_eco1/source/rtl/asv_replay_reader.sv",
    "build/asv_top_eco1/source/rtl/asv_ffe.sv",
    "build/asv_top_eco1/source/rtl/asv_dfe.sv",
    "build/asv_top_eco1/source/rtl/asv_histogram.sv",
    "build/asv_top_eco1/source/rtl/asv_replica.sv",
    "build/asv_top_eco1/source/rtl/asv_ser.sv",
    "build/asv_top_eco1/source/rtl/asv_search_capture.sv",
    "build/asv_top_eco1/source/rtl/asv_search_pass.sv",
    "build/asv_top_eco1/source/rtl/asv_search.sv",
    "build/asv_top_eco1/source/rtl/asv_trial_log.sv",
    "build/asv_top_eco1/source/rtl/asv_ahb_regs.sv",
    "build/asv_top_eco1/source/rtl/asv_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.7407,
      "target_ns": 0.7407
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
      "build/asv_top_b/source/tb/asv_phy_pkg.sv",
      "build/asv_top_b/source/tb/asv_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases",
      "tests/cases_eco1",
      "tests/cases_b"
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
      "+test=resets",
      "+test=wrap",
      "+test=wrap_resets"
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

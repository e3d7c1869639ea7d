{
  "top": "weever_ddc",
  "files": [
    "build/eco/src/rtl/lib/*.sv",
    "build/eco/src/rtl/channel/*.sv",
    "build/eco/src/rtl/ddc_channel.sv",
    "build/eco/src/rtl/top/*.sv",
    "build/eco/src/rtl/weever_ddc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "smp_clk",
      "period_ns": 10,
      "target_ns": 10
    },
    {
      "port": "hclk",
      "period_ns": 20,
      "target_ns": 20
    },
    {
      "port": "rd_clk",
      "period_ns": 12.5,
      "target_ns": 12.5
    },
    {
      "port": "scan_clk",
      "period_ns": 40,
      "target_ns": 40
    }
  ],
  "reset": {
    "port": "smp_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    },
    {
      "port": "rd_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "weever_ddc_tb",
    "files": [
      "build/eco/src/tb/weever_ddc_tb.sv"
    ],
    "inc": [
      "build/eco/src/tb"
    ],
    "data": [
      "build/eco/src/tests/cases"
    ],
    "timescale": "1ns/1ps",
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=regs,pps_period,pps_meeting",
      "+test=events,blanking,threshold",
      "+test=reload,full_scale",
      "+test=incompressible",
      "+test=resets_alone,pps_resets",
      "+test=resets_all +seed=1",
      "+test=resets_all +seed=2",
      "+test=sweep_bridge",
      "+test=sweep_pointer",
      "+test=phase +seed=3",
      "+test=scan_reset"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/eco/src/model/weever_ddc.py",
  "macros": [
    "RM_IHPSG13_1P_1024x32_c2_bm_bist",
    "RM_IHPSG13_2P_1024x32_c2_bm_bist",
    "ddc_channel"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/weever_ddc_eco.mk",
    "sdc": [
      "flow/sdc/weever_ddc_func.sdc",
      "flow/sdc/weever_ddc_shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_event_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

{
  "top": "ddc_channel",
  "files": ["rtl/lib/*.sv", "rtl/channel/*.sv", "rtl/ddc_channel.sv"],
  "inc": [],
  "clocks": [
    {"port": "smp_clk", "period_ns": 10, "target_ns": 10}
  ],
  "reset": {"port": "smp_rst_n", "active": "low", "sync": false},
  "bench": {
    "top": "weever_ddc_tb",
    "files": ["build/eco/src/rtl/top/*.sv", "build/eco/src/rtl/weever_ddc.sv", "build/eco/src/tb/weever_ddc_tb.sv"],
    "inc": ["build/eco/src/tb"],
    "data": ["build/eco/src/tests/cases"],
    "timescale": "1ns/1ps",
    "seconds": 40,
    "instance": "dut.u_chan0",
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
  "model": "model/weever_ddc.py",
  "macros": ["RM_IHPSG13_1P_1024x32_c2_bm_bist", "RM_IHPSG13_2P_1024x32_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/ddc_channel.mk", "sdc": ["flow/sdc/ddc_channel_func.sdc", "flow/sdc/ddc_channel_shift.sdc"]},
  "goal": {"figure": "bench_event_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}

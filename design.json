{
  "top": "frn",
  "files": [
    "rtl/frn_sync.sv",
    "rtl/frn_reset_sync.sv",
    "rtl/frn_icg.sv",
    "rtl/frn_sram_2p256x32.sv",
    "rtl/frn_sram_1p512x32.sv",
    "rtl/frn_cdc.sv",
    "rtl/frn_regs.sv",
    "rtl/frn_lane_ctrl.sv",
    "rtl/frn_align.sv",
    "rtl/frn_acc.sv",
    "rtl/frn_pack.sv",
    "rtl/frn_fifo.sv",
    "rtl/frn_lod.sv",
    "rtl/frn_merge.sv",
    "rtl/frn_uplink.sv",
    "rtl/frn_expo.sv",
    "rtl/frn_retry.sv",
    "rtl/frn.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 8.695, "target_ns": 8.695},
    {"port": "apb_pclk", "period_ns": 20.0, "target_ns": 20.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "apb_presetn", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "frn_tb",
    "files": ["tb/frn_ref_pkg.sv", "tb/frn_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "timescale": "1ns/1ps",
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=root",
      "+test=host",
      "+test=swap",
      "+test=overflow",
      "+test=retry",
      "+test=children",
      "+test=core_reset",
      "+test=apb_reset",
      "+test=reset_cross",
      "+test=random +seed=7",
      "+test=model_cases"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/frn_ref_pkg.sv",
  "macros": ["RM_IHPSG13_2P_256x32_c2_bm_bist", "RM_IHPSG13_1P_512x32_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/setup.tcl", "sdc": ["constraints/frn_func.sdc"]},
  "goal": {"figure": "interaction_rate_mps", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}

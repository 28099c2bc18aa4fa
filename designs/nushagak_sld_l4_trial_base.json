{
  "top": "nushagak_sld_l4",
  "files": [
    "build/eco/trial_base/nushagak_sld_l4/rtl/nushagak_pkg.sv",
    "build/eco/trial_base/nushagak_sld_l4/rtl/synchronizer.sv",
    "build/eco/trial_base/nushagak_sld_l4/rtl/reset_synchronizer.sv",
    "build/eco/trial_base/nushagak_sld_l4/rtl/ihp/sram_2p_512x32.sv",
    "build/eco/trial_base/nushagak_sld_l4/rtl/ihp/clock_gate.sv",
    "build/eco/trial_base/nushagak_sld_l4/rtl/delay_line.sv",
    "build/eco/trial_base/nushagak_sld_l4/rtl/line_control.sv",
    "build/eco/trial_base/nushagak_sld_l4/rtl/column_integrator.sv",
    "build/eco/trial_base/nushagak_sld_l4/rtl/noise_estimator.sv",
    "build/eco/trial_base/nushagak_sld_l4/rtl/lane_cfar.sv",
    "build/eco/trial_base/nushagak_sld_l4/rtl/drift_lane.sv",
    "build/eco/trial_base/nushagak_sld_l4/rtl/drift_maximum.sv",
    "build/eco/trial_base/nushagak_sld_l4/rtl/column_maximum.sv",
    "build/eco/trial_base/nushagak_sld_l4/rtl/ring_interface.sv",
    "build/eco/trial_base/nushagak_sld_l4/rtl/config_control.sv",
    "build/eco/trial_base/nushagak_sld_l4/rtl/nushagak_sld.sv",
    "build/eco/trial_base/nushagak_sld_l4/rtl/nushagak_sld_l4.sv"
  ],
  "inc": [],
  "defines": [
    "NUSHAGAK_LANES=4"
  ],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 7.692,
      "target_ns": 7.692
    },
    {
      "port": "clk_ring",
      "period_ns": 40,
      "target_ns": 40
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_ring_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "nushagak_sld_tb",
    "files": [
      "build/eco/trial_base/nushagak_sld_l4/tb/nushagak_model_pkg.sv",
      "build/eco/trial_base/nushagak_sld_l4/tb/nushagak_sld_tb.sv"
    ],
    "inc": [],
    "defines": [
      "NUSHAGAK_LANES=4"
    ],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=edges",
      "+test=config",
      "+test=malformed",
      "+test=priming",
      "+test=fullscale",
      "+test=resets",
      "+test=handshake_resets",
      "+test=stopped_clock",
      "+test=low_noise",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/eco/trial_base/nushagak_sld_l4/tb/nushagak_model_pkg.sv",
  "macros": [
    "RM_IHPSG13_2P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/nushagak_sld_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

{
  "top": "nushagak_sld_l4",
  "files": [
    "build/eco/status_clear/rtl/nushagak_pkg.sv",
    "build/eco/status_clear/rtl/synchronizer.sv",
    "build/eco/status_clear/rtl/reset_synchronizer.sv",
    "build/eco/status_clear/rtl/ihp/sram_2p_512x32.sv",
    "build/eco/status_clear/rtl/ihp/clock_gate.sv",
    "build/eco/status_clear/rtl/delay_line.sv",
    "build/eco/status_clear/rtl/line_control.sv",
    "build/eco/status_clear/rtl/column_integrator.sv",
    "build/eco/status_clear/rtl/noise_estimator.sv",
    "build/eco/status_clear/rtl/lane_cfar.sv",
    "build/eco/status_clear/rtl/drift_lane.sv",
    "build/eco/status_clear/rtl/drift_maximum.sv",
    "build/eco/status_clear/rtl/column_maximum.sv",
    "build/eco/status_clear/rtl/ring_interface.sv",
    "build/eco/status_clear/rtl/config_control.sv",
    "build/eco/status_clear/rtl/nushagak_sld.sv",
    "build/eco/status_clear/rtl/nushagak_sld_l4.sv"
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
      "build/eco/status_clear/tb/nushagak_model_pkg.sv",
      "build/eco/status_clear/tb/nushagak_sld_tb.sv"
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
  "model": "build/eco/status_clear/tb/nushagak_model_pkg.sv",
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

{
  "top": "nushagak_sld",
  "files": [
    "rtl/nushagak_pkg.sv",
    "rtl/synchronizer.sv",
    "rtl/reset_synchronizer.sv",
    "rtl/ihp/sram_2p_512x32.sv",
    "rtl/ihp/clock_gate.sv",
    "rtl/delay_line.sv",
    "rtl/line_control.sv",
    "rtl/column_integrator.sv",
    "rtl/noise_estimator.sv",
    "rtl/lane_cfar.sv",
    "rtl/drift_lane.sv",
    "rtl/drift_maximum.sv",
    "rtl/column_maximum.sv",
    "rtl/ring_interface.sv",
    "rtl/config_control.sv",
    "rtl/nushagak_sld.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 7.142,
      "target_ns": 7.142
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
      "tb/nushagak_model_pkg.sv",
      "tb/nushagak_sld_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload +period_ns=7.142",
      "+test=edges +period_ns=7.142",
      "+test=config +period_ns=7.142",
      "+test=malformed +period_ns=7.142",
      "+test=priming +period_ns=7.142",
      "+test=fullscale +period_ns=7.142",
      "+test=resets +period_ns=7.142",
      "+test=handshake_resets +period_ns=7.142",
      "+test=stopped_clock +period_ns=7.142",
      "+test=low_noise +period_ns=7.142",
      "+test=random +seed=1 +period_ns=7.142",
      "+test=random +seed=2 +period_ns=7.142"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/nushagak_model_pkg.sv",
  "macros": [
    "RM_IHPSG13_2P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/nushagak_sld_g140_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

{
  "top": "nushagak_sld",
  "files": [
    "rtl/nushagak_pkg.sv",
    "rtl/synchronizer.sv",
    "rtl/reset_synchronizer.sv",
    "rtl/sky130/sram_2p_512x32.sv",
    "rtl/sky130/clock_gate.sv",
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
      "tb/nushagak_model_pkg.sv",
      "tb/nushagak_sld_tb.sv"
    ],
    "inc": [],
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
  "model": "tb/nushagak_model_pkg.sv",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8"
  ],
  "platform": "sky130hd",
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

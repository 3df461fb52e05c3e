{
  "top": "brc_band",
  "files": [
    "rtl/brc_tables_pkg.sv",
    "rtl/brc_synth_coef_pkg.sv",
    "rtl/brc_clock_gate.sv",
    "rtl/brc_clock_mux.sv",
    "rtl/brc_sync.sv",
    "rtl/brc_reset_sync.sv",
    "rtl/brc_lane_rx.sv",
    "rtl/brc_elastic_buf.sv",
    "rtl/brc_lane_align.sv",
    "rtl/brc_trig_table.sv",
    "rtl/brc_cordic.sv",
    "rtl/brc_tone_disc.sv",
    "rtl/brc_derotator.sv",
    "rtl/brc_band_cfg.sv",
    "rtl/brc_band.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.888888,
      "target_ns": 0.888888
    },
    {
      "port": "rx_clk",
      "period_ns": 1.777777,
      "target_ns": 1.777777
    },
    {
      "port": "scan_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "rx_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "brc_band_tb",
    "files": [
      "tb/brc_band_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=lo_step +next=lane_reset",
      "+test=settings +next=phase_step",
      "+test=fullscale +then=half_turn",
      "+test=hunt +next=overfill",
      "+test=status +next=core_reset",
      "+test=entries +next=copy",
      "+test=bands",
      "+test=hold",
      "+test=hold_commit",
      "+test=hold_parity",
      "+test=hold_reset"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/brc_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/brc_band/config.mk",
    "sdc": [
      "constraints/brc_band.flow.sdc"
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

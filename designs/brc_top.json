{
  "top": "brc_top",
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
    "rtl/brc_band.sv",
    "rtl/brc_align_ctrl.sv",
    "rtl/brc_cfg_port.sv",
    "rtl/brc_fusion.sv",
    "rtl/brc_idft8.sv",
    "rtl/brc_synth_filter.sv",
    "rtl/brc_sram_64x64.sv",
    "rtl/brc_out_fifo.sv",
    "rtl/brc_stream_ctrl.sv",
    "rtl/brc_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.888888,
      "target_ns": 0.888888
    },
    {
      "port": "acq_clk",
      "period_ns": 0.8,
      "target_ns": 0.8
    },
    {
      "port": "band0_rx_clk",
      "period_ns": 1.777777,
      "target_ns": 1.777777
    },
    {
      "port": "band1_rx_clk",
      "period_ns": 1.777777,
      "target_ns": 1.777777
    },
    {
      "port": "band2_rx_clk",
      "period_ns": 1.777777,
      "target_ns": 1.777777
    },
    {
      "port": "band3_rx_clk",
      "period_ns": 1.777777,
      "target_ns": 1.777777
    },
    {
      "port": "band4_rx_clk",
      "period_ns": 1.777777,
      "target_ns": 1.777777
    },
    {
      "port": "band5_rx_clk",
      "period_ns": 1.777777,
      "target_ns": 1.777777
    },
    {
      "port": "band6_rx_clk",
      "period_ns": 1.777777,
      "target_ns": 1.777777
    },
    {
      "port": "band7_rx_clk",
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
    "sync": false
  },
  "more_resets": [
    {
      "port": "acq_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "band0_rx_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "band1_rx_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "band2_rx_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "band3_rx_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "band4_rx_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "band5_rx_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "band6_rx_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "band7_rx_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "brc_top_tb",
    "files": [
      "tb/models/fakeregfile_64x64.sv",
      "tb/brc_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=align +skew=0 +next=commit_split",
      "+test=align +skew=8 +shift=3 +next=commit_sweep",
      "+test=align_lane +skew=8 +next=acq_close",
      "+test=phase_step +skew=8 +reverse",
      "+test=settings +skew=0 +next=core_stop",
      "+test=fullscale +skew=4 +then=half_turn",
      "+test=resets +skew=4 +next=lane_stop",
      "+test=pending +skew=8 +next=commit_cut",
      "+test=ready +skew=2 +next=acq_resume",
      "+test=overflow +skew=6 +next=acq_stop",
      "+test=scan_clocks +next=acq_double"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/brc_model.py",
  "macros": [
    "fakeregfile_64x64",
    "brc_band"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/brc_top/config.mk",
    "sdc": [
      "constraints/brc_top.flow.sdc"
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

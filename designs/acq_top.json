{
  "top": "acq_top",
  "files": [
    "rtl/acq_pkg.sv",
    "rtl/acq_sync.sv",
    "rtl/acq_reset_sync.sv",
    "rtl/acq_clock_gate.sv",
    "rtl/acq_clock_mux.sv",
    "rtl/acq_broadcast.sv",
    "rtl/acq_carrier_nco.sv",
    "rtl/acq_code_generator.sv",
    "rtl/acq_dump_head.sv",
    "rtl/acq_tap.sv",
    "rtl/acq_correlator.sv",
    "rtl/acq_lane_config.sv",
    "rtl/acq_lane_control.sv",
    "rtl/acq_lane_fifo_read.sv",
    "rtl/acq_lane_fifo_write.sv",
    "rtl/acq_mixer.sv",
    "rtl/acq_unpack_deskew.sv",
    "rtl/acq_lane.sv",
    "rtl/acq_accumulation_sram.sv",
    "rtl/acq_accumulator.sv",
    "rtl/acq_fft_octant_twiddle.sv",
    "rtl/acq_fft_twiddle.sv",
    "rtl/acq_fft_stage.sv",
    "rtl/acq_fft.sv",
    "rtl/acq_magnitude.sv",
    "rtl/acq_peak_finder.sv",
    "rtl/acq_post_control.sv",
    "rtl/acq_ring_sram.sv",
    "rtl/acq_ring_writer.sv",
    "rtl/acq_column_post.sv",
    "rtl/acq_post.sv",
    "rtl/acq_column.sv",
    "rtl/acq_epoch_distribution.sv",
    "rtl/acq_apb_slave.sv",
    "rtl/acq_register_file.sv",
    "rtl/acq_result_fifo.sv",
    "rtl/acq_result_merger.sv",
    "rtl/acq_survey_control.sv",
    "rtl/acq_top.sv",
    "rtl/models/fakeram_256x128.sv",
    "rtl/models/fakeram7_256x256.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "lane0_rclk",
      "period_ns": 4.0,
      "target_ns": 4.0
    },
    {
      "port": "lane1_rclk",
      "period_ns": 4.0,
      "target_ns": 4.0
    },
    {
      "port": "lane2_rclk",
      "period_ns": 4.0,
      "target_ns": 4.0
    },
    {
      "port": "lane3_rclk",
      "period_ns": 4.0,
      "target_ns": 4.0
    },
    {
      "port": "lane4_rclk",
      "period_ns": 4.0,
      "target_ns": 4.0
    },
    {
      "port": "lane5_rclk",
      "period_ns": 4.0,
      "target_ns": 4.0
    },
    {
      "port": "lane6_rclk",
      "period_ns": 4.0,
      "target_ns": 4.0
    },
    {
      "port": "lane7_rclk",
      "period_ns": 4.0,
      "target_ns": 4.0
    },
    {
      "port": "apb_pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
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
      "port": "lane0_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "lane1_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "lane2_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "lane3_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "lane4_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "lane5_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "lane6_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "lane7_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "apb_presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "acq_tb",
    "files": [
      "tb/acq_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 80,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=registers",
      "+test=resets",
      "+test=lanes",
      "+test=deskew",
      "+test=cases",
      "+test=restarts",
      "+test=backend",
      "+test=dropped_lists",
      "+test=uncalibrated_epochs",
      "+test=test_mode"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/acq_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_256x256",
    "acq_lane"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/acq_top/orfs.mk",
    "sdc": [
      "constraints/acq_top/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_lane_bins_per_epoch",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "A New FFT Acquisition Scheme Based on Partial Matched Filter in GNSS Receivers for Harsh Environments",
      "An Improved Acquisition Algorithm for GPS Signals"
    ]
  }
}

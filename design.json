{
  "top": "mer_top",
  "files": [
    "rtl/mer_pkg.sv",
    "rtl/mer_ahb_slave.sv",
    "rtl/mer_capture.sv",
    "rtl/mer_clock_gate.sv",
    "rtl/mer_cordic_rotate.sv",
    "rtl/mer_cordic_vector.sv",
    "rtl/mer_es_rom.sv",
    "rtl/mer_grant_profile.sv",
    "rtl/mer_grant_slice.sv",
    "rtl/mer_ingress.sv",
    "rtl/mer_lane.sv",
    "rtl/mer_lane_compress.sv",
    "rtl/mer_lane_mult.sv",
    "rtl/mer_lane_record.sv",
    "rtl/mer_log_rom.sv",
    "rtl/mer_phase_tracker.sv",
    "rtl/mer_recip_rom.sv",
    "rtl/mer_regs.sv",
    "rtl/mer_report.sv",
    "rtl/mer_report_code.sv",
    "rtl/mer_report_fifo.sv",
    "rtl/mer_reset_sync.sv",
    "rtl/mer_slicer.sv",
    "rtl/mer_sram_profile.sv",
    "rtl/mer_sram_state.sv",
    "rtl/mer_sync.sv",
    "rtl/mer_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 12.195,
      "target_ns": 12.195
    },
    {
      "port": "sample_clk",
      "period_ns": 9.7656,
      "target_ns": 9.7656
    },
    {
      "port": "fabric_clk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "sample_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "fabric_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "mer_tb",
    "files": [
      "tb/mer_tb_segment.sv",
      "tb/mer_tb_capture.sv",
      "tb/mer_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 23,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=grant2_25k",
      "+test=grant1_25k",
      "+test=phase",
      "+test=grants,frame_hold,short_frames",
      "+test=backpressure",
      "+test=profile_race",
      "+test=restart,window_write",
      "+test=reset_core",
      "+test=reset_sample",
      "+test=reset_fabric",
      "+test=reset_all"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/mer_model.py",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8",
    "sky130_sram_1kbyte_1rw1r_8x1024_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": null,
    "sdc": null
  },
  "goal": {
    "figure": "bench_subcarrier_msps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

{
  "top": "dpd_top",
  "files": [
    "rtl/dpd_pkg.sv",
    "rtl/dpd_schedule_pkg.sv",
    "rtl/dpd_backsub.sv",
    "rtl/dpd_backsub_lane.sv",
    "rtl/dpd_basis.sv",
    "rtl/dpd_basis_multiplier.sv",
    "rtl/dpd_capture.sv",
    "rtl/dpd_capture_buffer.sv",
    "rtl/dpd_carry_save_tree.sv",
    "rtl/dpd_clock_gate.sv",
    "rtl/dpd_coefficients.sv",
    "rtl/dpd_complex_mac.sv",
    "rtl/dpd_control.sv",
    "rtl/dpd_cordic_stage.sv",
    "rtl/dpd_direction_hub.sv",
    "rtl/dpd_factor_bank.sv",
    "rtl/dpd_postscale.sv",
    "rtl/dpd_prescale.sv",
    "rtl/dpd_quadrant.sv",
    "rtl/dpd_reciprocal.sv",
    "rtl/dpd_scheduler.sv",
    "rtl/dpd_tile.sv",
    "rtl/dpd_tile_control.sv",
    "rtl/dpd_top.sv",
    "rtl/dpd_x_store.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "dpd_tb",
    "files": [
      "tb/dpd_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=config_mid_capture",
      "+test=backpressure",
      "+test=dropped",
      "+test=silent_band",
      "+test=full_scale",
      "+test=one_tone",
      "+test=reset_mid_traffic",
      "+test=reset_min_length",
      "+test=coefficient_reset",
      "+test=arm_while_busy"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/dpd_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeregfile_64x64",
    "dpd_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/dpd_func.sdc",
      "constraints/dpd_shift.sdc"
    ]
  },
  "goal": {
    "figure": "capture_cycles_at_16_iterations",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

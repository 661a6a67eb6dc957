{
  "top": "calpe_fdc",
  "files": [
    "rtl/calpe_pkg.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/ram_64x64.sv",
    "rtl/ram_32x46.sv",
    "rtl/ram_128x64.sv",
    "rtl/frame_sequencer.sv",
    "rtl/input_buffer.sv",
    "rtl/fft_delay_line.sv",
    "rtl/fft_butterfly.sv",
    "rtl/fft_stage.sv",
    "rtl/fft_twiddle_rom.sv",
    "rtl/fft_twiddle.sv",
    "rtl/fft_twiddle8.sv",
    "rtl/fft_forward.sv",
    "rtl/fft_error.sv",
    "rtl/fft_inverse.sv",
    "rtl/weight_memory.sv",
    "rtl/combiner.sv",
    "rtl/spectrum_store.sv",
    "rtl/bin_statistics.sv",
    "rtl/solver_carry_save.sv",
    "rtl/solver_multiplier.sv",
    "rtl/solver_reciprocal.sv",
    "rtl/solver_lane.sv",
    "rtl/weight_solver.sv",
    "rtl/adapt_control.sv",
    "rtl/error_receiver.sv",
    "rtl/config_registers.sv",
    "rtl/output_stage.sv",
    "rtl/calpe_fdc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "calpe_fdc_tb",
    "files": [
      "tb/calpe_fdc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=startup",
      "+test=antiphase",
      "+test=dead_branch",
      "+test=full_scale",
      "+test=link_faults",
      "+test=latency_min",
      "+test=latency_max",
      "+test=config",
      "+test=resets",
      "+test=input_faults",
      "+test=solver_bound"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/calpe_model.py",
  "macros": [
    "fakeregfile_64x64",
    "fakeregfile_32x46",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.mk",
    "sdc": [
      "constraints/func.sdc",
      "constraints/scan_ports.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

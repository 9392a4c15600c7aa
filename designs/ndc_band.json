{
  "top": "ndc_band",
  "files": [
    "rtl/ndc_pkg.sv",
    "rtl/ndc_clock_mux.sv",
    "rtl/ndc_clock_gate.sv",
    "rtl/ndc_band_divider.sv",
    "rtl/ndc_input_stage.sv",
    "rtl/ndc_basis.sv",
    "rtl/ndc_coef_regs.sv",
    "rtl/ndc_kernel.sv",
    "rtl/ndc_capture_writer.sv",
    "rtl/ndc_band.sv"
  ],
  "inc": [],
  "clocks": [{"port": "clk_s", "period_ns": 0.888888, "target_ns": 0.888888}],
  "reset": {"port": "rst_s", "active": "high", "sync": true},
  "more_resets": [{"port": "div_rst", "active": "high", "sync": true}],
  "bench": {
    "top": "ndc_tb",
    "instance": "dut.u_band0",
    "files": [
      "rtl/ndc_trainer_pkg.sv",
      "rtl/ndc_sync.sv",
      "rtl/ndc_reset_sequencer.sv",
      "rtl/ndc_clock_reset.sv",
      "rtl/ndc_apb_slave.sv",
      "rtl/ndc_core_registers.sv",
      "rtl/ndc_capture_control.sv",
      "rtl/ndc_kernel_loader.sv",
      "rtl/ndc_sine_table.sv",
      "rtl/ndc_tone_generator.sv",
      "rtl/ndc_trainer_regressors.sv",
      "rtl/ndc_trainer_control.sv",
      "rtl/ndc_row_queue.sv",
      "rtl/ndc_boundary_cell.sv",
      "rtl/ndc_internal_cell.sv",
      "rtl/ndc_factor_store.sv",
      "rtl/ndc_back_substitution.sv",
      "rtl/ndc_coef_quantizer.sv",
      "rtl/ndc_trainer.sv",
      "rtl/ndc_ram_capture.sv",
      "rtl/ndc_ram_kernel.sv",
      "rtl/ndc_top.sv",
      "tb/models/fakeram_256x128.sv",
      "tb/models/fakeram_256x64.sv",
      "tb/ndc_tb_pkg.sv",
      "tb/ndc_ports.sv",
      "tb/ndc_bench.sv",
      "tb/ndc_tb.sv"
    ],
    "inc": ["tb"],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=saturation",
      "+test=capture",
      "+test=train_band3",
      "+test=train_known",
      "+test=reset_core",
      "+test=reset_apb",
      "+test=errors",
      "+test=shift",
      "+test=dividers",
      "+test=swaps",
      "+test=reset_kernel"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/band.py",
  "macros": [],
  "platform": "asap7",
  "flow": {"config": "flow/ndc_band/level.mk", "sdc": ["constraints/ndc_band.func.sdc"]},
  "goal": {"figure": "bench_samples_per_cycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}

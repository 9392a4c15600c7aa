# Band partition

TOP := ndc_band

RTL_FILES := rtl/ndc_pkg.sv \
             rtl/ndc_clock_mux.sv \
             rtl/ndc_clock_gate.sv \
             rtl/ndc_band_divider.sv \
             rtl/ndc_input_stage.sv \
             rtl/ndc_basis.sv \
             rtl/ndc_coef_regs.sv \
             rtl/ndc_kernel.sv \
             rtl/ndc_capture_writer.sv \
             rtl/ndc_band.sv

# Threshold voltages open to synthesis
SYNTH_VTS ?= LVT RVT

# Views for the top level, from the routed partition
VIEW_SOURCE = $(FINAL)

# Equivalence setup
EQUIV_CLOCKS          := clk_s
EQUIV_CONSTANTS       := scan_en:0
EQUIV_REMOVED_PORTS   := scan_out

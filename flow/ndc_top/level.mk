# Top level

TOP := ndc_top

RTL_FILES := rtl/ndc_pkg.sv \
             rtl/ndc_trainer_pkg.sv \
             rtl/ndc_clock_mux.sv \
             rtl/ndc_clock_gate.sv \
             rtl/ndc_sync.sv \
             rtl/ndc_reset_sequencer.sv \
             rtl/ndc_clock_reset.sv \
             rtl/ndc_apb_slave.sv \
             rtl/ndc_core_registers.sv \
             rtl/ndc_capture_control.sv \
             rtl/ndc_kernel_loader.sv \
             rtl/ndc_sine_table.sv \
             rtl/ndc_tone_generator.sv \
             rtl/ndc_trainer_regressors.sv \
             rtl/ndc_trainer_control.sv \
             rtl/ndc_row_queue.sv \
             rtl/ndc_boundary_cell.sv \
             rtl/ndc_internal_cell.sv \
             rtl/ndc_factor_store.sv \
             rtl/ndc_back_substitution.sv \
             rtl/ndc_coef_quantizer.sv \
             rtl/ndc_trainer.sv \
             rtl/ndc_ram_capture.sv \
             rtl/ndc_ram_kernel.sv \
             rtl/ndc_band_divider.sv \
             rtl/ndc_input_stage.sv \
             rtl/ndc_basis.sv \
             rtl/ndc_coef_regs.sv \
             rtl/ndc_kernel.sv \
             rtl/ndc_capture_writer.sv \
             rtl/ndc_band.sv \
             rtl/ndc_top.sv

# Hardened partitions
# Synthesis keeps each as an instance timed by the partition's own slow view, so its RTL is
# read only for the ports.
SYNTH_BLACKBOXES := ndc_band
PARTITION_VIEWS  := build/ndc_band/views

# Partition and SRAM views
ASAP7_DIR  := $(FLOW_HOME)/platforms/asap7
MACRO_LEFS := $(PARTITION_VIEWS)/ndc_band.lef \
              $(ASAP7_DIR)/lef/fakeram_256x128.lef \
              $(ASAP7_DIR)/lef/fakeram_256x64.lef
MACRO_LIBS := $(PARTITION_VIEWS)/ndc_band_SS.lib \
              $(ASAP7_DIR)/lib/NLDM/fakeram_256x128.lib \
              $(ASAP7_DIR)/lib/NLDM/fakeram_256x64.lib

# Layouts merged into the GDS
# The kit ships no layout of the SRAMs, so their cells stay empty there.
MACRO_GDS       := build/ndc_band/6_final.gds
GDS_ALLOW_EMPTY := fakeram_256x(64|128)

# The partition's routed clock arrival, which the tree stage aims at
CTS_INPUTS := build/ndc_band/reports/6_final_func_SS.rpt

# Hold margins of the functional and shift repair, the route stage and the functional and shift
# ECO passes, in ps
# The repair passes cover the 99th percentile of their gap to sign-off's FF hold on the top,
# 3.0, 2.8 and 2.4 ps, and the functional ECO the largest gap of its extracted hold, 3.8 ps,
# over the endpoints within 30 ps of a miss (run R41, on the layouts of release 1.3's RTL closed
# at 1,250 MHz). The shift ECO covers the clk_s registers that take a pclk register's data in
# shift mode, where sign-off's capture clock comes 4.7 ps later at FF than the router's and the
# gap reached 7.9 ps (runs R41 and R42).
HOLD_MARGINS := 3 3 3 4 8

# Threshold voltages open to synthesis
SYNTH_VTS ?= LVT RVT

# Equivalence setup
EQUIV_CLOCKS          := clk_s pclk scan_clk
EQUIV_CONSTANTS       := scan_en:0
EQUIV_REMOVED_PORTS   := scan_out

# Outline of release 1.3
# The outline is sized for the top's 28,388.5 um2, partitions and SRAMs included of cells at synthesis in release 1.3 (run R39), whatever the
# netlist at hand, so that both grades keep release 1.3's die, pins and places.
OUTLINE_CELL_AREA := 28388.5

# Largest share of SLVT cells that the route stage leaves at the top
# The top keeps release 1.3's 4.0%, and the ECO stage after the route stage has 0.2 points.
SLVT_CAP := 0.038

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

# Hold delay of the data inputs from SLVT buffers
# The nb_in pins have a window of about 10 ps between their setup budget at SS and their hold
# budget at FF, which chains of RVT buffers missed on both sides (run R41).
PIN_HOLD_SLVT := 1

# Hold margins of the functional and shift repair, the route stage and the functional and shift
# ECO passes, in ps
# The repair passes cover the 99th percentile of their gap to sign-off's FF hold, 3.1, 4.6 and
# 4.6 ps, and the ECO passes the largest gap of their extracted hold, 3.4 and 6.4 ps, over the
# endpoints within 30 ps of a miss (run R42, on the partition with the SLVT input chains). The
# route stage keeps the 6 ps of release 1.3. The shift passes' 4 ps left a din input 0.05 ps
# short in shift mode there.
HOLD_MARGINS := 4 5 6 4 7

# Drivers of the neighbor hop
# Each nb_out pin drives about 100 um of the top's wire along a plain channel, which holds no
# cell, into the next band's nb_in pin, whose first cell allows 320 ps of slew. Hop nets of
# 17 to 27 fF behind an INVx1 reached 327 ps at SS (run R43), so the flow sizes these drivers
# for 30 fF and 150 ps.
PORT_LOADS := nb_out* 30 150

# Outline of release 1.3
# The outline is sized for the partition's 2,218.1 um2 of cells at synthesis in release 1.3 (run R39), whatever the
# netlist at hand, so that both grades keep release 1.3's die, pins and places.
OUTLINE_CELL_AREA := 2218.1

# Largest SLVT share that the route stage leaves
# The specification allows 28% of cells, and the ECO stage's setup pass may add a few.
SLVT_CAP := 0.27

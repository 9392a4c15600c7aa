# Project checks across the hierarchy

FLAT_DIR      := build/flat
CHECKS_DIR    := flow/checks
FLAT_SESSIONS := func:SS func:FF shift:SS shift:FF

.PHONY: flat-timing flat-timing-bad check-targets check-targets-bad crossing-report crossing-report-bad \
        power-breakdown power-breakdown-bad clock-gates clock-gates-level

# Flat timing, one session for each mode and corner
# Every session runs, and the target fails when any of them fails.
flat-timing:
	@mkdir -p $(FLAT_DIR)
	@status=0; \
	for session in $(FLAT_SESSIONS); do \
	    IFS=: read mode corner <<< "$$session"; \
	    echo "flat-timing: $$mode mode at $$corner"; \
	    FLAT_MODE=$$mode FLAT_CORNER=$$corner FLAT_DIR=$(FLAT_DIR) $(PNR_RUN) $(CHECKS_DIR)/flat_timing.tcl 2>&1 \
	        | tee $(FLAT_DIR)/flat_$${mode}_$$corner.log || status=1; \
	done; \
	exit $$status

# Clock, latency and Vt targets on the flat design, channels on the layouts, IR drop on the
# sign-off reports
check-targets:
	@mkdir -p $(FLAT_DIR)
	@status=0; \
	echo "check-targets: flat design"; \
	FLAT_MODE=func FLAT_CORNER=SS FLAT_DIR=$(FLAT_DIR) $(PNR_RUN) $(CHECKS_DIR)/flat_targets.tcl 2>&1 \
	    | tee $(FLAT_DIR)/targets_flat.log || status=1; \
	for level in ndc_band ndc_top; do \
	    echo "check-targets: layout of $$level"; \
	    LAYOUT_LEVEL=$$level $(PNR_RUN) $(CHECKS_DIR)/layout_targets.tcl 2>&1 \
	        | tee $(FLAT_DIR)/targets_$$level.log || status=1; \
	done; \
	echo "check-targets: IR drop of both levels"; \
	python3 $(CHECKS_DIR)/ir_budget.py 2>&1 | tee $(FLAT_DIR)/targets_ir.log || status=1; \
	exit $$status

# Crossings among clk_s, clk_h and clk_q, one functional session at SS and one at FF
# CROSSING_LEVEL=ndc_band reports the routed partition alone.
CROSSING_LEVEL ?= flat
crossing-report:
	@mkdir -p $(FLAT_DIR)
	@status=0; \
	for corner in SS FF; do \
	    echo "crossing-report: $(CROSSING_LEVEL) at $$corner"; \
	    CROSSING_LEVEL=$(CROSSING_LEVEL) FLAT_MODE=func FLAT_CORNER=$$corner FLAT_DIR=$(FLAT_DIR) \
	        $(PNR_RUN) $(CHECKS_DIR)/crossing_report.tcl 2>&1 | tee $(FLAT_DIR)/crossing_$(CROSSING_LEVEL)_$$corner.log \
	        || status=1; \
	done; \
	exit $$status

# Workload power of each level by unit and kind, with the registers that hold, from the
# sign-off reports in build/signoff/<level>/
POWER_DIR := build/power
power-breakdown:
	@mkdir -p $(POWER_DIR)
	@status=0; \
	for level in ndc_band ndc_top; do \
	    echo "power-breakdown: $$level"; \
	    extra=; \
	    if [ $$level = ndc_top ]; then \
	        extra="--liberty build/ndc_band/views/ndc_band_TT.lib --partition build/signoff/ndc_band/report.json"; \
	    fi; \
	    python3 $(CHECKS_DIR)/power_breakdown.py --level $$level --signoff build/signoff/$$level \
	        --netlist build/$$level/6_final.v --config signoff/$$level.toml $$extra \
	        --out $(POWER_DIR)/$$level.rst 2>&1 | tee $(POWER_DIR)/$$level.log || status=1; \
	done; \
	exit $$status

# Doctored inputs
# A doctored top netlist keeps the name of the stage it was made from, so the session reads
# that stage's parasitics and clocks with it.
BAD_DIR     := $(FLAT_DIR)/doctored
DOCTOR      := tclsh $(CHECKS_DIR)/doctor_targets.tcl
DOCTOR_IR   := python3 $(CHECKS_DIR)/doctor_ir.py
TOP_NETLIST  = $(firstword $(shell ls -t $(wildcard build/ndc_top/6_final.v build/ndc_top/5_2_cts.v \
                   build/ndc_top/5_1_scan.v build/ndc_top/4_place.v) 2>/dev/null))
TOP_LAYOUT   = $(firstword $(shell ls -t $(wildcard build/ndc_top/6_final.def build/ndc_top/5_2_cts.def \
                   build/ndc_top/4_place.def) 2>/dev/null))
BAND_FINAL  := build/ndc_band/6_final
BAND_SIGNOFF := build/signoff/ndc_band/report.json
TOP_SIGNOFF  := build/signoff/ndc_top/report.json

# Run one check on a doctored input and require the named verdicts to fail
# $(1) is the case, $(2) the environment, $(3) the script, $(4) the verdict patterns and $(5)
# the program that runs the script, when it is not the layout tool.
define expect_failure
	@echo "$@: $(1)"
	@if $(2) $(or $(5),$(PNR_RUN)) $(3) > $(BAD_DIR)/$(1).log 2>&1; then \
	    echo "$@: $(1) passed a doctored input"; exit 1; \
	fi
	@for pattern in $(4); do \
	    grep -E "$$pattern" $(BAD_DIR)/$(1).log || { echo "$@: no '$$pattern' in $(BAD_DIR)/$(1).log"; exit 1; }; \
	done
endef

RESET_FAILURE := 'div_rst reaches the div_rst registers on stages 2, 3'
TIE_FAILURE   := 'u_band3 nb_in is driven at 0, 1, neither tied to 0 nor free'

# Tie u_band3's nb_in high on every pin that has a tie cell of its own
# One pin shares its tie with the scan outputs and stays low, so the band is tied to both values.
TIE_HIGH := sed -E 's/TIELOx1_ASAP7_75t_L (u_band3_[0-9]+) \(\.L\(/TIEHIx1_ASAP7_75t_L \1 (.H(/'

flat-timing-bad:
	@test -n "$(TOP_NETLIST)" || { echo "flat-timing-bad: no top netlist in build/ndc_top"; exit 1; }
	@mkdir -p $(BAD_DIR)/reset $(BAD_DIR)/tie
	$(DOCTOR) reset $(TOP_NETLIST) $(BAD_DIR)/reset/$(notdir $(TOP_NETLIST))
	$(call expect_failure,reset,FLAT_MODE=func FLAT_CORNER=SS FLAT_DIR=$(BAD_DIR)/flat \
	    FLAT_TOP_NETLIST=$(BAD_DIR)/reset/$(notdir $(TOP_NETLIST)),$(CHECKS_DIR)/flat_timing.tcl,\
	    $(RESET_FAILURE))
	$(TIE_HIGH) $(TOP_NETLIST) > $(BAD_DIR)/tie/$(notdir $(TOP_NETLIST))
	$(call expect_failure,tie,FLAT_MODE=func FLAT_CORNER=SS FLAT_DIR=$(BAD_DIR)/flat \
	    FLAT_TOP_NETLIST=$(BAD_DIR)/tie/$(notdir $(TOP_NETLIST)),$(CHECKS_DIR)/flat_timing.tcl,\
	    $(TIE_FAILURE))
	@echo "flat-timing-bad: the flat timing failed on each doctored netlist, as it must"

check-targets-bad:
	@test -n "$(TOP_NETLIST)" -a -n "$(TOP_LAYOUT)" || { echo "$@: no top layout in build/ndc_top"; exit 1; }
	@test -f $(TOP_SIGNOFF) -a -f $(BAND_SIGNOFF) || { echo "$@: no sign-off reports in build/signoff"; exit 1; }
	@mkdir -p $(BAD_DIR)/latency $(BAD_DIR)/clock
	$(DOCTOR_IR) drop $(TOP_SIGNOFF) $(BAD_DIR)/top_drop.json
	$(DOCTOR_IR) unload $(TOP_SIGNOFF) $(BAND_SIGNOFF) $(BAD_DIR)/top_unloaded.json
	$(DOCTOR) channel $(TOP_LAYOUT) $(BAD_DIR)/top_moved.def
	$(DOCTOR) slvt $(BAND_FINAL).v $(BAD_DIR)/band_slvt.v
	$(DOCTOR) latency $(BAND_FINAL).v $(BAD_DIR)/band_bypassed.v
	$(DOCTOR) top $(TOP_NETLIST) $(BAD_DIR)/latency/$(notdir $(TOP_NETLIST)) ndc_band_bypassed
	$(DOCTOR) clock $(BAND_FINAL).v $(BAD_DIR)/band_late.v
	$(DOCTOR) top $(TOP_NETLIST) $(BAD_DIR)/clock/$(notdir $(TOP_NETLIST)) ndc_band_late
	$(call expect_failure,channel,LAYOUT_LEVEL=ndc_top LAYOUT_DEF=$(BAD_DIR)/top_moved.def,\
	    $(CHECKS_DIR)/layout_targets.tcl,'channel u_band1 - u_band0 +FAIL')
	$(call expect_failure,slvt,FLAT_MODE=func FLAT_CORNER=SS FLAT_DIR=$(BAD_DIR)/flat \
	    FLAT_BAND_NETLIST=$(BAD_DIR)/band_slvt.v,$(CHECKS_DIR)/flat_targets.tcl,'SLVT share u_band0 +FAIL')
	$(call expect_failure,latency,FLAT_MODE=func FLAT_CORNER=SS FLAT_DIR=$(BAD_DIR)/flat \
	    FLAT_TOP_NETLIST=$(BAD_DIR)/latency/$(notdir $(TOP_NETLIST)) FLAT_BAND_NETLIST=$(BAD_DIR)/band_bypassed.v,\
	    $(CHECKS_DIR)/flat_targets.tcl,'latency band1 against band0 +FAIL')
	$(call expect_failure,clock,FLAT_MODE=func FLAT_CORNER=SS FLAT_DIR=$(BAD_DIR)/flat \
	    FLAT_TOP_NETLIST=$(BAD_DIR)/clock/$(notdir $(TOP_NETLIST)) FLAT_BAND_NETLIST=$(BAD_DIR)/band_late.v,\
	    $(CHECKS_DIR)/flat_targets.tcl,'insertion clk_s +FAIL .* at u_band1/' 'skew within clk_s +FAIL .*u_band1/')
	$(call expect_failure,ir,IR_TOP_REPORT=$(BAD_DIR)/top_drop.json,$(CHECKS_DIR)/ir_budget.py,\
	    'ir VDD +FAIL',python3)
	$(call expect_failure,ir_load,IR_TOP_REPORT=$(BAD_DIR)/top_unloaded.json,$(CHECKS_DIR)/ir_budget.py,\
	    'partition load ndc_top +FAIL',python3)
	$(call expect_failure,ir_missing,IR_BAND_REPORT=$(BAD_DIR)/missing/report.json,$(CHECKS_DIR)/ir_budget.py,\
	    'ir VDD +FAIL +not measured in ndc_band' 'ir VSS +FAIL +not measured in ndc_band',python3)
	@echo "check-targets-bad: every check failed on its doctored input, as it must"

# Show the crossing report failing on a false path from clk_h to clk_s
crossing-report-bad:
	@mkdir -p $(BAD_DIR)
	echo 'set_false_path -from [get_clocks clk_h] -to [get_clocks clk_s]' > $(BAD_DIR)/crossing_false_path.sdc
	$(call expect_failure,crossing,CROSSING_LEVEL=$(CROSSING_LEVEL) CROSSING_EXTRA_SDC=$(BAD_DIR)/crossing_false_path.sdc \
	    FLAT_MODE=func FLAT_CORNER=SS FLAT_DIR=$(BAD_DIR)/flat,$(CHECKS_DIR)/crossing_report.tcl,\
	    'clk_h +-> clk_s .* FAIL' 'setup times no functional path')
	@echo "crossing-report-bad: the crossing report failed on the false path, as it must"

# Show the power breakdown failing on a garbled line of the partition's power table
power-breakdown-bad:
	@mkdir -p $(BAD_DIR)/power/power $(BAD_DIR)/power/activity
	sed '100s/\t[^\t]*$$/\tnan?/' build/signoff/ndc_band/power/instances.tsv > $(BAD_DIR)/power/power/instances.tsv
	cp build/signoff/ndc_band/activity/activity.tcl build/signoff/ndc_band/report.json $(BAD_DIR)/power/
	mv $(BAD_DIR)/power/activity.tcl $(BAD_DIR)/power/activity/
	$(call expect_failure,power,,$(CHECKS_DIR)/power_breakdown.py --level ndc_band --signoff $(BAD_DIR)/power \
	    --netlist build/ndc_band/6_final.v --config signoff/ndc_band.toml --out $(BAD_DIR)/power/report.rst,\
	    'FAIL .*instances.tsv:100: unparsed line',python3)
	@echo "power-breakdown-bad: the power breakdown failed on the garbled line, as it must"

# Place, tree and arrivals of every clock gate of both levels
# Each level runs in a make of its own, which gives it its macros' views.
clock-gates:
	@mkdir -p $(FLAT_DIR)
	@status=0; \
	for level in ndc_band ndc_top; do \
	    $(LEVEL_MAKE) --no-print-directory LEVEL=$$level clock-gates-level || status=1; \
	done; \
	exit $$status

clock-gates-level:
	GATE_LEVEL=$(LEVEL) $(PNR_RUN) $(CHECKS_DIR)/clock_gates.tcl 2>&1 | tee $(FLAT_DIR)/clock_gates_$(LEVEL).log

# Hold gap between the flow's repair passes and sign-off at FF, split by cause
# It reads the final layouts and sign-off's reports of HOLD_GAP_BUILD, and times each view in a
# session of its own. Sign-off's own timer times the last view, from sign-off's copy of the
# layout, and that view must equal sign-off's figures.
HOLD_GAP_BUILD   ?= build
HOLD_GAP_SIGNOFF ?= $(HOLD_GAP_BUILD)/signoff
HOLD_GAP_DIR     ?= build/hold_gap
HOLD_GAP_LEVELS  ?= ndc_band ndc_top
STA_RUN           = openroad -no_init -no_splash -threads $(THREADS) -exit
HOLD_GAP = python3 $(CHECKS_DIR)/hold_gap.py --pnr "$(PNR_RUN)" --sta "$(STA_RUN)" \
    --timer-inputs $(TIMER_SETTINGS) --timer-estimates $(TIMER_ESTIMATES) --threads $(THREADS)

.PHONY: hold-gap hold-gap-bad
hold-gap:
	$(HOLD_GAP) --build $(HOLD_GAP_BUILD) --signoff $(HOLD_GAP_SIGNOFF) --out $(HOLD_GAP_DIR) \
	    --levels "$(HOLD_GAP_LEVELS)" 2>&1 | tee $(HOLD_GAP_DIR).log

# Show the hold gap check failing on a build without the partition's parasitics
hold-gap-bad:
	@rm -rf $(BAD_DIR)/hold_gap && mkdir -p $(BAD_DIR)/hold_gap/ndc_band
	for file in $(HOLD_GAP_BUILD)/ndc_band/*; do ln -s $$(readlink -f $$file) $(BAD_DIR)/hold_gap/ndc_band/; done
	rm $(BAD_DIR)/hold_gap/ndc_band/6_final.spef
	$(call expect_failure,hold_gap,,--build $(BAD_DIR)/hold_gap --signoff $(HOLD_GAP_SIGNOFF) \
	    --out $(BAD_DIR)/hold_gap/out --levels ndc_band,'6_final.spef is missing',$(HOLD_GAP))
	@echo "hold-gap-bad: the hold gap check failed without the partition's parasitics, as it must"

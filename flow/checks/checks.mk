# Project checks across the hierarchy

FLAT_DIR      := build/flat/$(NDC_GRADE)
CHECKS_DIR    := flow/checks
FLAT_SESSIONS := func:SS func:FF shift:SS shift:FF

.PHONY: flat-timing flat-timing-bad check-targets check-targets-bad crossing-report crossing-report-bad \
        power-breakdown power-breakdown-bad clock-gates clock-gates-level clock-path long-hops hop-estimate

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
# sign-off reports of the grade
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
	echo "check-targets: clock estimate and clock cells of both levels"; \
	python3 $(CHECKS_DIR)/clock_targets.py 2>&1 | tee $(FLAT_DIR)/targets_clocks.log || status=1; \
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
TOP_NETLIST  = $(firstword $(shell ls -t $(wildcard build/ndc_top/6_final.v build/ndc_top/5_2_scan.v \
                   build/ndc_top/5_1_cts.v build/ndc_top/4_place.v) 2>/dev/null))
TOP_LAYOUT   = $(firstword $(shell ls -t $(wildcard build/ndc_top/6_final.def build/ndc_top/5_2_scan.def \
                   build/ndc_top/5_1_cts.def build/ndc_top/4_place.def) 2>/dev/null))
BAND_FINAL  := build/ndc_band/6_final
BAND_SIGNOFF := build/signoff/ndc_band$(GRADE_SUFFIX)/report.json
TOP_SIGNOFF  := build/signoff/ndc_top$(GRADE_SUFFIX)/report.json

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
	$(DOCTOR_IR) regrade $(TOP_SIGNOFF) $(BAD_DIR)/top_regraded.json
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
	$(call expect_failure,ir_grade,IR_TOP_REPORT=$(BAD_DIR)/top_regraded.json,$(CHECKS_DIR)/ir_budget.py,\
	    'partition power grade ndc_top +FAIL',python3)
	$(call expect_failure,ir_missing,IR_BAND_REPORT=$(BAD_DIR)/missing/report.json,$(CHECKS_DIR)/ir_budget.py,\
	    'ir VDD +FAIL +not measured in ndc_band' 'ir VSS +FAIL +not measured in ndc_band',python3)
	@rm -rf $(BAD_DIR)/clocks
	@for level in ndc_band ndc_top; do \
	    mkdir -p $(BAD_DIR)/clocks/$$level/reports; \
	    ln -s $(abspath build/$$level/6_final.def) $(BAD_DIR)/clocks/$$level/6_final.def; \
	    cp build/$$level/reports/6_final_func_*.rpt build/$$level/reports/6_final_clock_nets_*.txt \
	        $(BAD_DIR)/clocks/$$level/reports/; \
	done
	cp build/ndc_band/reports/6_final_shift_*.rpt $(BAD_DIR)/clocks/ndc_band/reports/
	sed -E '/^clock estimate clk_s +registers all /s/( routed )([0-9.]+)/\1999.0/' \
	    build/ndc_band/reports/6_final_func_SS.rpt > $(BAD_DIR)/clocks/ndc_band/reports/6_final_func_SS.rpt
	sed -E 's/ leaf$$/ trunk/' build/ndc_band/reports/6_final_clock_nets_func.txt \
	    > $(BAD_DIR)/clocks/ndc_band/reports/6_final_clock_nets_func.txt
	sed -E 's/^clock cells changed after the tree stage 0$$/clock cells changed after the tree stage 1: root_delay1 added (BUFx2_ASAP7_75t_L)/' \
	    build/ndc_top/reports/6_final_func_SS.rpt > $(BAD_DIR)/clocks/ndc_top/reports/6_final_func_SS.rpt
	$(call expect_failure,clocks,CLOCK_REPORTS="$(BAD_DIR)/clocks/ndc_band/reports $(BAD_DIR)/clocks/ndc_top/reports",\
	    $(CHECKS_DIR)/clock_targets.py,'clock estimate clk_s +registers +FAIL' \
	    'clock cells after the tree ndc_top func +FAIL' 'clock estimate ndc_top shift SS +FAIL .*missing' \
	    'trunk layers ndc_band func +FAIL',python3)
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

# Hold buffers of one level by repair pass, sink, scan hop and power
# Release 1.1's tree and functional checkpoints are taken from HOLD_PASSES, a build that ran the
# repair passes one at a time, because its cts stage wrote the tree and both passes to 5_2_cts.
HOLD_BUILD  ?= build
HOLD_LEVEL_DIR = $(HOLD_BUILD)/$(LEVEL)
HOLD_FLOW   ?= $(if $(wildcard $(HOLD_LEVEL_DIR)/5_2_scan_stitched.def),1.2,$(if $(wildcard $(HOLD_LEVEL_DIR)/5_1_scan.def),1.1,none))
HOLD_PASSES ?= $(HOLD_BUILD)
HOLD_TREE   ?= $(if $(filter 1.2,$(HOLD_FLOW)),$(HOLD_LEVEL_DIR)/5_2_scan_stitched,$(HOLD_PASSES)/$(LEVEL)/5_2_tree)
HOLD_FUNC   ?= $(if $(filter 1.2,$(HOLD_FLOW)),$(HOLD_LEVEL_DIR)/5_2_scan_func,$(HOLD_PASSES)/$(LEVEL)/5_2_func)
HOLD_SHIFT   = $(HOLD_LEVEL_DIR)/$(if $(filter 1.2,$(HOLD_FLOW)),5_2_scan,5_2_cts)
HOLD_CHAINS ?= $(HOLD_LEVEL_DIR)/reports/$(if $(filter 1.2,$(HOLD_FLOW)),5_2_scan_chains.rpt,5_1_scan_chains.rpt)
HOLD_POWER  ?= $(HOLD_BUILD)/signoff/$(LEVEL)/power/instances.tsv
HOLD_DIR    ?= build/hold_buffers/$(LEVEL)
HOLD_LIBS    = $(patsubst build/%,$(HOLD_BUILD)/%,$(MACRO_LIBS))
HOLD_LEFS    = $(patsubst build/%,$(HOLD_BUILD)/%,$(MACRO_LEFS))
HOLD_FINAL   = $(HOLD_LEVEL_DIR)/6_final
HOLD_SLACKS  = tree_func:$(HOLD_TREE):$(SDC_FILE):SS+FF: tree_shift:$(HOLD_TREE):$(SHIFT_SDC):FF: \
               func_shift:$(HOLD_FUNC):$(SHIFT_SDC):FF: final_shift:$(HOLD_FINAL):$(SHIFT_SDC):FF:$(HOLD_FINAL).spef
HOLD_ENV     = HOLD_LEVEL=$(LEVEL) HOLD_BUILD=$(HOLD_BUILD) HOLD_FLOW=$(HOLD_FLOW) HOLD_TREE=$(HOLD_TREE) \
               HOLD_FUNC=$(HOLD_FUNC) HOLD_CHAINS=$(HOLD_CHAINS) HOLD_MARGINS="$(HOLD_MARGINS)" \
               HOLD_LOG_PATTERN='$(PNR_HOLD_BUFFERS)' MACRO_LIBS="$(HOLD_LIBS)" MACRO_LEFS="$(HOLD_LEFS)"

# Files that each flow needs, beside the tree and functional checkpoints
HOLD_COMMON := 5_3_route.def 5_4_eco.def 6_final.def 6_final.odb 6_final.spef logs/5_2_repair_func.log \
               logs/5_2_repair_shift.log logs/5_3_route.log logs/5_4_eco_func.log logs/5_4_eco_shift.log
HOLD_SET_1.1 := 5_1_scan.def 5_2_cts.def reports/5_1_scan_chains.rpt
HOLD_SET_1.2 := 5_1_cts.def 5_2_scan_stitched.def 5_2_scan_func.def 5_2_scan.def reports/5_2_scan_chains.rpt
hold_needs   = $(sort $(addprefix $(HOLD_LEVEL_DIR)/,$(HOLD_SET_$(1)) $(HOLD_COMMON)) \
                   $(if $(filter $(1),$(HOLD_FLOW)),$(HOLD_TREE).def $(HOLD_FUNC).def,\
                   $(if $(filter 1.1,$(1)),$(HOLD_PASSES)/$(LEVEL)/5_2_tree.def $(HOLD_PASSES)/$(LEVEL)/5_2_func.def)))
hold_missing = $(or $(filter-out $(wildcard $(call hold_needs,$(1))),$(call hold_needs,$(1))),none)

.PHONY: hold-flow hold-checkpoints hold-buffers hold-buffers-bad hold-buffers-compare

# Name the flow and check its files
hold-flow:
	@case "$(HOLD_FLOW)" in \
	1.1|1.2) \
	    if [ "$(call hold_missing,$(HOLD_FLOW))" != none ]; then \
	        echo "hold-buffers: FAIL release $(HOLD_FLOW) build $(HOLD_LEVEL_DIR) lacks $(call hold_missing,$(HOLD_FLOW))"; \
	        exit 1; \
	    fi; \
	    echo "hold-buffers: release $(HOLD_FLOW) build $(HOLD_LEVEL_DIR), tree $(HOLD_TREE), functional $(HOLD_FUNC), shift $(HOLD_SHIFT)";; \
	none) \
	    echo "hold-buffers: FAIL neither flow's checkpoints are complete in $(HOLD_LEVEL_DIR):" \
	        "release 1.2 lacks $(call hold_missing,1.2); release 1.1 lacks $(call hold_missing,1.1)"; \
	    exit 1;; \
	*) \
	    echo "hold-buffers: FAIL HOLD_FLOW is $(HOLD_FLOW), not 1.1 or 1.2"; \
	    exit 1;; \
	esac

# Time each earlier checkpoint, then report on the final layout
hold-buffers: hold-flow
	@mkdir -p $(HOLD_DIR)
	@date +%s > $(HOLD_DIR)/start
	@for session in $(HOLD_SLACKS); do \
	    IFS=: read name checkpoint sdc corners spef <<< "$$session"; \
	    echo "hold-buffers: hold slack of $$checkpoint with $$sdc at $${corners/+/ }"; \
	    MACRO_LIBS="$(HOLD_LIBS)" MACRO_LEFS="$(HOLD_LEFS)" SDC_FILE=$$sdc SLACK_CHECKPOINT=$$checkpoint \
	        SLACK_CORNERS="$${corners/+/ }" SLACK_SPEF=$$spef SLACK_FILE=$(HOLD_DIR)/$$name.tsv \
	        $(PNR_RUN) $(CHECKS_DIR)/hold_slack.tcl > $(HOLD_DIR)/$$name.log 2>&1 || { tail -5 $(HOLD_DIR)/$$name.log; exit 1; }; \
	    grep '^hold-slack: .* endpoints' $(HOLD_DIR)/$$name.log; \
	done
	$(HOLD_ENV) HOLD_SLACK_DIR=$(HOLD_DIR) HOLD_POWER=$(HOLD_POWER) HOLD_REPORT=$(HOLD_DIR)/hold_buffers.rpt \
	    $(PNR_RUN) $(CHECKS_DIR)/hold_buffers.tcl 2>&1 | tee $(HOLD_DIR)/hold_buffers.log
	@echo "hold-buffers: $(LEVEL) took $$(( $$(date +%s) - $$(cat $(HOLD_DIR)/start) )) s"

# Show the report failing on each doctored input
# It reads the slack tables of an earlier make hold-buffers. The power case is skipped where
# HOLD_POWER is none, and the lockup case where the flow is release 1.1.
HOLD_BAD := $(BAD_DIR)/hold/$(LEVEL)
HOLD_COMMA := ,
hold-buffers-bad:
	@test -f $(HOLD_DIR)/final_shift.tsv || { echo "$@: no slack tables in $(HOLD_DIR), run make hold-buffers first"; exit 1; }
	@rm -rf $(HOLD_BAD) && mkdir -p $(HOLD_BAD)/power $(HOLD_BAD)/partial/$(LEVEL)/reports
	@if [ "$(HOLD_POWER)" = none ]; then \
	    echo "$@: hold_power skipped, HOLD_POWER is none"; \
	else \
	    awk '!done && /^hold/ {done = 1; next} {print}' $(HOLD_POWER) > $(HOLD_BAD)/power/instances.tsv && \
	    cp $(dir $(HOLD_POWER))../report.json $(HOLD_BAD)/report.json; \
	fi
	$(if $(filter-out none,$(HOLD_POWER)),$(call expect_failure,hold_power,$(HOLD_ENV) HOLD_SLACK_DIR=$(HOLD_DIR) \
	    HOLD_POWER=$(HOLD_BAD)/power/instances.tsv HOLD_REPORT=$(HOLD_BAD)/hold_buffers.rpt,$(CHECKS_DIR)/hold_buffers.tcl,\
	    'hold-buffers: FAIL 1 instances have no power in .*such as hold'))
	$(call expect_failure,hold_power_missing,$(HOLD_ENV) HOLD_SLACK_DIR=$(HOLD_DIR) \
	    HOLD_POWER=$(HOLD_BAD)/missing/power/instances.tsv HOLD_REPORT=$(HOLD_BAD)/hold_buffers.rpt,\
	    $(CHECKS_DIR)/hold_buffers.tcl,'hold-buffers: FAIL power table .*missing/power/instances.tsv is missing')
	$(call expect_failure,hold_checkpoint,$(HOLD_ENV) HOLD_FUNC=$(HOLD_BAD)/$(notdir $(HOLD_FUNC)) HOLD_SLACK_DIR=$(HOLD_DIR) \
	    HOLD_POWER=$(HOLD_POWER) HOLD_REPORT=$(HOLD_BAD)/hold_buffers.rpt,$(CHECKS_DIR)/hold_buffers.tcl,\
	    'hold-buffers: FAIL checkpoint func .*$(notdir $(HOLD_FUNC)).def is missing')
	@if grep -q ' lockup ' $(HOLD_CHAINS); then \
	    awk 'NR == 1 || !done && $$5 == "lockup" {if (NR > 1) {done = 1; next}} {if (done && $$1 == chain) $$2--; else if (NR > 1 && !done) chain = $$1; print}' \
	        $(HOLD_CHAINS) > $(HOLD_BAD)/chains.rpt; \
	else \
	    echo "$@: hold_lockup skipped, $(HOLD_CHAINS) has no lockup latch"; \
	fi
	$(if $(filter 1.2,$(HOLD_FLOW)),$(call expect_failure,hold_lockup,$(HOLD_ENV) HOLD_CHAINS=$(HOLD_BAD)/chains.rpt \
	    HOLD_SLACK_DIR=$(HOLD_DIR) HOLD_POWER=$(HOLD_POWER) HOLD_REPORT=$(HOLD_BAD)/hold_buffers.rpt,\
	    $(CHECKS_DIR)/hold_buffers.tcl,'hold-buffers: FAIL .*/SI is reached from scan_lockup_[0-9]+_0/Q$(HOLD_COMMA) not from'))
	ln -sf $(abspath $(HOLD_LEVEL_DIR))/5_2_scan_stitched.v $(abspath $(HOLD_LEVEL_DIR))/5_3_route.def \
	    $(HOLD_BAD)/partial/$(LEVEL)/
	$(call expect_failure,hold_flow,MAKEFLAGS=,LEVEL=$(LEVEL) HOLD_BUILD=$(HOLD_BAD)/partial hold-flow,\
	    'hold-buffers: FAIL neither flow.s checkpoints are complete .*release 1.2 lacks .*5_2_scan_stitched.def',\
	    $(MAKE) --no-print-directory)
	@echo "hold-buffers-bad: the report failed on each doctored input, as it must"

# Point to the recipe of release 1.1's tree and functional checkpoints
hold-checkpoints:
	@echo "hold-checkpoints: not needed for release 1.2, whose scan stage keeps 5_2_scan_stitched and 5_2_scan_func"
	@echo "hold-checkpoints: for a release 1.1 build, run the recipe of 65e52da in a release 1.1 clone" \
	    "and give its folder as HOLD_PASSES"

# Compare two builds level by level
# BEFORE and AFTER are build folders. Each side's power tables come from the sign-off output
# folder BEFORE_SIGNOFF or AFTER_SIGNOFF (signoff/<level>/power/instances.tsv in it), which is
# none where sign-off has not run, and a release 1.1 side takes its tree and functional pass
# from BEFORE_PASSES or AFTER_PASSES.
BEFORE_SIGNOFF ?= $(BEFORE)/signoff
AFTER_SIGNOFF  ?= $(AFTER)/signoff
BEFORE_PASSES  ?= $(BEFORE)
AFTER_PASSES   ?= $(AFTER)
COMPARE_DIR    ?= build/hold_buffers/compare
COMPARE_LEVELS ?= ndc_band ndc_top
hold-buffers-compare:
	@test -n "$(BEFORE)" -a -n "$(AFTER)" || { echo "$@: FAIL give BEFORE=<build folder> AFTER=<build folder>"; exit 1; }
	@for level in $(COMPARE_LEVELS); do \
	    for side in before:$(BEFORE):$(BEFORE_SIGNOFF):$(BEFORE_PASSES) after:$(AFTER):$(AFTER_SIGNOFF):$(AFTER_PASSES); do \
	        IFS=: read name folder signoff passes <<< "$$side"; \
	        power=$$( [ "$$signoff" = none ] && echo none || echo $$signoff/$$level/power/instances.tsv ); \
	        echo "$@: $$level $$name, $$folder, power $$power"; \
	        mkdir -p $(COMPARE_DIR)/$$name; \
	        env -u HOLD_FLOW -u HOLD_TREE -u HOLD_FUNC -u HOLD_CHAINS -u HOLD_DIR $(LEVEL_MAKE) --no-print-directory \
	            LEVEL=$$level HOLD_BUILD=$$folder HOLD_PASSES=$$passes HOLD_POWER=$$power \
	            HOLD_DIR=$(COMPARE_DIR)/$$name/$$level hold-buffers > $(COMPARE_DIR)/$$name/$$level.log 2>&1 \
	            || { tail -5 $(COMPARE_DIR)/$$name/$$level.log; exit 1; }; \
	        grep -E '^hold-buffers: (release|.* took)' $(COMPARE_DIR)/$$name/$$level.log; \
	    done; \
	done
	python3 $(CHECKS_DIR)/hold_compare.py --before $(COMPARE_DIR)/before --after $(COMPARE_DIR)/after \
	    --levels "$(COMPARE_LEVELS)" --out $(COMPARE_DIR)/compare.rpt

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

# Clock tree estimate against the routed trees
# GAP_BUILD points the report at another build folder, such as a release run's. Each run reads
# one checkpoint under one kind of parasitics: the tree stage's estimate (GAP_TREE_ESTIMATE,
# rules since release 1.3, estimate before), the routed checkpoint's estimate, its estimate on
# the extraction rules and its extraction, and the final layout's own parasitics.
GAP_BUILD         ?= build
GAP_MODE          ?= func
GAP_TREE_ESTIMATE ?= rules
GAP_DIR           ?= build/clock_gap/$(LEVEL)
GAP_RUNS           = tree:5_1_cts:$(GAP_TREE_ESTIMATE) estimate:5_3_route:estimate rules:5_3_route:rules \
                     extract:5_3_route:extract final:6_final:$(GAP_BUILD)/$(LEVEL)/6_final.spef
GAP_ENV            = GAP_DIR=$(GAP_DIR) SDC_FILE=constraints/$(LEVEL).$(GAP_MODE).sdc \
                     MACRO_LIBS="$(patsubst build/%,$(GAP_BUILD)/%,$(MACRO_LIBS))" \
                     MACRO_LEFS="$(patsubst build/%,$(GAP_BUILD)/%,$(MACRO_LEFS))"

.PHONY: clock-gap
clock-gap:
	@mkdir -p $(GAP_DIR)
	@for run in $(GAP_RUNS); do \
	    IFS=: read tag stage parasitics <<< "$$run"; \
	    echo "clock-gap: $(LEVEL) $(GAP_MODE) $$tag, $$stage with $$parasitics parasitics"; \
	    $(GAP_ENV) GAP_TAG=$(GAP_MODE)_$$tag GAP_PARASITICS=$$parasitics INPUT_DB=$(GAP_BUILD)/$(LEVEL)/$$stage.odb \
	        $(PNR_RUN) $(CHECKS_DIR)/clock_gap.tcl > $(GAP_DIR)/$(GAP_MODE)_$$tag.log 2>&1 \
	        || { tail -5 $(GAP_DIR)/$(GAP_MODE)_$$tag.log; echo "clock-gap: FAIL $$tag"; exit 1; }; \
	done
	python3 $(CHECKS_DIR)/clock_gap.py --dir $(GAP_DIR) --level $(LEVEL) --def $(GAP_BUILD)/$(LEVEL)/5_3_route.def \
	    --tree $(GAP_MODE)_tree --estimate $(GAP_MODE)_estimate --rules $(GAP_MODE)_rules \
	    --extract $(GAP_MODE)_extract --final $(GAP_MODE)_final 2>&1 | tee $(GAP_DIR)/$(GAP_MODE)_report.txt; \
	    exit $${PIPESTATUS[0]}

# Clock path of one pin on the tree stage's estimate and on the routed layout
# CLOCK_PATH_PIN is a clock pin in the layout's flat names; CLOCK_PATH_MODE and
# CLOCK_PATH_CORNER pick the constraints and the corner. The report sets the two arrivals side
# by side, pin by pin from the clock's port, to show where a clock estimate gap builds up.
CLOCK_PATH_PIN    ?=
CLOCK_PATH_MODE   ?= func
CLOCK_PATH_CORNER ?= SS
CLOCK_PATH_DIR    := build/clock_path
CLOCK_PATH_NAME    = $(LEVEL)_$(CLOCK_PATH_MODE)_$(CLOCK_PATH_CORNER)
clock-path:
	@test -n "$(CLOCK_PATH_PIN)" || { echo "clock-path: name a clock pin with CLOCK_PATH_PIN"; exit 1; }
	@mkdir -p $(CLOCK_PATH_DIR)
	@for kind in estimate routed; do \
	    if [ $$kind = estimate ]; then db=$(CTS).odb; else db=$(FINAL).odb; fi; \
	    CLOCK_PATH_KIND=$$kind CLOCK_PATH_CORNER=$(CLOCK_PATH_CORNER) CLOCK_PATH_SPEF=$(FINAL).spef \
	        CLOCK_PATH_OUT=$(CLOCK_PATH_DIR)/$(CLOCK_PATH_NAME)_$$kind.tsv \
	        SDC_FILE=constraints/$(LEVEL).$(CLOCK_PATH_MODE).sdc INPUT_DB=$$db \
	        $(PNR_RUN) $(CHECKS_DIR)/clock_path.tcl > $(CLOCK_PATH_DIR)/$(CLOCK_PATH_NAME)_$$kind.log 2>&1 \
	        || { grep -h "clock-path:\|Error" $(CLOCK_PATH_DIR)/$(CLOCK_PATH_NAME)_$$kind.log; exit 1; }; \
	done
	python3 $(CHECKS_DIR)/clock_path.py $(CLOCK_PATH_DIR)/$(CLOCK_PATH_NAME)_estimate.tsv \
	    $(CLOCK_PATH_DIR)/$(CLOCK_PATH_NAME)_routed.tsv | tee $(CLOCK_PATH_DIR)/$(CLOCK_PATH_NAME).rpt

# Long hops of the top, bit by bit, at each grade
# HOPS_STAGE=place times the placed layout on the router's estimates, and final the routed
# layout on its parasitics, with the layers of each group read from its DEF. Sign-off's setup
# slack of each grade joins the table when its timing reports are in build/signoff.
HOPS_STAGE    ?= final
HOPS_DIR      := build/hops
HOPS_NOTE     ?= $(HOPS_STAGE) layout of $(LEVEL), generated by $(CHECKS_DIR)/long_hops.py
HOPS_SESSIONS := 1125:SS 1250:SS 1125:FF 1250:FF
HOPS_SIGNOFF   = $(foreach grade,$(GRADES),$(grade)=build/signoff/ndc_top$(if $(filter 1250,$(grade)),_1250)/timing/func/SS/sta.tsv)
long-hops:
	@test "$(LEVEL)" = ndc_top || { echo "long-hops: run it with LEVEL=ndc_top"; exit 1; }
	@mkdir -p $(HOPS_DIR)
	@for session in $(HOPS_SESSIONS); do \
	    IFS=: read grade corner <<< "$$session"; \
	    name=$(HOPS_STAGE)_$${grade}_$$corner; \
	    echo "long-hops: $(HOPS_STAGE) layout at $$corner, $$grade MHz"; \
	    if [ $(HOPS_STAGE) = final ]; then spef=$(FINAL).spef; db=$(FINAL).odb; else spef=; db=$(PLACE).odb; fi; \
	    NDC_GRADE=$$grade HOPS_CORNER=$$corner HOPS_SPEF=$$spef HOPS_OUT=$(HOPS_DIR)/$$name.tsv INPUT_DB=$$db \
	        $(PNR_RUN) $(CHECKS_DIR)/long_hops.tcl > $(HOPS_DIR)/$$name.log 2>&1 \
	        || { grep -h "long-hops:\|Error" $(HOPS_DIR)/$$name.log; exit 1; }; \
	done
	signoff=""; for table in $(HOPS_SIGNOFF); do \
	    if [ -f $${table#*=} ]; then signoff="$$signoff --signoff $$table"; \
	    else echo "long-hops: no sign-off timing $${table#*=}, its column is left out"; fi; \
	done; \
	python3 $(CHECKS_DIR)/long_hops.py $(foreach session,$(HOPS_SESSIONS),--session $(session)=$(HOPS_DIR)/$(HOPS_STAGE)_$(subst :,_,$(session)).tsv) \
	    $(if $(filter final,$(HOPS_STAGE)),--def $(FINAL).def) $$signoff --tsv $(HOPS_DIR)/$(HOPS_STAGE)_groups.tsv \
	    --note "$(HOPS_NOTE)"

# Placement estimate of the din hops against sign-off's parasitics
# The worst planned stage of the din and din_valid hops of each band at SS (the port buffer and
# its wire to the partition pin), on the placed layout's estimates and on the routed layout
# with sign-off's extracted parasitics, may differ by at most HOP_GAP ps. The hold delay that
# the repair adds ahead of the buffers of bands 3 and 2 is not part of the plan.
# Sign-off writes its parasitics with | as the hierarchy divider, which the flat names of the
# top never use, so the copy read here names / instead.
HOP_GAP         := 10
HOP_SIGNOFF_RC  := build/signoff/ndc_top_1250/parasitics/SS.spef
hop-estimate:
	@test "$(LEVEL)" = ndc_top || { echo "hop-estimate: run it with LEVEL=ndc_top"; exit 1; }
	@test -f $(HOP_SIGNOFF_RC) || { echo "hop-estimate: no sign-off parasitics $(HOP_SIGNOFF_RC)"; exit 1; }
	@mkdir -p $(HOPS_DIR)
	NDC_GRADE=1250 HOPS_CORNER=SS HOPS_SPEF= HOPS_OUT=$(HOPS_DIR)/estimate_place.tsv INPUT_DB=$(PLACE).odb \
	    $(PNR_RUN) $(CHECKS_DIR)/long_hops.tcl > $(HOPS_DIR)/estimate_place.log 2>&1
	@test "$$(grep -c '|' $(HOP_SIGNOFF_RC))" = 1 || { echo "hop-estimate: names with | in $(HOP_SIGNOFF_RC)"; exit 1; }
	sed 's/^\*DIVIDER |$$/*DIVIDER \//' $(HOP_SIGNOFF_RC) > $(HOPS_DIR)/signoff_SS.spef
	NDC_GRADE=1250 HOPS_CORNER=SS HOPS_SPEF=$(HOPS_DIR)/signoff_SS.spef HOPS_OUT=$(HOPS_DIR)/estimate_signoff.tsv \
	    INPUT_DB=$(FINAL).odb $(PNR_RUN) $(CHECKS_DIR)/long_hops.tcl > $(HOPS_DIR)/estimate_signoff.log 2>&1
	python3 $(CHECKS_DIR)/long_hops.py --compare $(HOPS_DIR)/estimate_place.tsv $(HOPS_DIR)/estimate_signoff.tsv \
	    'band[0-9] din(_valid)?' $(HOP_GAP) last_stage_ps | tee $(HOPS_DIR)/estimate.rpt; exit $${PIPESTATUS[0]}

# Ironstone-NDC build

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -ec
.DELETE_ON_ERROR:
.SECONDARY:

# Levels in build order, the one to work on, and threads per tool
LEVELS  := ndc_band $(if $(wildcard flow/ndc_top/level.mk),ndc_top)
LEVEL   ?= ndc_band
THREADS ?= 4

# Speed grade that the layouts close at, clk_s in MHz
# One layout of each level serves both grades, 1125 and 1250, so the flow closes it at the
# faster one. Sign-off and the project's checks judge it at each grade.
NDC_GRADE ?= 1250
export NDC_GRADE
GRADE_SUFFIX := $(if $(filter 1250,$(NDC_GRADE)),_1250)

# Folders of one level
FLOW_DIR   := flow
LEVEL_DIR  := $(FLOW_DIR)/$(LEVEL)
BUILD_DIR  := build/$(LEVEL)
LOG_DIR    := $(BUILD_DIR)/logs
REPORT_DIR := $(BUILD_DIR)/reports
STAMP_DIR  := $(BUILD_DIR)/stamps
VIEW_DIR   := $(BUILD_DIR)/views

# Stages and their checkpoints
# Every layout checkpoint is written as .odb and as .def.
STAGES      := synth floorplan pdn gplace place report views cts scan route eco finish gds final-report
SYNTH_NET   := $(BUILD_DIR)/1_synth.v
FLOORPLAN   := $(BUILD_DIR)/2_floorplan
PDN         := $(BUILD_DIR)/3_pdn
GPLACE      := $(BUILD_DIR)/4_1_gplace
PLACE       := $(BUILD_DIR)/4_place
CTS         := $(BUILD_DIR)/5_1_cts
SCAN        := $(BUILD_DIR)/5_2_scan
ROUTE       := $(BUILD_DIR)/5_3_route
ECO         := $(BUILD_DIR)/5_4_eco
FINAL       := $(BUILD_DIR)/6_final
LAYOUT_DEF   = $(lastword $(wildcard $(PLACE).def $(FINAL).def))

# Level settings
# level.mk gives TOP, RTL_FILES and MACRO_LEFS, MACRO_LIBS where the level has macros.
SDC_FILE   ?= constraints/$(LEVEL).func.sdc
VIEWS_SDC  ?= $(firstword $(wildcard constraints/$(LEVEL).views.sdc) $(SDC_FILE))
MACRO_LEFS :=
MACRO_LIBS :=
MACRO_GDS  :=
GDS_ALLOW_EMPTY :=
SYNTH_BLACKBOXES :=
CTS_INPUTS :=
SHIFT_SDC  ?= constraints/$(LEVEL).shift.sdc
include $(LEVEL_DIR)/level.mk
VIEW_SOURCE ?= $(PLACE)

# Tool command lines
include tools/tools.mk

# Stage environment
export LEVEL TOP THREADS FLOW_DIR LEVEL_DIR BUILD_DIR LOG_DIR REPORT_DIR VIEW_DIR
export SDC_FILE VIEWS_SDC SHIFT_SDC MACRO_LEFS MACRO_LIBS RTL_FILES SYNTH_VTS SYNTH_BLACKBOXES CTS_ARGS HOLD_REPAIR_ARGS
export PORT_LOADS OUTLINE_CELL_AREA SLVT_CAP

# Make another level from this one
# The level's own settings are exported to the stages, so they are cleared first.
LEVEL_MAKE = env -u SDC_FILE -u VIEWS_SDC -u SHIFT_SDC -u SYNTH_VTS -u PORT_LOADS -u OUTLINE_CELL_AREA -u SLVT_CAP $(MAKE)

# Inputs common to every layout stage
# A level's hooks for the stages after placement count only from their own stage on.
LATE_HOOKS  := $(addprefix $(LEVEL_DIR)/,scan_stitch.tcl cts.tcl repair.tcl route.tcl eco.tcl finish.tcl report_final.tcl)
FLOW_COMMON := $(FLOW_DIR)/common.tcl $(filter-out %/targets.tcl %/picture.tcl $(LATE_HOOKS),$(wildcard $(LEVEL_DIR)/*.tcl)) \
               $(LEVEL_DIR)/level.mk $(TIMER_SETTINGS) $(NET_LAYERS) \
               $(SDC_FILE) $(MACRO_LEFS) $(MACRO_LIBS)

# Rewrite a stage stamp only when the hash of its inputs changes
# Make then reruns a stage on changed content, never on a newer date alone.
# Write a stage's input hash, and touch the stamp only when the hash changes
# Several makes of one level can check a stamp at once (make ci), so each writes a file of its
# own and moves it into place.
define stamp
	@mkdir -p $(STAMP_DIR) $(LOG_DIR) $(REPORT_DIR)
	@new=$@.new.$$$$; { echo '$(strip $(2)) grade $(NDC_GRADE)'; sha256sum $(sort $(1)); } | sha256sum > $$new; \
	    if cmp -s $$new $@; then rm -f $$new; else mv $$new $@; echo "flow: inputs of $(notdir $(basename $@)) changed"; fi
endef

.PHONY: all level flow $(STAGES) picture floorplan-picture doc-picture signoff ci ci-model trainer-model trainer-model-bad ci-crossing ci-probes ci-function-band ci-function-top \
        ci-equivalence ci-early-band ci-early-top ci-floorplan ci-floorplan-top ci-function ci-early ci-flow ci-top-flow \
        check-floorplan check-floorplan-bad check-hops check-hops-bad \
        clean-level FORCE

# Every level from RTL to its placed layout and views
# Defaults exported by this level are dropped, so each level takes its own constraints.
all:
	for level in $(LEVELS); do $(LEVEL_MAKE) LEVEL=$$level level; done

level: flow views picture

flow: place report

synth: $(SYNTH_NET)
floorplan: $(FLOORPLAN).odb
pdn: $(PDN).odb
gplace: $(GPLACE).odb
place: $(PLACE).odb
report: $(REPORT_DIR)/4_place_timing.rpt
views: $(VIEW_DIR)/$(TOP).lef $(VIEW_LIBS)
picture: $(REPORT_DIR)/4_place.png
cts: $(CTS).odb
scan: $(SCAN).odb
route: $(ROUTE).odb
eco: $(ECO).odb
finish: $(FINAL).odb
gds: $(FINAL).gds
final-report: $(REPORT_DIR)/6_final_func_SS.rpt
final-picture: $(REPORT_DIR)/6_final.png

# Views and layouts of the partitions that this level reads
# The partition's own make decides whether they are up to date.
$(filter build/%,$(MACRO_LEFS) $(MACRO_LIBS)): FORCE
	$(LEVEL_MAKE) LEVEL=$(word 2,$(subst /, ,$@)) views

$(filter build/%,$(MACRO_GDS)): FORCE
	$(LEVEL_MAKE) LEVEL=$(word 2,$(subst /, ,$@)) gds

# Synthesis
# Synthesis takes the constraints of the 1,125 MHz grade, so that the netlist, and the outline
# sized from its cell area, stay those of release 1.3. The layout stages close it at the faster
# grade. Synthesis at 1,250 MHz gave 1.8% more cell area, which grew the partition to 100.224 x
# 41.58 um and the top with it (run R43).
SYNTH_GRADE := 1125
$(STAMP_DIR)/synth.sha: $(MACRO_LIBS) FORCE
	$(call stamp, $(RTL_FILES) $(SDC_FILE) $(MACRO_LIBS) $(SYNTH_SCRIPT) tools/tools.mk $(LEVEL_DIR)/level.mk \
	    $(FLOW_DIR)/common.tcl $(wildcard $(LEVEL_DIR)/settings.tcl), $(SYNTH_WORDS) synthesis grade $(SYNTH_GRADE))

$(SYNTH_NET): $(STAMP_DIR)/synth.sha
	@echo "flow: synthesis of $(TOP) at $(SYNTH_GRADE) MHz"
	@date +%s > $(LOG_DIR)/1_synth.start
	NDC_GRADE=$(SYNTH_GRADE) $(SYNTH_RUN) 2>&1 | tee $(LOG_DIR)/1_synth.log
	@echo "flow: synthesis took $$(( $$(date +%s) - $$(cat $(LOG_DIR)/1_synth.start) )) s"

# Floorplan with outline, pins, taps and scan flop swap
$(STAMP_DIR)/floorplan.sha: $(SYNTH_NET) $(MACRO_LEFS) FORCE
	$(call stamp, $(SYNTH_NET) $(FLOW_COMMON) $(FLOW_DIR)/scripts/floorplan.tcl $(FLOW_DIR)/scripts/scan_swap.tcl)

$(FLOORPLAN).odb: $(STAMP_DIR)/floorplan.sha
	$(call pnr_stage,floorplan,2_floorplan,)

# Power grid
$(STAMP_DIR)/pdn.sha: $(FLOORPLAN).odb FORCE
	$(call stamp, $(FLOORPLAN).odb $(FLOW_COMMON) $(FLOW_DIR)/scripts/pdn.tcl)

$(PDN).odb: $(STAMP_DIR)/pdn.sha
	$(call pnr_stage,pdn,3_pdn,$(FLOORPLAN).odb)

# Global placement
$(STAMP_DIR)/gplace.sha: $(PDN).odb FORCE
	$(call stamp, $(PDN).odb $(FLOW_COMMON) $(FLOW_DIR)/scripts/global_place.tcl)

$(GPLACE).odb: $(STAMP_DIR)/gplace.sha
	$(call pnr_stage,global_place,4_1_gplace,$(PDN).odb)

# Detailed placement
$(STAMP_DIR)/place.sha: $(GPLACE).odb FORCE
	$(call stamp, $(GPLACE).odb $(FLOW_COMMON) $(FLOW_DIR)/scripts/detail_place.tcl)

$(PLACE).odb: $(STAMP_DIR)/place.sha
	$(call pnr_stage,detail_place,4_place,$(GPLACE).odb)

# Placed timing, utilization and Vt share
$(STAMP_DIR)/report.sha: $(PLACE).odb FORCE
	$(call stamp, $(PLACE).odb $(FLOW_COMMON) $(FLOW_DIR)/scripts/report_placed.tcl)

$(REPORT_DIR)/4_place_timing.rpt: $(STAMP_DIR)/report.sha
	@echo "flow: placed timing of $(TOP)"
	$(PNR_RUN) $(FLOW_DIR)/scripts/report_placed.tcl 2>&1 | tee $(LOG_DIR)/4_place_report.log

# Layout picture
$(REPORT_DIR)/4_place.png: $(PLACE).odb $(FLOW_DIR)/scripts/picture.tcl
	QT_QPA_PLATFORM=offscreen DEF_FILE=$(PLACE).def PNG_FILE=$@ \
	    openroad -no_init -no_splash -exit $(FLOW_DIR)/scripts/picture.tcl 2>&1 | tee $(LOG_DIR)/4_place_picture.log

# Floorplan figure of the level's document, drawn after the power grid
floorplan-picture: doc/images/$(TOP)_floorplan.png

doc/images/$(TOP)_floorplan.png: $(PDN).odb $(LEVEL_DIR)/picture.tcl
	QT_QPA_PLATFORM=offscreen DEF_FILE=$(PDN).def PNG_FILE=$@ \
	    openroad -no_init -no_splash -exit $(LEVEL_DIR)/picture.tcl 2>&1 | tee $(LOG_DIR)/3_pdn_picture.log

# Abstract and timing views, one session a corner
# A routed source is read with its extracted parasitics, which must be there.
VIEW_CORNERS := SS FF TT
VIEW_LIBS    := $(foreach corner,$(VIEW_CORNERS),$(VIEW_DIR)/$(TOP)_$(corner).lib)
VIEW_SPEF     = $(if $(filter $(FINAL),$(VIEW_SOURCE)),$(FINAL).spef)
$(STAMP_DIR)/views.sha: $(VIEW_SOURCE).odb FORCE
	$(call stamp, $(VIEW_SOURCE).odb $(VIEW_SPEF) $(VIEWS_SDC) $(FLOW_COMMON) $(FLOW_DIR)/scripts/write_views.tcl \
	    $(FLOW_DIR)/scripts/handoff_common.tcl)

$(VIEW_DIR)/$(TOP).lef $(VIEW_LIBS) &: $(STAMP_DIR)/views.sha
	@mkdir -p $(VIEW_DIR)
	for corner in $(VIEW_CORNERS); do \
	    echo "flow: views of $(TOP) at $$corner"; \
	    VIEW_CORNER=$$corner VIEW_DB=$(VIEW_SOURCE).odb VIEW_SPEF=$(VIEW_SPEF) \
	        $(PNR_RUN) $(FLOW_DIR)/scripts/write_views.tcl 2>&1 | tee $(LOG_DIR)/5_views_$$corner.log; \
	done

# Clock tree
$(STAMP_DIR)/cts.sha: $(PLACE).odb FORCE
	$(call stamp, $(PLACE).odb $(FLOW_COMMON) $(FLOW_DIR)/scripts/cts.tcl $(wildcard $(LEVEL_DIR)/cts.tcl) $(CTS_INPUTS) \
	    $(FLOW_DIR)/scripts/clock_insertion.tcl $(FLOW_DIR)/scripts/clock_report.tcl $(TIMER_ESTIMATES) $(SHIFT_SDC), \
	    $(CTS_ARGS))

$(CTS).odb: $(STAMP_DIR)/cts.sha
	$(call pnr_stage,cts,5_1_cts,$(PLACE).odb)
	$(call clock_report,$(CTS).odb,$(REPORT_DIR)/5_1_cts)

# Scan chains stitched by clock and leaf, then timing repair in each mode
# A repair pass gives its constraints, its checks, its hold margin in ps and its corners. A
# level may set its own margins. The functional pass loads both corners, so that hold repair
# never takes the slow corner's setup slack. The shift pass repairs hold alone, at the fast
# corner alone, because with both loaded an input budget's reference clock takes the slow
# corner's latency and the ports' shift hold came out up to 28 ps better than at FF alone.
# The layouts before repair and after the functional pass are kept for the hold buffer count.
# HOLD_MARGINS gives the hold margins in ps of the functional and shift repair, the route
# stage's repair and the functional and shift passes of the ECO stage. Each covers the gap
# between that pass's timer and sign-off's hold at FF (runs R30 and R41).
REPAIR_CORNERS := SS FF
SHIFT_CORNERS  := FF
HOLD_MARGINS   ?= 4 4 6 4 4
# PIN_HOLD_SLVT = 1 builds the functional hold delay of the data inputs from SLVT buffers
# first (flow/scripts/repair.tcl). A level sets it where its pins have a narrow window.
PIN_HOLD_SLVT  ?= 0
export ROUTE_HOLD_MARGIN = $(word 3,$(HOLD_MARGINS))
define repair_pass
	REPAIR_CORNERS="$(4)" SDC_FILE=$(1) REPAIR_CHECKS="$(2)" HOLD_MARGIN=$(3) PIN_HOLD_SLVT=$(5) \
	    INPUT_DB=$(SCAN).odb OUTPUT=$(SCAN) $(PNR_RUN) $(FLOW_DIR)/scripts/repair.tcl 2>&1 \
	    | tee $(LOG_DIR)/5_2_repair_$(word 2,$(subst ., ,$(notdir $(1)))).log
endef

$(STAMP_DIR)/scan.sha: $(CTS).odb FORCE
	$(call stamp, $(CTS).odb $(FLOW_COMMON) $(SHIFT_SDC) $(FLOW_DIR)/scripts/scan_stitch.tcl \
	    $(FLOW_DIR)/scripts/repair.tcl $(wildcard $(LEVEL_DIR)/scan_stitch.tcl $(LEVEL_DIR)/repair.tcl) \
	    $(TIMER_ESTIMATES), \
	    $(REPAIR_CORNERS) $(SHIFT_CORNERS) $(HOLD_MARGINS) $(HOLD_REPAIR_ARGS) pin hold $(PIN_HOLD_SLVT))

$(SCAN).odb: $(STAMP_DIR)/scan.sha
	$(call pnr_stage,scan_stitch,5_2_scan,$(CTS).odb)
	cp $(SCAN).v $(SCAN)_stitched.v
	cp $(SCAN).def $(SCAN)_stitched.def
	@date +%s > $(LOG_DIR)/5_2_repair.start
	$(call repair_pass,$(SDC_FILE),setup hold,$(word 1,$(HOLD_MARGINS)),$(REPAIR_CORNERS),$(PIN_HOLD_SLVT))
	cp $(SCAN).v $(SCAN)_func.v
	cp $(SCAN).def $(SCAN)_func.def
	$(call repair_pass,$(SHIFT_SDC),hold,$(word 2,$(HOLD_MARGINS)),$(SHIFT_CORNERS),0)
	@echo "flow: repair took $$(( $$(date +%s) - $$(cat $(LOG_DIR)/5_2_repair.start) )) s"

# Global route, antennas and detailed route
$(STAMP_DIR)/route.sha: $(SCAN).odb FORCE
	$(call stamp, $(SCAN).odb $(FLOW_COMMON) $(FLOW_DIR)/scripts/route.tcl $(wildcard $(LEVEL_DIR)/route.tcl), \
	    $(ROUTE_HOLD_MARGIN) $(HOLD_REPAIR_ARGS) slvt cap $(SLVT_CAP))

$(ROUTE).odb: $(STAMP_DIR)/route.sha
	$(call pnr_stage,route,5_3_route,$(SCAN).odb)

# Timing ECO on the routed layout, which mends the last misses of each mode
# A pass gives its constraints, its checks, its corners, the layout it starts from, its hold
# margin in ps and the name of its log. The shift pass comes first, because it times hold at FF
# alone and cannot see functional setup: it put a 30 ps buffer on a din_valid branch that had
# 19 ps of setup (run R44). Functional setup is then mended at SS alone, and functional hold
# with both corners loaded, so that it takes no setup slack.
define eco_pass
	ECO_CHECKS="$(2)" ECO_CORNERS="$(3)" SDC_FILE=$(1) INPUT_DB=$(4) OUTPUT=$(ECO) ECO_HOLD_MARGIN=$(5) \
	    $(PNR_RUN) $(FLOW_DIR)/scripts/eco.tcl 2>&1 | tee $(LOG_DIR)/5_4_eco_$(6).log
endef

$(STAMP_DIR)/eco.sha: $(ROUTE).odb FORCE
	$(call stamp, $(ROUTE).odb $(FLOW_COMMON) $(SHIFT_SDC) $(FLOW_DIR)/scripts/eco.tcl $(wildcard $(LEVEL_DIR)/eco.tcl), \
	    $(REPAIR_CORNERS) $(SHIFT_CORNERS) \
	    $(wordlist 4,5,$(HOLD_MARGINS)) $(HOLD_REPAIR_ARGS) shift hold then functional setup and hold)

$(ECO).odb: $(STAMP_DIR)/eco.sha
	@echo "flow: eco of $(TOP)"
	$(call eco_pass,$(SHIFT_SDC),hold,$(SHIFT_CORNERS),$(ROUTE).odb,$(word 5,$(HOLD_MARGINS)),shift)
	$(call eco_pass,$(SDC_FILE),setup,SS,$(ECO).odb,$(word 4,$(HOLD_MARGINS)),func_setup)
	$(call eco_pass,$(SDC_FILE),hold,$(REPAIR_CORNERS),$(ECO).odb,$(word 4,$(HOLD_MARGINS)),func)

# Fill, final checks, final layout, netlist and parasitics
$(STAMP_DIR)/finish.sha: $(ECO).odb FORCE
	$(call stamp, $(ECO).odb $(FLOW_COMMON) $(FLOW_DIR)/scripts/finish.tcl $(wildcard $(LEVEL_DIR)/finish.tcl))

$(FINAL).odb: $(STAMP_DIR)/finish.sha
	$(call pnr_stage,finish,6_final,$(ECO).odb)

# GDS merged from the final DEF, the cell layouts and those of the partitions
# Each partition's cell must then equal the top cell of the partition's own GDS. A failed
# comparison deletes the merged GDS, and its log stays.
$(FINAL).gds: $(FINAL).odb $(FLOW_DIR)/scripts/merge_gds.py $(FLOW_DIR)/scripts/compare_gds_cell.py $(MACRO_GDS)
	@echo "flow: GDS of $(TOP)"
	MACRO_GDS="$(MACRO_GDS)" GDS_ALLOW_EMPTY="$(GDS_ALLOW_EMPTY)" klayout -zz -rd design=$(TOP) -rd def_file=$(FINAL).def -rd gds_file=$@ -r $(FLOW_DIR)/scripts/merge_gds.py \
	    2>&1 | tee $(LOG_DIR)/6_final_gds.log
	for partition in $(filter build/%,$(MACRO_GDS)); do \
	    klayout -zz -rd gds_file=$@ -rd reference_gds=$$partition -rd cell=$$(basename $$(dirname $$partition)) \
	        -r $(FLOW_DIR)/scripts/compare_gds_cell.py; \
	done 2>&1 | tee $(LOG_DIR)/6_final_gds_compare.log

# Routed timing and clocks, one session for each mode and corner
FINAL_REPORTS := $(SDC_FILE):SS $(SDC_FILE):FF $(SDC_FILE):TT $(SHIFT_SDC):SS $(SHIFT_SDC):FF
$(REPORT_DIR)/6_final_func_SS.rpt: $(FINAL).odb $(FLOW_DIR)/scripts/report_final.tcl $(wildcard $(LEVEL_DIR)/report_final.tcl) \
    $(FLOW_DIR)/scripts/clock_insertion.tcl
	for report in $(FINAL_REPORTS); do \
	    IFS=: read sdc corner <<< "$$report"; \
	    echo "flow: routed timing of $(TOP) at $$corner with $$sdc"; \
	    SDC_FILE=$$sdc REPORT_CORNER=$$corner $(PNR_RUN) $(FLOW_DIR)/scripts/report_final.tcl 2>&1 \
	        | tee $(LOG_DIR)/6_final_report_$$(basename $$sdc .sdc)_$$corner.log; \
	done

# Picture of the routed layout
$(REPORT_DIR)/6_final.png: $(FINAL).odb $(FLOW_DIR)/scripts/picture.tcl
	QT_QPA_PLATFORM=offscreen DEF_FILE=$(FINAL).def PNG_FILE=$@ \
	    openroad -no_init -no_splash -exit $(FLOW_DIR)/scripts/picture.tcl 2>&1 | tee $(LOG_DIR)/6_final_picture.log

# Clock report of a checkpoint in each mode and corner, one session each
# $(1) is the checkpoint and $(2) the prefix of the reports.
define clock_report
	for sdc in $(SDC_FILE) $(SHIFT_SDC); do \
	    for corner in SS FF; do \
	        CLOCK_REPORT_CORNER=$$corner CLOCK_REPORT_PREFIX=$(2) SDC_FILE=$$sdc INPUT_DB=$(1) \
	            $(PNR_RUN) $(FLOW_DIR)/scripts/clock_report.tcl > $(LOG_DIR)/5_1_cts_clocks.log 2>&1 \
	            || { tail -5 $(LOG_DIR)/5_1_cts_clocks.log; exit 1; }; \
	        grep "^clocks:" $(LOG_DIR)/5_1_cts_clocks.log; \
	    done; \
	done
endef

# Layout stage recipe
# $(1) is the script in flow/scripts, $(2) the checkpoint name, $(3) the previous checkpoint.
define pnr_stage
	@echo "flow: $(1) of $(TOP)"
	@date +%s > $(LOG_DIR)/$(2).start
	INPUT_DB=$(3) OUTPUT=$(BUILD_DIR)/$(2) \
	    $(PNR_RUN) $(FLOW_DIR)/scripts/$(1).tcl 2>&1 | tee $(LOG_DIR)/$(2).log
	@echo "flow: $(1) took $$(( $$(date +%s) - $$(cat $(LOG_DIR)/$(2).start) )) s"
endef

# Floorplan, scan and chain targets on the stitched layout
check-floorplan: $(SCAN).odb
	CHECK_DEF=$(SCAN).def $(PNR_RUN) $(FLOW_DIR)/checks/floorplan_check.tcl 2>&1 | tee $(LOG_DIR)/check_floorplan.log

# Show the check failing on doctored copies of the stitched layout
# The first copy breaks every rule but the chain count, and the second cuts a chain off its scan output.
FLOORPLAN_BAD := 'utilization +FAIL' 'pin-sides +FAIL' 'keep-outs +FAIL' 'chain-crossings +FAIL' \
                 'chain-lockups +FAIL' 'chain-ends +FAIL' 'chain-order +FAIL' 'chain-balance +FAIL' 'chain-cover +FAIL'
FLOORPLAN_CUT := chain-count +FAIL .* stops at
check-floorplan-bad: $(SCAN).odb
	@mkdir -p $(BUILD_DIR)/doctored
	python3 $(FLOW_DIR)/checks/doctor_def.py $(SCAN).def $(BUILD_DIR)/doctored/scan.def
	python3 $(FLOW_DIR)/checks/doctor_def.py --crowd $(FLOORPLAN).def $(BUILD_DIR)/doctored/2_floorplan.def
	python3 $(FLOW_DIR)/checks/doctor_def.py --cut $(SCAN).def $(BUILD_DIR)/doctored/scan_cut.def
	status=0; CHECK_DEF=$(BUILD_DIR)/doctored/scan.def START_DEF=$(BUILD_DIR)/doctored/2_floorplan.def \
	    $(PNR_RUN) $(FLOW_DIR)/checks/floorplan_check.tcl > $(LOG_DIR)/check_floorplan_bad.log 2>&1 || status=$$?; \
	    grep '^check:' $(LOG_DIR)/check_floorplan_bad.log; \
	    if [ $$status -eq 0 ]; then echo "check-floorplan-bad: the check passed a doctored layout"; exit 1; fi
	for verdict in $(FLOORPLAN_BAD); do \
	    grep -Eq "check: $$verdict" $(LOG_DIR)/check_floorplan_bad.log || \
	        { echo "check-floorplan-bad: no '$$verdict' on the doctored layout"; exit 1; }; \
	done
	status=0; CHECK_DEF=$(BUILD_DIR)/doctored/scan_cut.def \
	    $(PNR_RUN) $(FLOW_DIR)/checks/floorplan_check.tcl > $(LOG_DIR)/check_floorplan_cut.log 2>&1 || status=$$?; \
	    grep '^check:.*chain' $(LOG_DIR)/check_floorplan_cut.log; \
	    if [ $$status -eq 0 ]; then echo "check-floorplan-bad: the check passed a cut chain"; exit 1; fi
	grep -Eq "check: $(FLOORPLAN_CUT)" $(LOG_DIR)/check_floorplan_cut.log || \
	    { echo "check-floorplan-bad: no '$(FLOORPLAN_CUT)' on the cut chain"; exit 1; }
	@echo "check-floorplan-bad: the check failed on both doctored layouts, as it must"

# Planned hops of the top on the placed layout
check-hops: $(PLACE).odb
	$(PNR_RUN) $(FLOW_DIR)/checks/hop_check.tcl 2>&1 | tee $(LOG_DIR)/check_hops.log

# Show the hop check failing on a doctored copy of the placed top
HOPS_BAD := hop-buffers pulse-registers neighbor-hops hop-layers
check-hops-bad: $(PLACE).odb
	@mkdir -p $(BUILD_DIR)/doctored
	DOCTORED_DB=$(BUILD_DIR)/doctored/4_place.odb $(PNR_RUN) $(FLOW_DIR)/checks/doctor_hops.tcl 2>&1 \
	    | tee $(LOG_DIR)/doctor_hops.log
	status=0; CHECK_DB=$(BUILD_DIR)/doctored/4_place.odb $(PNR_RUN) $(FLOW_DIR)/checks/hop_check.tcl \
	    > $(LOG_DIR)/check_hops_bad.log 2>&1 || status=$$?; \
	    grep '^check:' $(LOG_DIR)/check_hops_bad.log; \
	    if [ $$status -eq 0 ]; then echo "check-hops-bad: the check passed a doctored layout"; exit 1; fi
	for name in $(HOPS_BAD); do \
	    grep -Eq "check: $$name +FAIL" $(LOG_DIR)/check_hops_bad.log || \
	        { echo "check-hops-bad: no '$$name FAIL' on the doctored layout"; exit 1; }; \
	done
	@echo "check-hops-bad: the check failed on the doctored layout, as it must"

# Small layout pictures for the documents, at 0.2 um a pixel unless DOC_RESOLUTION says
DOC_RESOLUTION ?= 0.2
doc-picture: doc/images/$(TOP)_layout.png

doc/images/$(TOP)_layout.png: FORCE
	@test -f $(LAYOUT_DEF) || { echo "doc-picture: $(LAYOUT_DEF) is not built"; exit 1; }
	QT_QPA_PLATFORM=offscreen DEF_FILE=$(LAYOUT_DEF) PNG_FILE=$@ RESOLUTION=$(DOC_RESOLUTION) \
	    openroad -no_init -no_splash -exit $(FLOW_DIR)/scripts/picture.tcl > $(LOG_DIR)/doc_picture.log 2>&1

# Own checks and netlist simulations
include flow/checks/checks.mk
include tests/tests.mk

# Hand-off views of both levels and their checks
include flow/handoff.mk

# Whole sign-off
# Both levels are rebuilt to GDS at the thread count of the run records, so that a run repeats
# them exactly. The sign-off command judges each level at both grades, the partition first,
# then come the project's own simulations, its flat timing, target checks and crossing
# report at each grade, and the top's hop check, long hop count and hop estimate. Every step runs even when an earlier one fails, and the target fails
# if any did. SIGNOFF_FLAGS=--record renews runs/signoff.csv with the run's figures.
SIGNOFF_FLAGS   ?=
SIGNOFF_THREADS := 8
SIGNOFF_CONFIGS := ndc_band ndc_band_1250 ndc_top ndc_top_1250
GRADES          := 1125 1250
signoff:
	$(LEVEL_MAKE) LEVEL=ndc_band THREADS=$(SIGNOFF_THREADS) gds views final-report
	$(LEVEL_MAKE) LEVEL=ndc_top THREADS=$(SIGNOFF_THREADS) gds final-report
	status=0; \
	for config in $(SIGNOFF_CONFIGS); do \
	    signoff run signoff/$$config.toml $(SIGNOFF_FLAGS) || status=1; \
	done; \
	$(LEVEL_MAKE) LEVEL=ndc_band THREADS=$(SIGNOFF_THREADS) scan-shift scan-capture reset-xcheck || status=1; \
	$(LEVEL_MAKE) LEVEL=ndc_top THREADS=$(SIGNOFF_THREADS) scan-shift scan-capture reset-xcheck || status=1; \
	for grade in $(GRADES); do \
	    for check in flat-timing check-targets crossing-report; do \
	        $(MAKE) THREADS=$(SIGNOFF_THREADS) NDC_GRADE=$$grade $$check || status=1; \
	    done; \
	done; \
	$(LEVEL_MAKE) LEVEL=ndc_top THREADS=$(SIGNOFF_THREADS) check-hops long-hops hop-estimate || status=1; \
	exit $$status

# Continuous integration
# Sign-off's function checks and coverage run at both levels, the models and unit benches
# run, the band is placed, its clock tree built and its chains stitched, its globally placed
# netlist is proved against the RTL, and an early sign-off run holds each level's constraints
# to its limits. The top is placed on the band's views, and its planned hops are checked. The configurations of the 1,250 MHz grade take the lock, design and early
# checks, since their RTL, bench and netlists are those of the 1,125 MHz grade. The parts run side by side, each at a pinned job or thread count, and only
# the band's layout is shared.
CI_DIR := build/ci
CI_JOBS ?= 4
CI_PARTS := ci-model ci-crossing ci-probes ci-function-band ci-function-top ci-equivalence ci-early-band ci-early-top ci-floorplan \
            ci-floorplan-top

ci-model: trainer-model trainer-model-bad
	$(MAKE) UNIT_DIR=$(CI_DIR) band-unit band-unit-bad trainer-unit trainer-unit-bad

# Trainer precision and cancellation on the model
trainer-model:
	python3 model/check_trainer_precision.py
	python3 model/check_trainer_cancellation.py

# Show both trainer checks failing on coefficients scaled off the fit
trainer-model-bad:
	@if python3 model/check_trainer_precision.py --captures 1 --scale 1.1; then \
	    echo "trainer model: the precision check passed coefficients scaled by 1.1"; exit 1; fi
	@if python3 model/check_trainer_cancellation.py --captures 1 --scale -1; then \
	    echo "trainer model: the cancellation check passed a kernel of the wrong sign"; exit 1; fi
	@echo "trainer model: both checks failed the scaled coefficients, as they must"

ci-crossing:
	$(MAKE) THREADS=4 lockstep lockstep-bad
	$(MAKE) mode-change-checks
	$(MAKE) -C tests/unit/crossing OUT=$(abspath $(CI_DIR))/crossing all bench-bad

ci-probes:
	$(MAKE) bench-probes bench-probes-bad bench-probes-neighbor-bad

ci-function-band:
	signoff run signoff/ndc_band.toml -j $(CI_JOBS) --only lock,design,bench,coverage,mutants --out $(CI_DIR)/ndc_band.function
	signoff run signoff/ndc_band_1250.toml -j $(CI_JOBS) --only lock,design --out $(CI_DIR)/ndc_band_1250.function

ci-function-top:
	signoff run signoff/ndc_top.toml -j $(CI_JOBS) --only lock,design,bench,coverage,mutants --out $(CI_DIR)/ndc_top.function
	signoff run signoff/ndc_top_1250.toml -j $(CI_JOBS) --only lock,design --out $(CI_DIR)/ndc_top_1250.function

ci-function: ci-function-band ci-function-top

ci-flow:
	$(LEVEL_MAKE) LEVEL=ndc_band THREADS=4 place scan

ci-equivalence: ci-flow
	$(LEVEL_MAKE) LEVEL=ndc_band THREADS=2 equivalence

ci-early-band: ci-flow
	signoff run signoff/ndc_band.toml -j 2 --early build/ndc_band/4_1_gplace.def --out $(CI_DIR)/ndc_band.early
	signoff run signoff/ndc_band_1250.toml -j 2 --early build/ndc_band/4_1_gplace.def --out $(CI_DIR)/ndc_band_1250.early

ci-top-flow: ci-flow
	$(LEVEL_MAKE) LEVEL=ndc_top THREADS=4 place

ci-early-top: ci-top-flow
	signoff run signoff/ndc_top.toml -j 2 --early build/ndc_top/1_synth.v --out $(CI_DIR)/ndc_top.early
	signoff run signoff/ndc_top_1250.toml -j 2 --early build/ndc_top/1_synth.v --out $(CI_DIR)/ndc_top_1250.early

ci-early: ci-early-band ci-early-top

ci-floorplan: ci-flow
	$(LEVEL_MAKE) LEVEL=ndc_band check-floorplan check-floorplan-bad

ci-floorplan-top: ci-top-flow
	$(LEVEL_MAKE) LEVEL=ndc_top THREADS=2 check-hops check-hops-bad

ci:
	$(MAKE) -j $(words $(CI_PARTS)) --output-sync=line $(CI_PARTS)
	@echo "ci: every part passed"

clean-level:
	rm -rf $(BUILD_DIR)

FORCE:

# Hand-off views

HANDOFF_DIR       := build/handoff
HANDOFF_LEVEL_DIR := $(HANDOFF_DIR)/$(LEVEL)
HANDOFF_LOG_DIR   := $(HANDOFF_DIR)/logs/$(LEVEL)
HANDOFF_CORNERS   := SS TT FF
HANDOFF_MODES     := func shift
HANDOFF_GRADES    := 1125 1250
HANDOFF_SDCS       = $(foreach grade,$(HANDOFF_GRADES),$(foreach mode,$(HANDOFF_MODES),$(HANDOFF_BASE)_$(grade).$(mode).sdc))
HANDOFF_SCRIPTS   := $(FLOW_DIR)/scripts/handoff_common.tcl
HANDOFF_BASE      := $(HANDOFF_LEVEL_DIR)/$(TOP)
HANDOFF_LIBS      := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_BASE)_$(corner).lib)
HANDOFF_FILES     := $(HANDOFF_BASE).gds $(HANDOFF_BASE).lef $(HANDOFF_BASE).v $(HANDOFF_LIBS) \
                     $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_BASE)_$(corner).spef) \
                     $(HANDOFF_SDCS) \
                     $(HANDOFF_BASE).pins.rpt $(HANDOFF_BASE).scan_chains.rpt

# Views of the partitions in the hand-off, for the check of the top's plain constraints
HANDOFF_MACRO = $(foreach file,$(1),$(if $(filter build/%/views/$(notdir $(file)),$(file)),$(HANDOFF_DIR)/$(word 2,$(subst /, ,$(file)))/$(notdir $(file)),$(file)))

.PHONY: handoff handoff-level check-views check-views-level check-views-bad check-views-bad-level

# Every level in build order, then the check of the partition's models
# Defaults exported by this level are dropped, so each level takes its own constraints.
handoff:
	for level in $(LEVELS); do \
	    env -u SDC_FILE -u VIEWS_SDC -u SHIFT_SDC -u SYNTH_VTS -u PORT_LOADS -u OUTLINE_CELL_AREA -u SLVT_CAP $(MAKE) LEVEL=$$level handoff-level; \
	done
	$(MAKE) check-views
	@echo "handoff: $(LEVELS) in $(HANDOFF_DIR)"

# Check the plain constraints on the hand-off files alone, then list every file with its sum
handoff-level: $(HANDOFF_FILES)
	@mkdir -p $(HANDOFF_LOG_DIR)
	for grade in $(HANDOFF_GRADES); do \
	    for mode in $(HANDOFF_MODES); do \
	        echo "handoff: check of $(TOP)_$$grade.$$mode.sdc"; \
	        HANDOFF_LEVEL_DIR=$(HANDOFF_LEVEL_DIR) HANDOFF_SDC=$(HANDOFF_BASE)_$$grade.$$mode.sdc \
	        HANDOFF_TIMING=$(HANDOFF_LOG_DIR)/$${grade}_$$mode.timing \
	        HANDOFF_MACRO_LEFS="$(call HANDOFF_MACRO,$(MACRO_LEFS))" HANDOFF_MACRO_LIBS="$(call HANDOFF_MACRO,$(MACRO_LIBS))" \
	            $(PNR_RUN) $(FLOW_DIR)/scripts/handoff_verify.tcl 2>&1 | tee $(HANDOFF_LOG_DIR)/verify_$${grade}_$$mode.log; \
	    done; \
	done
	{ echo "# $(TOP) hand-off from commit $$(git rev-parse --short HEAD)$$(git diff --quiet HEAD -- . ':!build' || echo ', with uncommitted changes')"; \
	  cd $(HANDOFF_LEVEL_DIR) && sha256sum $(notdir $(HANDOFF_FILES)); } > $(HANDOFF_LEVEL_DIR)/MANIFEST
	@echo "handoff: $(TOP) in $(HANDOFF_LEVEL_DIR)"

# Layout, netlist and parasitics of the routed level
# ASAP7 has one set of extraction rules, so every corner gets the same parasitics.
$(HANDOFF_BASE).gds: $(FINAL).gds
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_BASE).v $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_BASE)_$(corner).spef) &: $(FINAL).odb
	@mkdir -p $(@D)
	cp $(FINAL).v $(HANDOFF_BASE).v
	for corner in $(HANDOFF_CORNERS); do cp $(FINAL).spef $(HANDOFF_BASE)_$$corner.spef; done

# Abstract and timing models
# A level whose views already come from its routed layout hands off the very files that the
# next level reads. Any other level writes them from its routed layout here.
ifeq ($(VIEW_SOURCE),$(FINAL))
$(HANDOFF_BASE).lef: $(VIEW_DIR)/$(TOP).lef
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_BASE)_%.lib: $(VIEW_DIR)/$(TOP)_%.lib
	@mkdir -p $(@D)
	cp $< $@
else
$(HANDOFF_BASE).lef $(HANDOFF_LIBS) &: $(FINAL).odb $(MACRO_LIBS) $(VIEWS_SDC) $(FLOW_DIR)/scripts/write_views.tcl $(HANDOFF_SCRIPTS)
	@mkdir -p $(@D) $(HANDOFF_LOG_DIR)
	for corner in SS $(filter-out SS,$(HANDOFF_CORNERS)); do \
	    echo "handoff: views of $(TOP) at $$corner"; \
	    VIEW_DIR=$(HANDOFF_LEVEL_DIR) VIEW_CORNER=$$corner VIEW_DB=$(FINAL).odb VIEW_SPEF=$(FINAL).spef \
	        $(PNR_RUN) $(FLOW_DIR)/scripts/write_views.tcl 2>&1 | tee $(HANDOFF_LOG_DIR)/views_$$corner.log; \
	done
endif

# Plain constraints of each grade and mode, written from the routed level at SS
# The stem is the grade and the mode, as in 1250.func.
$(HANDOFF_BASE)_%.sdc: $(FINAL).odb $(MACRO_LIBS) $(SDC_FILE) $(SHIFT_SDC) $(FLOW_DIR)/scripts/handoff_sdc.tcl $(HANDOFF_SCRIPTS)
	@mkdir -p $(@D) $(HANDOFF_LOG_DIR)
	NDC_GRADE=$(word 1,$(subst ., ,$*)) \
	HANDOFF_SOURCE_SDC=$(if $(filter func,$(word 2,$(subst ., ,$*))),$(SDC_FILE),$(SHIFT_SDC)) HANDOFF_SDC=$@ \
	HANDOFF_TIMING=$(HANDOFF_LOG_DIR)/$(subst .,_,$*).timing \
	    $(PNR_RUN) $(FLOW_DIR)/scripts/handoff_sdc.tcl 2>&1 | tee $(HANDOFF_LOG_DIR)/sdc_$(subst .,_,$*).log

# Scan chain order and polarity, which pattern generation reads
$(HANDOFF_BASE).scan_chains.rpt: $(SCAN).odb
	@mkdir -p $(@D)
	cp $(REPORT_DIR)/5_2_scan_chains.rpt $@

# Pin map by edge
$(HANDOFF_BASE).pins.rpt: $(FINAL).odb $(FLOW_DIR)/scripts/handoff_pins.tcl
	@mkdir -p $(@D)
	HANDOFF_PINS=$@ $(PNR_RUN) $(FLOW_DIR)/scripts/handoff_pins.tcl 2>&1 | tail -1

# Timing models against the routed partition
# The check reads what is built and makes nothing, so a missing file fails it. Each corner
# compares every pin at two conditions, slew in ps and load in fF: the model as written and
# a clock and data slew nearer the top's.
CHECK_VIEWS_LEVEL      := ndc_band
CHECK_VIEWS_DIR        ?= build/$(CHECK_VIEWS_LEVEL)/views
CHECK_VIEWS_OUT        := $(HANDOFF_DIR)/check_views
CHECK_VIEWS_CONDITIONS := 0:5 40:10
CHECK_VIEWS_TOLERANCE  := 3
CHECK_VIEWS_CLOCK      := clk_s
CHECK_VIEWS_PERIOD     := 888.888

# Time one side of the check at one corner
# $(1) is the side, $(2) the corner, $(3) the model, $(4) the table.
define view_timing
	( CHECK_SIDE=$(1) CHECK_CORNER=$(2) CHECK_LIB=$(3) CHECK_LEF=$(CHECK_VIEWS_DIR)/$(TOP).lef \
	  CHECK_DB=$(FINAL).odb CHECK_SPEF=$(FINAL).spef CHECK_SDC=$(VIEWS_SDC) CHECK_OUT=$(4) \
	  CHECK_CLOCK=$(CHECK_VIEWS_CLOCK) CHECK_PERIOD=$(CHECK_VIEWS_PERIOD) CHECK_CONDITIONS="$(CHECK_VIEWS_CONDITIONS)" \
	      $(PNR_RUN) $(FLOW_DIR)/scripts/handoff_view_timing.tcl > $(4:.txt=.log) 2>&1 \
	  && tail -1 $(4:.txt=.log) || { tail -3 $(4:.txt=.log); false; } )
endef

check-views:
	env -u SDC_FILE -u VIEWS_SDC -u SHIFT_SDC -u SYNTH_VTS -u PORT_LOADS -u OUTLINE_CELL_AREA -u SLVT_CAP $(MAKE) LEVEL=$(CHECK_VIEWS_LEVEL) check-views-level

check-views-level:
	@mkdir -p $(CHECK_VIEWS_OUT)
	@status=0; \
	for corner in $(HANDOFF_CORNERS); do \
	    echo "check-views: $(TOP) at $$corner"; \
	    { $(call view_timing,layout,$$corner,,$(CHECK_VIEWS_OUT)/layout_$$corner.txt) \
	      && $(call view_timing,model,$$corner,$(CHECK_VIEWS_DIR)/$(TOP)_$$corner.lib,$(CHECK_VIEWS_OUT)/model_$$corner.txt) \
	      && python3 $(FLOW_DIR)/scripts/handoff_check_views.py --label "$(TOP) at $$corner" \
	          --layout $(CHECK_VIEWS_OUT)/layout_$$corner.txt --model $(CHECK_VIEWS_OUT)/model_$$corner.txt \
	          --tolerance $(CHECK_VIEWS_TOLERANCE); \
	    } 2>&1 | tee $(CHECK_VIEWS_OUT)/check_$$corner.log || status=1; \
	done; \
	if [ $$status -ne 0 ]; then echo "check-views: FAIL"; exit 1; fi; \
	echo "check-views: PASS, every model of $(TOP) within $(CHECK_VIEWS_TOLERANCE) ps of its routed layout"

# Show the check failing on a doctored model and on a missing one
# The doctored SS model gives dout[0] 20 ps more clock-to-output delay than the layout has.
CHECK_VIEWS_BAD := $(CHECK_VIEWS_OUT)/doctored

check-views-bad:
	env -u SDC_FILE -u VIEWS_SDC -u SHIFT_SDC -u SYNTH_VTS -u PORT_LOADS -u OUTLINE_CELL_AREA -u SLVT_CAP $(MAKE) LEVEL=$(CHECK_VIEWS_LEVEL) check-views-bad-level

check-views-bad-level:
	@mkdir -p $(CHECK_VIEWS_BAD)
	$(call view_timing,layout,SS,,$(CHECK_VIEWS_BAD)/layout_SS.txt)
	python3 $(FLOW_DIR)/scripts/handoff_doctor_lib.py $(CHECK_VIEWS_DIR)/$(TOP)_SS.lib $(CHECK_VIEWS_BAD)/$(TOP)_SS.lib 'dout[0]' 20
	$(call view_timing,model,SS,$(CHECK_VIEWS_BAD)/$(TOP)_SS.lib,$(CHECK_VIEWS_BAD)/model_SS.txt)
	@if python3 $(FLOW_DIR)/scripts/handoff_check_views.py --label "doctored $(TOP) at SS" \
	        --layout $(CHECK_VIEWS_BAD)/layout_SS.txt --model $(CHECK_VIEWS_BAD)/model_SS.txt \
	        --tolerance $(CHECK_VIEWS_TOLERANCE) > $(CHECK_VIEWS_BAD)/check_SS.log; then \
	    cat $(CHECK_VIEWS_BAD)/check_SS.log; echo "$@: the check passed a doctored model"; exit 1; \
	fi
	@grep -E 'FAIL .*dout\[0\] max_rise' $(CHECK_VIEWS_BAD)/check_SS.log \
	    || { echo "$@: no failure at dout[0] in $(CHECK_VIEWS_BAD)/check_SS.log"; exit 1; }
	@tail -1 $(CHECK_VIEWS_BAD)/check_SS.log
	@if $(call view_timing,model,SS,$(CHECK_VIEWS_BAD)/missing_SS.lib,$(CHECK_VIEWS_BAD)/missing_SS.txt); then \
	    echo "$@: the model session passed without its model"; exit 1; \
	fi
	@if python3 $(FLOW_DIR)/scripts/handoff_check_views.py --label "missing model" \
	        --layout $(CHECK_VIEWS_BAD)/layout_SS.txt --model $(CHECK_VIEWS_BAD)/missing_SS.txt \
	        --tolerance $(CHECK_VIEWS_TOLERANCE); then \
	    echo "$@: the comparison passed without a model table"; exit 1; \
	fi
	@echo "$@: the check failed on the doctored model and on the missing one, as it must"

# Show the check of the plain constraints failing
# One copy of the partition's functional file reads the sign-off command's procedures again,
# and another asks 100 ps more of every din input, which its WNS must show.
HANDOFF_BAD := $(HANDOFF_DIR)/doctored

.PHONY: handoff-bad handoff-bad-level

handoff-bad:
	env -u SDC_FILE -u VIEWS_SDC -u SHIFT_SDC -u SYNTH_VTS -u PORT_LOADS -u OUTLINE_CELL_AREA -u SLVT_CAP $(MAKE) LEVEL=ndc_band handoff-bad-level

# Run the check of the plain constraints on one doctored file, which it must fail
# $(1) is the case and $(2) the message that the failure must print.
define expect_handoff_failure
	@echo "$@: $(1)"
	@if HANDOFF_LEVEL_DIR=$(HANDOFF_LEVEL_DIR) HANDOFF_SDC=$(HANDOFF_BAD)/$(1).sdc HANDOFF_TIMING=$(HANDOFF_LOG_DIR)/1125_func.timing \
	        HANDOFF_MACRO_LEFS="$(call HANDOFF_MACRO,$(MACRO_LEFS))" HANDOFF_MACRO_LIBS="$(call HANDOFF_MACRO,$(MACRO_LIBS))" \
	        $(PNR_RUN) $(FLOW_DIR)/scripts/handoff_verify.tcl > $(HANDOFF_BAD)/$(1).log 2>&1; then \
	    echo "$@: the check passed $(HANDOFF_BAD)/$(1).sdc"; exit 1; \
	fi
	@grep -E '$(2)' $(HANDOFF_BAD)/$(1).log || { echo "$@: no '$(2)' in $(HANDOFF_BAD)/$(1).log"; exit 1; }
endef

handoff-bad-level: $(HANDOFF_BASE)_1125.func.sdc
	@mkdir -p $(HANDOFF_BAD)
	{ echo "source /opt/signoff/sdc.tcl"; cat $<; } > $(HANDOFF_BAD)/sourcing.sdc
	sed -E '/get_ports \{din\[/ s/^(set_input_delay) 672\.0+ (.* -max )/\1 772.000000 \2/' $< > $(HANDOFF_BAD)/din_late.sdc
	@! cmp -s $< $(HANDOFF_BAD)/din_late.sdc || { echo "$@: no din input delay was changed"; exit 1; }
	$(call expect_handoff_failure,sourcing,still reads other files)
	$(call expect_handoff_failure,din_late,FAIL clk_s +setup)
	@echo "$@: the check failed on both doctored files, as it must"

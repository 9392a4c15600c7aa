# Netlist simulations

SIM_DIR := build/sims

# Simulator command for netlists
SIM_NETLIST ?= $(SIM_RUN)
export SIM_NETLIST

# Cell models of every threshold voltage
# The kit models only the RVT cells. The LVT and SLVT cells behave the same, so their models
# are copies with the suffix changed, and one copy of the common primitives is kept.
ASAP7_CELLS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
CELL_MODELS := $(SIM_DIR)/cells/primitives.v $(SIM_DIR)/cells/cells_R.v $(SIM_DIR)/cells/cells_L.v \
               $(SIM_DIR)/cells/cells_SL.v

$(SIM_DIR)/cells/primitives.v: $(wildcard $(ASAP7_CELLS)/*.v)
	@mkdir -p $(@D)
	awk '/^primitive/ { keep = !($$2 in seen); seen[$$2] = 1 } keep { print } /^endprimitive/ { keep = 0 }' \
	    $(ASAP7_CELLS)/asap7sc7p5t_*.v > $@

$(SIM_DIR)/cells/cells_%.v: $(wildcard $(ASAP7_CELLS)/*.v)
	@mkdir -p $(@D)
	awk '/^primitive/ { skip = 1 } skip { if (/^endprimitive/) skip = 0; next } { gsub(/_ASAP7_75t_R/, "_ASAP7_75t_$*"); print }' \
	    $(ASAP7_CELLS)/asap7sc7p5t_*.v $(ASAP7_CELLS)/empty.v > $@

.PHONY: scan-shift scan-shift-bad reset-xcheck reset-xcheck-bad

# Build folder and chain report of the scan simulations
# Release 1.1's layouts carry 5_1_scan_chains.rpt instead.
SCAN_BUILD ?= build
CHAIN_REPORT ?= 5_2_scan_chains.rpt
SCAN_ARGS = --cells $(CELL_MODELS) --build $(SCAN_BUILD) --chain-report $(CHAIN_REPORT)

# Scan shift through every chain of the level
scan-shift: $(CELL_MODELS)
	python3 tests/scan/scan_shift.py --level $(LEVEL) --out $(SIM_DIR)/$(LEVEL)/scan $(SCAN_ARGS)

# Show the scan shift failing on doctored partition netlists and on a doctored latch model
# Each doctored run must end with exit status 1, the judged failure, and print its expected verdicts. A lockup
# latch on the wrong clock or phase shifts right in a zero-delay simulation, so only the wiring check sees it.
SHIFT_BAD_break-chains     := 'chain +0 .* none .* FAIL' 'chain +1 .* 1279 .* FAIL'
SHIFT_BAD_break-lockups    := 'chain 0 .* connections FAIL' 'chain 1 .* connections FAIL' 'chain +0 .* none .* FAIL' \
                              'chain +1 .* none .* FAIL'
SHIFT_BAD_bypass-lockups   := 'chain 0 .* connections FAIL' 'chain 1 .* connections FAIL' 'scan_lockup_[0-9_]+ is not in the netlist'
SHIFT_BAD_misclock-lockups := 'chain 0 .* connections FAIL' 'chain 1 .* connections FAIL' 'not on .* ahead of it' \
                              'not a latch transparent while its clock is low'
SHIFT_BAD_latch-model      := 'latch model: DLLx1_ASAP7_75t_R .* FAIL' 'lockup latch model FAIL'

# Cell models whose lockup latch opens while its clock is high
BAD_CELL_MODELS := $(subst /cells/,/cells_bad/,$(CELL_MODELS))
$(SIM_DIR)/cells_bad/%.v: $(SIM_DIR)/cells/%.v
	@mkdir -p $(@D)
	sed '/^module DLLx1_/,/^endmodule/ s/not (int_fwire_clk, delayed_CLK)/buf (int_fwire_clk, delayed_CLK)/' $< > $@

scan-shift-bad: $(CELL_MODELS) $(BAD_CELL_MODELS)
	@mkdir -p $(SIM_DIR)/$(LEVEL)/scan_bad
	@for doctor in break-chains break-lockups bypass-lockups misclock-lockups latch-model; do \
	    log=$(SIM_DIR)/$(LEVEL)/scan_bad/$$doctor.log; \
	    echo "scan-shift-bad: $$doctor, log $$log"; \
	    case $$doctor in \
	        break-chains) options="$(SCAN_ARGS) --break-chains"; patterns=($(SHIFT_BAD_break-chains));; \
	        break-lockups) options="$(SCAN_ARGS) --break-lockups"; patterns=($(SHIFT_BAD_break-lockups));; \
	        bypass-lockups) options="$(SCAN_ARGS) --bypass-lockups"; patterns=($(SHIFT_BAD_bypass-lockups));; \
	        misclock-lockups) options="$(SCAN_ARGS) --misclock-lockups"; patterns=($(SHIFT_BAD_misclock-lockups));; \
	        latch-model) options="$(subst --cells $(CELL_MODELS),--cells $(BAD_CELL_MODELS),$(SCAN_ARGS))"; \
	            patterns=($(SHIFT_BAD_latch-model));; \
	    esac; \
	    status=0; python3 tests/scan/scan_shift.py --level $(LEVEL) --out $(SIM_DIR)/$(LEVEL)/scan_bad/$$doctor \
	        $$options > $$log 2>&1 || status=$$?; \
	    grep -v ' shifts$$' $$log | tail -12; \
	    if [ $$status -ne 1 ]; then \
	        echo "scan-shift-bad: $$doctor ended with status $$status, not the judged failure"; exit 1; \
	    fi; \
	    for pattern in "$${patterns[@]}"; do \
	        grep -Eq "$$pattern" $$log || { echo "scan-shift-bad: no '$$pattern' in $$log"; exit 1; }; \
	    done; \
	done
	@echo "scan-shift-bad: the scan shift failed on every doctored netlist and model, as it must"

# Reset from an unknown state, then traffic, with every control output known
# RST_S_LAG moves the fall of the partition's rst_s relative to div_rst.
RST_S_LAG ?= 10
reset-xcheck: $(CELL_MODELS)
	python3 tests/reset/reset_xcheck.py --level $(LEVEL) --out $(SIM_DIR)/$(LEVEL)/reset --cells $(CELL_MODELS) \
	    --rst-s-lag $(RST_S_LAG)

# Show the reset check failing when one control register loses its reset
# Each entry names the register, the register that holds its reset, and that register's value in reset.
RESET_BAD_ndc_band := u_capture.busy u_divider.rst_h 1
RESET_BAD_ndc_top  := 'u_apb.quiet_count[0]' u_clock_reset.u_preset_sync.q 0
reset-xcheck-bad: $(CELL_MODELS)
	if python3 tests/reset/reset_xcheck.py --level $(LEVEL) --out $(SIM_DIR)/$(LEVEL)/reset_bad --cells $(CELL_MODELS) \
	        --drop-reset $(RESET_BAD_$(LEVEL)); then \
	    echo "reset-xcheck-bad: the simulation passed a doctored netlist"; exit 1; \
	else \
	    echo "reset-xcheck-bad: the simulation failed on the doctored netlist, as it must"; \
	fi

.PHONY: scan-capture scan-capture-bad

# Capture through every clock gate of the level
scan-capture: $(CELL_MODELS)
	python3 tests/scan/scan_capture.py --level $(LEVEL) --out $(SIM_DIR)/capture/$(LEVEL) $(SCAN_ARGS)

# Show the capture failing when every gate of the level has its enable tied low
# Exit status 1 is the judged failure, and anything else means the run itself broke.
scan-capture-bad: $(CELL_MODELS)
	status=0; \
	python3 tests/scan/scan_capture.py --level $(LEVEL) --out $(SIM_DIR)/capture/$(LEVEL)/doctored $(SCAN_ARGS) \
	    --tie-enable || status=$$?; \
	if [ $$status -eq 0 ]; then \
	    echo "scan-capture-bad: the capture passed a doctored netlist"; exit 1; \
	elif [ $$status -ne 1 ]; then \
	    echo "scan-capture-bad: the doctored run could not be judged"; exit 1; \
	else \
	    echo "scan-capture-bad: the capture failed on the doctored netlist, as it must"; \
	fi

# Simulator command for the RTL
export SIM_RUN SIM_RANDOM_START

.PHONY: band-unit band-unit-bad trainer-unit trainer-unit-bad

# Band and trainer RTL against their models, from a random register state
UNIT_DIR ?= $(SIM_DIR)
band-unit:
	OUT=$(UNIT_DIR)/band_unit sh tests/unit/band/run.sh

trainer-unit:
	OUT=$(UNIT_DIR)/trainer_unit sh tests/unit/trainer/run.sh

# Show the band bench failing on a kernel that rounds its replica at a quarter step
band-unit-bad:
	OUT=$(UNIT_DIR)/band_unit_bad sh tests/unit/band/run.sh --doctor

# Show the trainer bench failing on a quantizer that rounds on the wrong bit
trainer-unit-bad:
	OUT=$(UNIT_DIR)/trainer_unit_bad sh tests/unit/trainer/run.sh --doctor

.PHONY: bench-probes bench-probes-bad bench-probes-neighbor-bad

# Run the testbench with probes in the RTL
bench-probes:
	python3 tests/probes/bench_probes.py --out $(SIM_DIR)/bench_probes

# Show the probes failing on a late band divider
bench-probes-bad:
	python3 tests/probes/bench_probes.py --out $(SIM_DIR)/bench_probes_bad --doctor late-divider

# Show the neighbor probe failing on a band 3 nb_in tied to a nonzero value
bench-probes-neighbor-bad:
	python3 tests/probes/bench_probes.py --out $(SIM_DIR)/bench_probes_neighbor_bad --doctor tied-neighbor

.PHONY: mode-change mode-change-bad mode-change-sweep mode-change-netlist mode-change-checks

# Test-mode entry and exit on the RTL, every clock mux quiet at each test_mode change
# MODE_WINDOW is the run of K, entry and exit alike, that the sweep must find.
MODE_WINDOW ?= 15 30
mode-change:
	SIM_RUN="$(SIM_RUN)" python3 tests/mode/run_mode.py --out $(SIM_DIR)/mode/rtl

# Show the check failing when test mode is left without the reset window
# Exit status 1 is the judged failure, and anything else means the run itself broke.
mode-change-bad:
	status=0; SIM_RUN="$(SIM_RUN)" python3 tests/mode/run_mode.py --out $(SIM_DIR)/mode/doctored --doctor || status=$$?; \
	if [ $$status -eq 0 ]; then echo "mode-change-bad: the check passed a doctored exit"; exit 1; \
	elif [ $$status -ne 1 ]; then echo "mode-change-bad: the doctored run could not be judged"; exit 1; \
	else echo "mode-change-bad: the check failed on the doctored exit, as it must"; fi

# K from 0 to 40 at entry and at exit
mode-change-sweep:
	SIM_RUN="$(SIM_RUN)" python3 tests/mode/run_mode.py --out $(SIM_DIR)/mode/sweep --sweep --window $(MODE_WINDOW)

# The same on the routed netlists of both levels
MODE_NETLISTS ?= build/ndc_top/6_final.v build/ndc_band/6_final.v
mode-change-netlist: $(CELL_MODELS)
	python3 tests/mode/run_mode.py --out $(SIM_DIR)/mode/netlist --netlist $(MODE_NETLISTS) --cells $(CELL_MODELS)

# Every RTL run, for continuous integration
mode-change-checks: mode-change mode-change-bad mode-change-sweep

.PHONY: lockstep lockstep-bad
export SIM_RTL

# Run every testbench run on the working tree and a reference release in lock step
# LOCKSTEP_REFERENCE names the reference's commit, release 1.0 unless given.
LOCKSTEP_REFERENCE ?= 3fa0ad2
lockstep:
	python3 tests/lockstep/run_lockstep.py --out $(SIM_DIR)/lockstep_$(LOCKSTEP_REFERENCE) --reference $(LOCKSTEP_REFERENCE)

# Show the lock-step run failing when the active set's clock gate loses apply_q
# Exit status 1 means mismatches were found. Any other failure means the run could not compare.
lockstep-bad:
	status=0; \
	python3 tests/lockstep/run_lockstep.py --out $(SIM_DIR)/lockstep/bad --doctor coef-apply --runs workload || status=$$?; \
	if [ $$status -eq 0 ]; then \
	    echo "lockstep-bad: the lock-step run passed a doctored design"; exit 1; \
	elif [ $$status -ne 1 ]; then \
	    echo "lockstep-bad: the doctored run could not be compared"; exit 1; \
	else \
	    echo "lockstep-bad: the lock-step run failed on the doctored design, as it must"; \
	fi

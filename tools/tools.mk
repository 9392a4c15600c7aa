# Tool command lines

# Synthesis
SYNTH_SCRIPT := tools/synth.tcl
SYNTH_RUN     = gatesyn $(SYNTH_SCRIPT)
SYNTH_WORDS   = $(TOP) $(SYNTH_VTS)

# Place and route with OpenROAD commands
PNR_RUN = laypnr -no_init -no_splash -threads $(THREADS) -exit

# Line of the router's log that counts the hold buffers of one repair call
PNR_HOLD_BUFFERS = Inserted ([0-9]+) hold buffers

# Router timer settings
# The repair passes after the scan stitch, the route stage, the ECO stage and the final report
# source TIMER_SETTINGS, so that their early delays come closer to sign-off's timer. The
# repair passes after the scan stitch source TIMER_ESTIMATES too, which has their wire
# estimates follow the extraction rules.
TIMER_SETTINGS  := tools/timer_inputs.tcl
TIMER_ESTIMATES := tools/timer_estimates.tcl
export TIMER_SETTINGS TIMER_ESTIMATES

# Router command that keeps single nets on a range of layers
NET_LAYERS := tools/net_layers.tcl
export NET_LAYERS

# Options of the router's own tree builder
# Without a bound the builder spends skew on timing, and the partition allows 20 ps.
CTS_ARGS = -max_skew 15

# Options of the router's hold repair
# Without them the repair also pads ends that meet the margin narrowly and aims past the
# margin, which put thousands of buffers on paths that met.
HOLD_REPAIR_ARGS = -hold_missed_only -hold_beyond 0

# Simulation
# The simulator takes every core for its build and its run unless told, so a run is held to
# SIM_THREADS. Tests that start several runs side by side keep the default of one.
SIM_THREADS ?= 1
SIM_RUN = poppy sim --threads $(SIM_THREADS) --build-threads $(SIM_THREADS)

# Random start of the unit under test
# A test puts its seed for {seed} and the unit's module for {unit}. Every register and memory
# below the unit then starts from a value drawn from the seed, and the testbench around it
# stays four-state. The seed also seeds the testbench's own random calls.
SIM_RANDOM_START = --seed {seed} --two-state=random:{seed} --two-state-module {unit}

# RTL simulation at a pinned thread count
SIM_RTL = poppy sim --threads $(THREADS) --build-threads $(THREADS)

# Netlist simulation without cell timing
SIM_NETLIST = poppy sim -nospecify --threads $(THREADS) --build-threads $(THREADS)

# Check that the simulator runs
.PHONY: simulator-version
simulator-version:
	@$(SIM_RUN) --version

# Equivalence of the last netlist of the flow with the RTL
# The checker refuses paths through links, so it runs in the real build folder.
EQCHECK_DIR = $(shell readlink -f build)/$(LEVEL)/eqcheck

.PHONY: equivalence
equivalence: $(GPLACE).odb
	EQCHECK_DIR=$(EQCHECK_DIR) NETLIST=$(abspath $(GPLACE).v) STAGES=$(abspath $(BUILD_DIR)/synth_stages) \
	    RTL_FILES="$(abspath $(RTL_FILES))" CLOCKS="$(EQUIV_CLOCKS)" CONSTANTS="$(EQUIV_CONSTANTS)" \
	    REMOVED_PORTS="$(EQUIV_REMOVED_PORTS)" \
	    TOP=$(TOP) THREADS=$(THREADS) tools/eqcheck/run.sh 2>&1 | tee $(LOG_DIR)/equivalence.log

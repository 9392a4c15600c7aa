# Tool command lines

# Synthesis
SYNTH_SCRIPT := tools/synth.tcl
SYNTH_RUN     = gatesyn $(SYNTH_SCRIPT)
SYNTH_WORDS   = $(TOP) $(SYNTH_VTS)

# Place and route with OpenROAD commands
PNR_RUN = laypnr -no_init -no_splash -threads $(THREADS) -exit

# Options of the router's own tree builder
# Without a bound the builder spends skew on timing, and the partition allows 20 ps.
CTS_ARGS = -max_skew 15

# Simulation
SIM_RUN = poppy sim

# Netlist simulation without cell timing
SIM_NETLIST = $(SIM_RUN) -nospecify --threads $(THREADS)

# Equivalence of the last netlist of the flow with the RTL
# The checker refuses paths through links, so it runs in the real build folder.
EQCHECK_DIR = $(shell readlink -f build)/$(LEVEL)/eqcheck

.PHONY: equivalence
equivalence: $(GPLACE).odb
	EQCHECK_DIR=$(EQCHECK_DIR) NETLIST=$(abspath $(GPLACE).v) STAGES=$(abspath $(BUILD_DIR)/synth_stages) \
	    RTL_FILES="$(abspath $(RTL_FILES))" CLOCKS="$(EQUIV_CLOCKS)" CONSTANTS="$(EQUIV_CONSTANTS)" \
	    REMOVED_PORTS="$(EQUIV_REMOVED_PORTS)" \
	    TOP=$(TOP) THREADS=$(THREADS) tools/eqcheck/run.sh 2>&1 | tee $(LOG_DIR)/equivalence.log

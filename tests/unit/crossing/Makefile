# Crossing tests

ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))../../..)
OUT  ?= $(ROOT)/build/crossing

.PHONY: all capture-reset bench bench-bad

# Every test, each run even when one fails
all:
	python3 run_crossing.py --test capture-reset bench --out $(OUT)

# Capture path with a core reset on either divider phase
capture-reset:
	python3 run_crossing.py --test capture-reset --out $(OUT)

# Every testbench run with the crossing monitor
bench:
	python3 run_crossing.py --test bench --out $(OUT)

# Show the monitor failing on a capture writer that loads cap_wdata on the clk_h edge
bench-bad:
	if python3 run_crossing.py --test bench --runs capture --doctor --out $(OUT)/doctored; then \
	    echo "bench-bad: the monitor passed a doctored capture writer"; exit 1; \
	else \
	    echo "bench-bad: the monitor failed on the doctored capture writer, as it must"; \
	fi

# Simulator command of the tool layer
include $(ROOT)/tools/tools.mk
export SIM_RUN

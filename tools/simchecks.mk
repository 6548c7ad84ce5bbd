# Simulator command line for the four-state and scan shift checks

SIMCHECK_THREADS ?= 4

# $(call SIMCHECK_SIM,option file,top,seed,plusargs)
# Cell models run without their timing, from unknown register states.
SIMCHECK_SIM = $(SIM_TOOL) sim -f $(1) --top $(2) --seed $(3) --timescale 1ns/1ps \
	--threads $(SIMCHECK_THREADS) -nospecify $(4)

# $(call BENCH_SIM,option file,seed,plusargs)
# The slice bench in four states. BENCH_SIM_RANDOM_START starts every register
# and memory of the slice from random two-state values drawn from the seed.
BENCH_SIM = $(SIM_TOOL) sim -f $(1) --top marsala_xbar_tb --seed $(2) --timescale 1ns/1ps \
	--threads $(SIMCHECK_THREADS) $(3)
BENCH_SIM_RANDOM_START = $(call BENCH_SIM,$(1),$(2),--two-state=random:$(2) --two-state-module $(TOP) $(3))

# Simulator command line for the four-state and scan shift checks

SIMCHECK_THREADS ?= 4

# $(call SIMCHECK_SIM,option file,top,seed,plusargs)
# Cell models run without their timing, from unknown register states.
SIMCHECK_SIM = $(SIM_TOOL) sim -f $(1) --top $(2) --seed $(3) --timescale 1ns/1ps \
	--threads $(SIMCHECK_THREADS) -nospecify $(4)

# Slice testbench on the RTL: `make sim` runs every bench run of design.json,
# `make sim-NAME` the one whose +test is NAME.

SIM_DIR := $(BUILD)/tb
SIM_CELL_DIR := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
SIM_CELL_SOURCE := $(SIM_CELL_DIR)/asap7sc7p5t_SEQ_RVT_TT_220101.v $(SIM_CELL_DIR)/asap7sc7p5t_AO_RVT_TT_201020.v
SIM_CELLS := $(SIM_DIR)/cells/kit_cells.v
SIM_DUT ?= $(wildcard rtl/*.sv) sim/fakeregfile_64x64.sv
SIM_BENCH := tb/marsala_xbar_spec_pkg.sv tb/xbar_reference.sv tb/marsala_xbar_tb.sv
SIM_INCLUDES := tb/marsala_xbar_tests.svh
SIM_BINARY := $(SIM_DIR)/obj/Vmarsala_xbar_tb
SIM_PERIOD := 1.0

.PHONY: sim sim-%

# The wrappers name L cells, whose models the kit ships only as R
$(SIM_CELLS): $(SIM_CELL_SOURCE)
	mkdir -p $(dir $@)
	awk '/^primitive altos_latch \(/ {keep = 1} keep {print} /^endprimitive/ {if (keep) exit}' $(word 1,$^) > $@
	sed -n '/^module ICGx2_ASAP7_75t_R /,/^endmodule/p' $(word 1,$^) | sed 's/ICGx2_ASAP7_75t_R/ICGx2_ASAP7_75t_L/' >> $@
	sed -n '/^module AO22x1_ASAP7_75t_R /,/^endmodule/p' $(word 2,$^) | sed 's/AO22x1_ASAP7_75t_R/AO22x1_ASAP7_75t_L/' >> $@

SIM_OPTIONS := --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module marsala_xbar_tb -Itb

$(STAMP_DIR)/sim.sha256: FORCE
	+@$(STAMP) $@ --files $(SIM_DUT) $(SIM_BENCH) $(SIM_INCLUDES) \
	  --setting $(call quote,options=$(SIM_OPTIONS)) --setting $(call quote,version=$(shell verilator --version))

$(SIM_BINARY): $(STAMP_DIR)/sim.sha256 $(SIM_CELLS)
	verilator $(SIM_OPTIONS) --build-jobs $(NPROC) --Mdir $(SIM_DIR)/obj -o Vmarsala_xbar_tb \
	  $(SIM_CELLS) $(SIM_DUT) $(SIM_BENCH) > $(SIM_DIR)/build.log 2>&1 || (tail -40 $(SIM_DIR)/build.log; exit 1)

# One run: its log, its time, and its last line
define SIM_RUN
name=$$(echo "$$args" | sed 's/^+//; s/ +/,/g'); \
log=$(SIM_DIR)/logs/$$(echo "$$args" | sed 's/^+test=//; s/ .*//').log; \
start=$$(date +%s.%N); \
$(SIM_BINARY) $$args +period_ns=$(SIM_PERIOD) > $$log 2>&1; \
seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
last=$$(grep -v '^- ' $$log | tail -n 1); \
if [ "$$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" $$log; then verdict=pass; else verdict=FAIL; status=1; fi; \
printf '%-70s %-5s %6.1f s  %s\n' "$$name" $$verdict $$seconds "$$(grep '^FIGURE' $$log | tr '\n' ' ')"
endef

sim: $(SIM_BINARY)
	@mkdir -p $(SIM_DIR)/logs
	@status=0; \
	python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))' > $(SIM_DIR)/runs.txt; \
	while read -r args; do $(SIM_RUN); done < $(SIM_DIR)/runs.txt; \
	exit $$status

sim-%: $(SIM_BINARY)
	@mkdir -p $(SIM_DIR)/logs
	@status=0; \
	args=$$(python3 -c 'import json, sys; print([a for a in json.load(open("design.json"))["bench"]["plusargs"] if a.split()[0] == "+test=" + sys.argv[1]][0])' $*); \
	$(SIM_RUN); \
	exit $$status

# The same runs in the team simulator: `make sim-fourstate` runs every bench run
# of design.json in four states, and `make sim-random-start` runs the reset run
# with the slice started from RANDOM_START_SEEDS random two-state states.
BENCH_DIR := $(BUILD)/bench
RANDOM_START_SEEDS ?= 1 2 3 4
RANDOM_START_BUG := tests/cases/fourstate_ready_reset.patch

.PHONY: sim-fourstate sim-random-start sim-random-start-bad

# $(call BENCH_FILES,folder,design sources)
define BENCH_FILES
mkdir -p $(1)/logs
printf '%s\n' -I$(abspath tb) $(abspath $(SIM_CELLS) $(2) $(SIM_BENCH)) > $(1)/files.f
endef

# One run with name, log and command set: its verdict, as in SIM_RUN
define BENCH_VERDICT
start=$$(date +%s.%N); \
$$command > $$log 2>&1; \
code=$$?; \
seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
last=$$(grep -v 'warning' $$log | tail -n 1); \
if [ $$code -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" $$log; then verdict=pass; else verdict=FAIL; status=1; fi; \
printf '%-70s %-5s %6.1f s  %s\n' "$$name" $$verdict $$seconds "$$(grep '^FIGURE' $$log | tr '\n' ' ')"
endef

BENCH_RESET_ARGS = python3 -c 'import json; print([a for a in json.load(open("design.json"))["bench"]["plusargs"] if a.split()[0] == "+test=reset"][0])'

sim-fourstate: $(SIM_CELLS)
	@$(call BENCH_FILES,$(BENCH_DIR)/fourstate,$(SIM_DUT))
	@status=0; \
	python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))' > $(BENCH_DIR)/fourstate/runs.txt; \
	while read -r args; do \
	  name=$$(echo "$$args" | sed 's/^+//; s/ +/,/g'); \
	  log=$(BENCH_DIR)/fourstate/logs/$$(echo "$$args" | sed 's/^+test=//; s/ .*//').log; \
	  command="$(call BENCH_SIM,$(BENCH_DIR)/fourstate/files.f,1,$$args +period_ns=$(SIM_PERIOD))"; \
	  $(BENCH_VERDICT); \
	done < $(BENCH_DIR)/fourstate/runs.txt; \
	exit $$status

sim-random-start: $(SIM_CELLS)
	@$(call BENCH_FILES,$(BENCH_DIR)/random,$(SIM_DUT))
	@status=0; \
	args=$$($(BENCH_RESET_ARGS)); \
	for seed in $(RANDOM_START_SEEDS); do \
	  name="random start $$seed, $$(echo "$$args" | sed 's/^+//; s/ +/,/g')"; \
	  log=$(BENCH_DIR)/random/logs/start$$seed.log; \
	  command="$(call BENCH_SIM_RANDOM_START,$(BENCH_DIR)/random/files.f,$$seed,$$args +period_ns=$(SIM_PERIOD))"; \
	  $(BENCH_VERDICT); \
	done; \
	exit $$status

# The ready count without its reset must fail the random-start run
sim-random-start-bad: $(SIM_CELLS)
	@rm -rf $(BENCH_DIR)/bad && mkdir -p $(BENCH_DIR)/bad/rtl
	@cp $(filter rtl/%,$(SIM_DUT)) $(BENCH_DIR)/bad/rtl/
	@patch --quiet -d $(BENCH_DIR)/bad -p1 -F1 < $(RANDOM_START_BUG)
	@$(call BENCH_FILES,$(BENCH_DIR)/bad,$(addprefix $(BENCH_DIR)/bad/rtl/,$(notdir $(filter rtl/%,$(SIM_DUT)))) $(filter-out rtl/%,$(SIM_DUT)))
	@status=0; \
	args=$$($(BENCH_RESET_ARGS)); \
	name="random start 1 on $(RANDOM_START_BUG)"; \
	log=$(BENCH_DIR)/bad/logs/start1.log; \
	command="$(call BENCH_SIM_RANDOM_START,$(BENCH_DIR)/bad/files.f,1,$$args +period_ns=$(SIM_PERIOD))"; \
	$(BENCH_VERDICT); \
	if [ $$status -eq 1 ] && grep -q '^ERROR' $$log; then \
	  echo "sim-random-start-bad: the run failed on $(RANDOM_START_BUG), as it must"; \
	else \
	  echo "sim-random-start-bad: the run missed the bug in $(RANDOM_START_BUG)"; exit 1; \
	fi

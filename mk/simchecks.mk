# Four-state simulation after reset, and scan shift through every chain

.PHONY: fourstate fourstate-rtl fourstate-netlist fourstate-bad scanshift scanshift-bad

-include tools/simchecks.mk

FLOW_HOME ?= /opt/orfs/flow
CELL_MODEL_DIR := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
SIM_MEMORY := sim/fakeregfile_64x64.sv

# $(call SIMCHECK_RUN,word,folder,option file,top,seed,plusargs)
# Sets verdict to pass only on exit 0 with the bench's own PASS line, and
# summary to that line with the exit code and run time.
define SIMCHECK_RUN
start=$$(date +%s.%N); \
$(call SIMCHECK_SIM,$(3),$(4),$(5),$(6)) > $(2)/sim.log 2>&1; \
status=$$?; \
seconds=$$(printf '%.1f' $$(echo "$$(date +%s.%N) - $$start" | bc)); \
line=$$(grep -E '^$(1) (PASS|FAIL)' $(2)/sim.log | tail -n 1); \
if [ $$status -eq 0 ] && [ "$${line#$(1) PASS}" != "$$line" ]; then verdict=pass; else verdict=fail; fi; \
if [ -z "$$line" ]; then tail -n 15 $(2)/sim.log; line="$(1) FAIL: no verdict from the bench"; fi; \
summary="$$line (exit $$status, $$seconds s, $(2)/sim.log)"
endef

# Four-state check

FOURSTATE_DIR := $(BUILD)/fourstate
FOURSTATE_SEED ?= 1
FOURSTATE_CYCLES ?= 400
FOURSTATE_RTL ?= $(sort $(wildcard rtl/*.sv))
FOURSTATE_NETLIST ?= $(BUILD)/synth/$(TOP).v
FOURSTATE_BUG := tests/cases/fourstate_ready_reset.patch

# $(call FOURSTATE_PREPARE,folder,design sources)
define FOURSTATE_PREPARE
mkdir -p $(1)
python3 tests/fourstate/cell_models.py --models $(CELL_MODEL_DIR) --output $(1)/cells.v $(2) $(SIM_MEMORY)
printf '%s\n' $(abspath $(1)/cells.v $(2) $(SIM_MEMORY) tests/fourstate/fourstate_tb.sv) > $(1)/files.f
endef

FOURSTATE_RUN = $(call SIMCHECK_RUN,FOURSTATE,$(1),$(1)/files.f,fourstate_tb,$(FOURSTATE_SEED),+cycles=$(FOURSTATE_CYCLES)); \
	grep '^UNKNOWN' $(1)/sim.log | head -n 5; \
	echo "$$summary"

fourstate: fourstate-rtl fourstate-netlist

fourstate-rtl:
	@$(call FOURSTATE_PREPARE,$(FOURSTATE_DIR)/rtl,$(FOURSTATE_RTL))
	@$(call FOURSTATE_RUN,$(FOURSTATE_DIR)/rtl); [ $$verdict = pass ]

fourstate-netlist: $(FOURSTATE_NETLIST)
	@$(call FOURSTATE_PREPARE,$(FOURSTATE_DIR)/netlist,$(FOURSTATE_NETLIST))
	@$(call FOURSTATE_RUN,$(FOURSTATE_DIR)/netlist); [ $$verdict = pass ]

# The RTL with one reset taken out must fail the check
fourstate-bad:
	@rm -rf $(FOURSTATE_DIR)/bad && mkdir -p $(FOURSTATE_DIR)/bad/rtl
	@cp $(FOURSTATE_RTL) $(FOURSTATE_DIR)/bad/rtl/
	@patch --quiet -d $(FOURSTATE_DIR)/bad -p1 -F1 < $(FOURSTATE_BUG)
	@$(call FOURSTATE_PREPARE,$(FOURSTATE_DIR)/bad,$(addprefix $(FOURSTATE_DIR)/bad/rtl/,$(notdir $(FOURSTATE_RTL))))
	@$(call FOURSTATE_RUN,$(FOURSTATE_DIR)/bad); \
	if [ $$verdict = fail ] && grep -q '^UNKNOWN' $(FOURSTATE_DIR)/bad/sim.log; then \
	  echo "fourstate-bad: the check failed on $(FOURSTATE_BUG), as it must"; \
	else \
	  echo "fourstate-bad: the check missed the bug in $(FOURSTATE_BUG)"; exit 1; \
	fi

# Scan shift check

SCAN_DIR := $(BUILD)/scan
SCAN_NETLIST ?= $(BUILD)/flow/results/asap7/$(TOP)/base/$(TOP)_scan.v
SCAN_REPORT ?= $(dir $(SCAN_NETLIST))scan_chains.txt
SCAN_SEED ?= 1

# $(call SCAN_CHECK,folder,netlist) traces the chains, then shifts through them
define SCAN_CHECK
rm -rf $(1) && mkdir -p $(1); \
python3 tests/scan/scan_chains.py trace --netlist $(2) --report $(SCAN_REPORT) \
  --expected $(1)/scan_expected.svh > $(1)/trace.log 2>&1; \
trace_status=$$?; \
grep -v ' ok$$' $(1)/trace.log | grep -v '^chain'; \
python3 tests/fourstate/cell_models.py --models $(CELL_MODEL_DIR) --output $(1)/cells.v $(2); \
printf '%s\n' -I$(abspath $(1)) $(abspath $(1)/cells.v $(SIM_MEMORY) $(2) tests/scan/scan_tb.sv) > $(1)/files.f; \
$(call SIMCHECK_RUN,SCAN,$(1),$(1)/files.f,scan_tb,$(SCAN_SEED),); \
sed -n '/^chain  *length/,/^SCAN /p' $(1)/sim.log | grep -v '^SCAN '; \
echo "$$summary"
endef

scanshift:
	@$(call SCAN_CHECK,$(SCAN_DIR)/netlist,$(SCAN_NETLIST)); \
	[ $$trace_status -eq 0 ] && [ $$verdict = pass ]

# A copy with the SI nets of two flops exchanged must fail both the trace and the shift
scanshift-bad:
	@mkdir -p $(SCAN_DIR)/bad
	@python3 tests/scan/scan_chains.py swap --netlist $(SCAN_NETLIST) --output $(SCAN_DIR)/bad/$(TOP)_scan.v
	@$(call SCAN_CHECK,$(SCAN_DIR)/bad/check,$(SCAN_DIR)/bad/$(TOP)_scan.v); \
	if [ $$trace_status -ne 0 ] && [ $$verdict = fail ] && grep -q '^SCAN FAIL' $(SCAN_DIR)/bad/check/sim.log; then \
	  echo "scanshift-bad: trace and shift both failed on the swapped netlist, as they must"; \
	else \
	  echo "scanshift-bad: the swapped netlist was not caught"; exit 1; \
	fi

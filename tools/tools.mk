# Team tools and the commands that run them

FLOW_HOME ?= /opt/orfs/flow
SYNTH_TOOL := gatesyn
LAYOUT_TOOL := /usr/local/bin/laypnr
export ROUTE_REQUESTS_TCL := $(abspath tools/route_requests.tcl)
export HOLD_REQUESTS_TCL := $(abspath tools/hold_requests.tcl)
SIM_TOOL := poppy
EQUIV_TOOL := eqcheck

# Version as printed, which counts as an input of synthesis
SYNTH_TOOL_VERSION = $(shell $(SYNTH_TOOL) --version 2>&1 | head -n 1)

SYNTH_DIR := $(BUILD)/synth
SYNTH_NETLIST := $(SYNTH_DIR)/$(TOP).v

# Synthesis, with reference and stages for the equivalence check
SYNTH_COMMAND = FLOW_HOME=$(FLOW_HOME) $(SYNTH_TOOL) --run-record $(SYNTH_DIR)/run.json \
	tools/synth.tcl $(SYNTH_DIR) > $(SYNTH_DIR)/synth.log 2>&1 \
	|| { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }

# Equivalence runs in the real folder, with its inputs one level down
EQUIV_DIR := $(shell readlink -f $(BUILD))/equiv
EQUIV_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
EQUIV_LIBS := $(foreach vt,LVT RVT SLVT,$(foreach group,INVBUF SIMPLE AO OA SEQ,\
	$(wildcard $(EQUIV_LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*))) \
	$(EQUIV_LIB_DIR)/fakeregfile_64x64.lib
comma := ,
space := $(eval) $(eval)
EQUIV_LIST := $(subst $(space),$(comma) ,$(strip $(foreach lib,$(EQUIV_LIBS),'$(lib)')))

# $(call EQUIV_COMMAND,job,netlist,reference,constants)
define EQUIV_COMMAND
rm -rf $(EQUIV_DIR)/$(1) && mkdir -p $(EQUIV_DIR)/$(1)/in
cp $(2) $(EQUIV_DIR)/$(1)/in/netlist.v
cp $(3) $(EQUIV_DIR)/$(1)/in/reference.v
cp $(3).boxes $(EQUIV_DIR)/$(1)/in/reference.v.boxes
cp -r $(SYNTH_DIR)/stages $(EQUIV_DIR)/$(1)/in/stages
@sed -e 's|@NETLIST@|netlist.v|' -e "s|@LIBS@|$(EQUIV_LIST)|" -e 's|@CONSTANTS@|$(4)|' \
	tools/equiv.job.in > $(EQUIV_DIR)/$(1)/job.yaml
cd $(EQUIV_DIR)/$(1) && $(EQUIV_TOOL) --config job.yaml > run.log 2>&1; \
	status=$$?; tail -5 run.log; echo "equivalence $(1): exit $$status"; exit $$status
endef

# Synthesized netlist against the RTL
EQUIV_SYNTH = $(call EQUIV_COMMAND,synth,$(SYNTH_NETLIST),$(SYNTH_DIR)/reference.v,)

# Layout netlist with scan stitched: scan_out is taken off both sides and scan_en held at 0
LAYOUT_NETLIST ?= $(BUILD)/flow/results/asap7/$(TOP)/base/3_place.v
define EQUIV_LAYOUT_PREPARE
FLOW_HOME=$(FLOW_HOME) $(SYNTH_TOOL) ref --top $(TOP) $(foreach lib,$(EQUIV_LIBS),--lib $(lib)) \
	--remove-port scan_out -o $(SYNTH_DIR)/reference_noscan.v $(sort $(wildcard rtl/*.sv)) \
	> $(SYNTH_DIR)/reference_noscan.log 2>&1
python3 tools/remove_output.py $(LAYOUT_NETLIST) $(SYNTH_DIR)/layout_noscan.v $(TOP) scan_out
endef
EQUIV_LAYOUT = $(call EQUIV_COMMAND,layout,$(SYNTH_DIR)/layout_noscan.v,$(SYNTH_DIR)/reference_noscan.v,constants: {scan_en: 0})

# Extraction for the hand-off views keeps the parasitics of a layout with
# opens or shorts only when VIEWS_ALLOW_FAULTS is 1
VIEWS_EXTRACT_OPTIONS = $(if $(filter 1,$(VIEWS_ALLOW_FAULTS)),-allow_connection_faults)

# Layout through OpenROAD-flow-scripts: floorplan, placement and the clock tree

FLOW_HOME ?= /opt/orfs/flow
PNR_EXE ?= $(or $(LAYOUT_TOOL),$(shell command -v openroad))
PICTURE_EXE ?= $(shell command -v openroad)
FLOW_CORES ?= 8

FLOW_WORK := $(abspath $(BUILD))/flow
FLOW_RESULTS := $(FLOW_WORK)/results/asap7/$(TOP)/base
FLOW_REPORTS := $(FLOW_WORK)/reports/asap7/$(TOP)/base
FLOW_NETLIST ?= $(or $(SYNTH_NETLIST),$(BUILD)/synth/$(TOP).v)
FLOW_SDC ?= $(abspath constraints/func.sdc)

# The netlist comes from synthesis, so the flow's own synthesis outputs are
# marked as up to date with -o.
FLOW_MAKE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(abspath flow/config.mk) \
	WORK_HOME=$(FLOW_WORK) \
	OPENROAD_EXE=$(PNR_EXE) \
	NUM_CORES=$(FLOW_CORES) \
	SYNTH_NETLIST_FILES=$(abspath $(FLOW_NETLIST)) \
	SDC_FILE=$(FLOW_SDC) \
	-o $(FLOW_RESULTS)/1_2_yosys.v \
	-o $(FLOW_RESULTS)/1_2_yosys.sdc

# A changed input restarts the flow at the stage that reads it.
$(FLOW_RESULTS)/1_2_yosys.v: $(FLOW_NETLIST)
	mkdir -p $(FLOW_RESULTS)
	cp $< $@
	rm -f $(FLOW_RESULTS)/1_synth.odb

$(FLOW_RESULTS)/1_2_yosys.sdc: $(FLOW_SDC)
	mkdir -p $(FLOW_RESULTS)
	cp $< $@
	rm -f $(FLOW_RESULTS)/1_synth.odb

FLOORPLAN_SCRIPTS := flow/config.mk flow/cells.tcl flow/parasitics.tcl flow/outline.tcl \
	flow/pins.tcl flow/floorplan_post.tcl flow/reserved_tracks.tcl flow/scan_swap.tcl \
	flow/macros.tcl flow/tapcell.tcl flow/pdn.tcl flow/pdn_post.tcl
PLACE_SCRIPTS := flow/global_place_pre.tcl flow/padding.tcl flow/regions.tcl flow/scan_stitch.tcl \
	flow/detail_place_post.tcl
CTS_SCRIPTS := flow/cts_pre.tcl flow/cts_post.tcl flow/sram_clocks.tcl

$(FLOW_RESULTS)/floorplan.scripts: $(FLOORPLAN_SCRIPTS)
	mkdir -p $(FLOW_RESULTS)
	rm -f $(FLOW_RESULTS)/2_1_floorplan.odb
	touch $@

$(FLOW_RESULTS)/place.scripts: $(PLACE_SCRIPTS)
	mkdir -p $(FLOW_RESULTS)
	rm -f $(FLOW_RESULTS)/3_1_place_gp_skip_io.odb
	touch $@

$(FLOW_RESULTS)/cts.scripts: $(CTS_SCRIPTS)
	mkdir -p $(FLOW_RESULTS)
	rm -f $(FLOW_RESULTS)/4_1_cts.odb
	touch $@

FLOW_INPUTS := $(FLOW_RESULTS)/1_2_yosys.v $(FLOW_RESULTS)/1_2_yosys.sdc

floorplan: $(FLOW_INPUTS) $(FLOW_RESULTS)/floorplan.scripts
	$(FLOW_MAKE) floorplan

place: floorplan $(FLOW_RESULTS)/place.scripts
	$(FLOW_MAKE) place

cts: place $(FLOW_RESULTS)/cts.scripts
	$(FLOW_MAKE) cts

# Pin order for the neighbours, from the floorplan
.PHONY: pin-order flow-report flow-picture
pin-order: floorplan
	$(FLOW_MAKE) run RUN_SCRIPT=$(abspath flow/pin_order.tcl) \
	  PIN_ORDER_FILE=$(FLOW_WORK)/pin_order.csv

# Placed timing at the slow corner, with the worst paths by unit, and pictures
FLOW_REPORT_STAGE ?= 3_place
flow-report:
	$(FLOW_MAKE) run RUN_SCRIPT=$(abspath flow/report_timing.tcl) REPORT_STAGE=$(FLOW_REPORT_STAGE)

flow-picture:
	QT_QPA_PLATFORM=offscreen $(FLOW_MAKE) run RUN_SCRIPT=$(abspath flow/picture.tcl) \
	  OPENROAD_EXE=$(PICTURE_EXE) PICTURE_STAGE=$(FLOW_REPORT_STAGE)

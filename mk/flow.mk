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
# marked as up to date with -o. The flow would restart a stage on the date
# of a script that it reads, so the scripts are marked as old too, and the
# stamps below restart the stages by content instead.
FLOW_MAKE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(abspath flow/config.mk) \
	WORK_HOME=$(FLOW_WORK) \
	OPENROAD_EXE=$(PNR_EXE) \
	NUM_CORES=$(FLOW_CORES) \
	SYNTH_NETLIST_FILES=$(abspath $(FLOW_NETLIST)) \
	SDC_FILE=$(FLOW_SDC) \
	-o $(FLOW_RESULTS)/1_2_yosys.v \
	-o $(FLOW_RESULTS)/1_2_yosys.sdc \
	$(foreach script,$(FLOW_SCRIPTS),-o $(abspath $(script)))

FLOORPLAN_SCRIPTS := flow/cells.tcl flow/parasitics.tcl flow/outline.tcl \
	flow/pins.tcl flow/floorplan_post.tcl flow/reserved_tracks.tcl flow/scan_swap.tcl \
	flow/macros.tcl flow/outputs.tcl flow/tapcell.tcl flow/pdn.tcl flow/pdn_post.tcl
PLACE_SCRIPTS := flow/global_place_pre.tcl flow/padding.tcl flow/regions.tcl flow/scan_stitch.tcl \
	flow/global_place_post.tcl flow/port_buffers.tcl \
	flow/detail_place_pre.tcl \
	flow/detail_place_post.tcl
CTS_SCRIPTS := flow/cts_pre.tcl flow/cts_post.tcl flow/sram_clocks.tcl flow/clock_trunk.tcl flow/clock_ports.tcl $(HOLD_REQUESTS_TCL)
ROUTE_SCRIPTS := flow/clock_nets.tcl flow/detail_route_pre.tcl flow/eco.tcl $(ROUTE_REQUESTS_TCL) $(HOLD_REQUESTS_TCL) flow/global_route_pre.tcl flow/global_route_post.tcl flow/detail_route_post.tcl \
	flow/fill_pre.tcl
FLOW_SCRIPTS = $(FLOORPLAN_SCRIPTS) $(PLACE_SCRIPTS) $(CTS_SCRIPTS) $(ROUTE_SCRIPTS)

# Stage stamps
# The settings file counts for the floorplan, but for its Routing section,
# which counts for the route alone. The floorplan's repair reads the slack
# margins of the Clock tree section, so the earlier sections stay with it.
FLOW_TOOL_VERSION = $(shell $(PNR_EXE) -version 2>&1 | head -n 1)

$(STAMP_DIR)/flow_inputs.sha256: $(FLOW_NETLIST) FORCE
	+@$(STAMP) $@ --files $(FLOW_NETLIST) $(FLOW_SDC)

$(STAMP_DIR)/floorplan.sha256: FORCE
	+@$(STAMP) $@ --files $(FLOORPLAN_SCRIPTS) --config flow/config.mk --leave Routing --ignore NUM_CORES \
	  --setting $(call quote,layout_tool=$(PNR_EXE) $(FLOW_TOOL_VERSION))

$(STAMP_DIR)/place.sha256: FORCE
	+@$(STAMP) $@ --files $(PLACE_SCRIPTS)

$(STAMP_DIR)/cts.sha256: FORCE
	+@$(STAMP) $@ --files $(CTS_SCRIPTS)

$(STAMP_DIR)/route.sha256: FORCE
	+@$(STAMP) $@ --files $(ROUTE_SCRIPTS) --config flow/config.mk --take Routing \
	  --setting ROUTE_REPAIR=$(ROUTE_REPAIR)

# A changed input restarts the flow at the stage that reads it.
$(FLOW_RESULTS)/1_2_yosys.v: $(STAMP_DIR)/flow_inputs.sha256
	mkdir -p $(FLOW_RESULTS)
	cp $(FLOW_NETLIST) $@
	rm -f $(FLOW_RESULTS)/1_synth.odb

$(FLOW_RESULTS)/1_2_yosys.sdc: $(STAMP_DIR)/flow_inputs.sha256
	mkdir -p $(FLOW_RESULTS)
	cp $(FLOW_SDC) $@
	rm -f $(FLOW_RESULTS)/1_synth.odb

$(FLOW_RESULTS)/floorplan.scripts: $(STAMP_DIR)/floorplan.sha256
	mkdir -p $(FLOW_RESULTS)
	rm -f $(FLOW_RESULTS)/2_1_floorplan.odb
	touch $@

$(FLOW_RESULTS)/place.scripts: $(STAMP_DIR)/place.sha256
	mkdir -p $(FLOW_RESULTS)
	rm -f $(FLOW_RESULTS)/3_1_place_gp_skip_io.odb
	touch $@

$(FLOW_RESULTS)/cts.scripts: $(STAMP_DIR)/cts.sha256
	mkdir -p $(FLOW_RESULTS)
	rm -f $(FLOW_RESULTS)/4_1_cts.odb
	touch $@

$(FLOW_RESULTS)/route.scripts: $(STAMP_DIR)/route.sha256
	mkdir -p $(FLOW_RESULTS)
	rm -f $(FLOW_RESULTS)/5_1_grt.odb
	touch $@

FLOW_INPUTS := $(FLOW_RESULTS)/1_2_yosys.v $(FLOW_RESULTS)/1_2_yosys.sdc

floorplan: $(FLOW_INPUTS) $(FLOW_RESULTS)/floorplan.scripts
	$(FLOW_MAKE) floorplan

place: floorplan $(FLOW_RESULTS)/place.scripts
	$(FLOW_MAKE) place

cts: place $(FLOW_RESULTS)/cts.scripts
	$(FLOW_MAKE) cts

# Global and detailed route, then the fill. The flow's own repair at global
# route, hold included, is left out (ROUTE_REPAIR=1 turns it on), and
# flow/global_route_post.tcl repairs setup.
ROUTE_REPAIR ?= 0
route: cts $(FLOW_RESULTS)/route.scripts
	$(FLOW_MAKE) route SKIP_INCREMENTAL_REPAIR=$(if $(filter 1,$(ROUTE_REPAIR)),0,1)

# Final database, DEF, netlist and parasitics, and the GDS with the SRAMs as
# empty cells
final: route
	$(FLOW_MAKE) finish

# One global route of the trial tree, without repair, for the overflow by
# band and at the edge of the north band
global-route: cts $(FLOW_RESULTS)/route.scripts
	$(FLOW_MAKE) grt SKIP_INCREMENTAL_REPAIR=1 || status=$$?; \
	python3 flow/congestion_bands.py $(FLOW_REPORTS)/congestion.rpt $(FLOW_RESULTS)/3_place.def \
	  $(FLOW_HOME)/platforms/asap7/lef/fakeregfile_64x64.lef 16 | tee $(FLOW_REPORTS)/congestion_bands.txt; \
	exit $${status:-0}

# Pin order for the neighbours, from the final layout. PIN_ORDER_LAYOUT may
# name the DEF or the database of another run, which is then read as it is.
.PHONY: pin-order flow-report flow-picture global-route
PIN_ORDER_LAYOUT ?= $(FLOW_RESULTS)/6_final.odb
PIN_ORDER_FILE ?= $(FLOW_WORK)/pin_order.csv
pin-order: $(PIN_ORDER_LAYOUT)
	rm -f $(PIN_ORDER_FILE)
	$(FLOW_MAKE) run RUN_SCRIPT=$(abspath flow/pin_order.tcl) RUN_LOG_NAME_STEM=pin_order \
	  PIN_ORDER_LAYOUT=$(abspath $(PIN_ORDER_LAYOUT)) PIN_ORDER_FILE=$(abspath $(PIN_ORDER_FILE))
	@test -s $(PIN_ORDER_FILE) || { echo "pin order not written, see the log pin_order.log"; exit 1; }

# Placed timing at the slow corner, with the worst paths by unit, and pictures
FLOW_REPORT_STAGE ?= 3_place
flow-report:
	$(FLOW_MAKE) run RUN_SCRIPT=$(abspath flow/report_timing.tcl) REPORT_STAGE=$(FLOW_REPORT_STAGE)

flow-picture:
	QT_QPA_PLATFORM=offscreen $(FLOW_MAKE) run RUN_SCRIPT=$(abspath flow/picture.tcl) \
	  OPENROAD_EXE=$(PICTURE_EXE) PICTURE_STAGE=$(FLOW_REPORT_STAGE)

# Placed design: constraints of both modes, SRAM placement and supplies
.PHONY: check-placed-design check-placed-design-bad
CHECK_EXE ?= $(shell command -v openroad)
PLACED_CHECK_DIR := $(FLOW_WORK)/check
PLACED_DEF ?= $(FLOW_RESULTS)/3_place.def

# $(call check_placed,DEF,functional SDC,shift SDC,log name)
# The endpoints and the layout are judged in the functional session only.
define check_placed
	@mkdir -p $(PLACED_CHECK_DIR)
	@log=$(PLACED_CHECK_DIR)/$(4); \
	PLACED_DEF=$(1) PLACED_SDC=$(2) PLACED_MODE=func \
	  $(CHECK_EXE) -exit -no_init -no_splash flow/check_placed_design.tcl > $$log.func.log 2>&1 & \
	PLACED_DEF=$(1) PLACED_SDC=$(3) PLACED_MODE=shift PLACED_LAYOUT=0 PLACED_ENDPOINTS=0 \
	  $(CHECK_EXE) -exit -no_init -no_splash flow/check_placed_design.tcl > $$log.shift.log 2>&1 & \
	wait; status=0; \
	for mode in func shift; do \
	  grep -E '^[a-z_]+ (PASS|FAIL) |^CHECK ' $$log.$$mode.log || tail -n 5 $$log.$$mode.log; \
	  [ "$$(tail -n 1 $$log.$$mode.log)" = "CHECK placed_design PASS" ] || status=1; \
	done; \
	[ $$status -eq 0 ] || echo "logs: $$log.func.log $$log.shift.log"; \
	exit $$status
endef

check-placed-design:
	$(call check_placed,$(PLACED_DEF),$(abspath constraints/func.sdc),$(abspath constraints/shift.sdc),placed)

# The check on a misspelt port in the SDC and an SRAM 10 nm off its site grid.
# It passes when the check fails on exactly these faults.
check-placed-design-bad:
	@mkdir -p $(PLACED_CHECK_DIR)/bad
	python3 flow/make_bad_placed.py constraints/func.sdc $(PLACED_DEF) $(PLACED_CHECK_DIR)/bad
	@! $(MAKE) --no-print-directory check-placed-design-run-bad
	@log=$(PLACED_CHECK_DIR)/bad.func.log; \
	for item in 'sdc FAIL' 'endpoints FAIL' 'macro_site FAIL' 'CHECK placed_design FAIL'; do \
	  grep -q "^$$item" $$log || { echo "expected '$$item' in $$log"; exit 1; }; \
	done; \
	echo "check-placed-design failed on the bad inputs, as it must"

.PHONY: check-placed-design-run-bad
check-placed-design-run-bad:
	$(call check_placed,$(PLACED_CHECK_DIR)/bad/bad.def,$(PLACED_CHECK_DIR)/bad/bad.sdc,$(abspath constraints/shift.sdc),bad)

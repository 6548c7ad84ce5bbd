# Layout settings for marsala_xbar on ASAP7

export LAYOUT_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))

export DESIGN_NAME = marsala_xbar
export DESIGN_NICKNAME = marsala_xbar
export PLATFORM = asap7

# Netlist and constraints
export SYNTH_NETLIST_FILES ?= $(LAYOUT_DIR)/../build/synth/marsala_xbar.v
export SDC_FILE ?= $(LAYOUT_DIR)/../constraints/func.sdc
export FLOW_SDC_FILE := $(SDC_FILE)

# Libraries and corners
# LVT first, so flops, clock buffers and repair take LVT. The slow corner is
# the one of synthesis, and repair works at both.
export ASAP7_USE_VT ?= LVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SRAM_LEF = $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
export SRAM_LIB = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib
export ADDITIONAL_LEFS += $(SRAM_LEF)
export ADDITIONAL_LIBS += $(SRAM_LIB)
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(SRAM_LIB)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(SRAM_LIB)
export GDS_ALLOW_EMPTY = fake.*

# The kit's narrow cells crowd pin access and stay out. DFFHQx4 has no scan
# twin. The HB delay cells stay out of placement, whose rebuffering used them
# as buffers of 110 to 190 ps. The hold repair after the tree gets the
# longest back, since one covers a beat bit with the 25 ps input minimum.
export HOLD_CELLS = HB4xp67*
override export DONT_USE_CELLS = *x1p*_ASAP7* A2O1A1*xp* AOI*xp* INVxp* MAJIxp* NAND*xp* \
  NOR*xp* O2A1O1*xp* OAI*xp* XNOR*xp* XOR*xp* HAxp* SDF* ICG* DFFHQx4* HB*xp67*

export LAYER_PARASITICS_FILE = $(LAYOUT_DIR)/parasitics.tcl

# Floorplan
# Outline fixed at RTL freeze, 46% utilization at 5:1 for the frozen netlist
export OUTLINE_CORE_SIZE = 329.99 66.42
export OUTLINE_DIE_SIZE = 334.314 70.740
export PRE_FLOORPLAN_TCL = $(LAYOUT_DIR)/outline.tcl
export FOOTPRINT_TCL = $(LAYOUT_DIR)/pins.tcl
export POST_FLOORPLAN_TCL = $(LAYOUT_DIR)/floorplan_post.tcl
export MACRO_PLACEMENT_TCL = $(LAYOUT_DIR)/macros.tcl
export SRAM_MASTER = fakeregfile_64x64
export SRAM_UNIT_PATTERN = output[^.]*?([0-9]+)
export MACRO_PLACE_HALO = 1 1
export SRAM_CHANNEL = 12
# Outputs 1 and 2 each move 14 um outward from (2o+1)W/8, so that the
# scheduling unit fits between their pairs without wings over them
export SRAM_MIDDLE_SPREAD = 14
export SRAM_CLOCK_PINS = rclk wclk
export SRAM_CLOCK_BUFFERS = $(foreach size,4 6f 8 12f,BUFx$(size)_ASAP7_75t_$(PRIMARY_VT_TAG))
export TAPCELL_TCL = $(LAYOUT_DIR)/tapcell.tcl
export PDN_TCL = $(LAYOUT_DIR)/pdn.tcl
export POST_PDN_TCL = $(LAYOUT_DIR)/pdn_post.tcl

# Scan
export SCAN_CHAINS = 32
export SCAN_CHAIN_LIMIT = 600
export SCAN_COLUMN = 2
export SCAN_EXCLUDE = *reset_sync*
export SCAN_PORT_BUFFER = BUFx4_ASAP7_75t_$(PRIMARY_VT_TAG) A Y

# Routing layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
# Clock nets above the leaf buffers, M6 and M7 only
export MIN_CLK_ROUTING_LAYER = M6

# Placement
export PLACE_DENSITY = 0.60
# Port registers sit at their pins and drive or take the pins directly. A
# buffer at every port raised the global route's overflow from 6,333 to
# 35,250 tracks, most of it along the north band.
export DONT_BUFFER_PORTS = 1
export OUTPUT_UNIT_MEMBERS = *u_output.*
export SCHED_MEMBERS = u_sched.*
# The scheduling unit's region is sized for a denser placement than the rest,
# so that its one-cycle loop spans 110 um rather than 160.
export SCHED_DENSITY ?= 0.75
export SCHED_GAP = 4
export SLICE_MEMBERS = *u_slice.*
export MGMT_MEMBERS = u_mgmt.*
export MGMT_DENSITY = 0.60
export OUTPUT_DENSITY = 0.70
export CHAIN_REGISTER_MEMBERS = *far_partial_q*
export CHAIN_REGISTER_DENSITY = 0.50
export NORTH_BAND = 16
export PRE_GLOBAL_PLACE_TCL = $(LAYOUT_DIR)/global_place_pre.tcl
export POST_GLOBAL_PLACE_TCL = $(LAYOUT_DIR)/global_place_post.tcl
# A buffer at each port that meets logic, at its pin
export PORT_BUFFER_INPUT = BUFx2_ASAP7_75t_$(PRIMARY_VT_TAG) A Y
export PORT_BUFFER_OUTPUT = BUFx4_ASAP7_75t_$(PRIMARY_VT_TAG) A Y
export PORT_BUFFER_SKIP = clk
export PRE_DETAIL_PLACE_TCL = $(LAYOUT_DIR)/detail_place_pre.tcl
export POST_DETAIL_PLACE_TCL = $(LAYOUT_DIR)/detail_place_post.tcl

# Clock tree
export PRE_CTS_TCL = $(LAYOUT_DIR)/cts_pre.tcl
# Trunk, branches and taps by script, leaf trees by the tree builder
# (CLOCK_TRUNK = 1). On layout-14 it measured 369 ps of insertion and 85 ps
# of skew at SS on extracted wires, and 430 ps with halves on the global
# route, against 327 and 35 for the tree builder alone, which stays in use.
# The mux and the buffers above the taps are SLVT.
export CLOCK_TRUNK ?= 0
export CLOCK_PORT = clk
export CLOCK_TAPS = 16
export CLOCK_TRUNK_VT = SL
export CLOCK_TRUNK_BUFFER = BUFx24_ASAP7_75t_SL
export CLOCK_BRANCH_BUFFER = BUFx16f_ASAP7_75t_SL
export CLOCK_TAP_BUFFER = BUFx12f_ASAP7_75t_SL
export CLOCK_LEAF_ARGS = -sink_clustering_size 32 -sink_clustering_max_diameter 20
# Input port registers of the north band: own taps and one leaf level, with
# the port branches sized to lead the mean arrival by this much (ps) at SS
export CLOCK_PORT_INPUTS = req_valid* req_port* req_mgmt ing_data* ing_valid* ing_sop* ing_eop* \
  egr_credit* scan_in*
export CLOCK_PORT_TAP_BUFFER = BUFx12f_ASAP7_75t_SL
export CLOCK_PORT_LEAF_BUFFER = BUFx12f_ASAP7_75t_SL
export CLOCK_PORT_CLUSTER = 32
export CLOCK_PORT_BRANCH_SIZES = BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L \
  BUFx16f_ASAP7_75t_L BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL
export CLOCK_PORT_LEAD = 20
# Reset synchronizer, on clk ahead of the mux
export CLOCK_DELAY_BUFFER = BUFx2_ASAP7_75t_L
export POST_CTS_TCL = $(LAYOUT_DIR)/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
# The placement's wires time port hold 2.1 ps (FF) and 3.3 ps (SS) below
# sign-off at the median. The repair sizes its chains from the delay cell's
# fastest corner, and ends within 4 ps of their need wait for the ECO.
export HOLD_SLACK_MARGIN = -4
export SETUP_SLACK_MARGIN = 0

# Routing
export PRE_GLOBAL_ROUTE_TCL = $(LAYOUT_DIR)/global_route_pre.tcl
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 5 -verbose
export POST_GLOBAL_ROUTE_TCL = $(LAYOUT_DIR)/global_route_post.tcl
export DETAILED_ROUTE_END_ITERATION = 30
export PRE_DETAIL_ROUTE_TCL = $(LAYOUT_DIR)/detail_route_pre.tcl
# Hold repair on the routed wires. Against sign-off's extraction the flow's
# reads port hold at most 1.9 ps high at FF where slack is under 20 ps.
export ECO_HOLD_MARGIN = 2
# The scan clock's arc through the clock mux spreads early and late more
# than clk's, which took 5.2 ps (FF) and 8.2 ps (SS) more from the hold of
# every input path in shift at sign-off on layout-20
export SHIFT_HOLD_SPREAD = 8.2
export POST_DETAIL_ROUTE_TCL = $(LAYOUT_DIR)/detail_route_post.tcl
export PRE_FILLCELL_TCL = $(LAYOUT_DIR)/fill_pre.tcl

# Runs
export OR_SEED ?= 1
export NUM_CORES ?= 8
export SKIP_REPORT_METRICS = 1

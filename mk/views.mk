# Hand-off views for chip integration

.PHONY: views check-views
VIEWS_DIR := $(BUILD)/views
VIEWS_WORK := $(abspath $(BUILD))/views/work
VIEWS_CORNERS := slow fast
VIEWS_CORES ?= 4
VIEWS_TECH_LEF ?= $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef

# A layout with opens or shorts stops the extraction unless this is 1, which
# gives early views of a layout that is not clean yet.
VIEWS_ALLOW_FAULTS ?= 0

# The final layout comes from the flow. `make views -o final` takes the
# layout that is there without running the flow.
VIEWS_LAYOUT := $(addprefix $(FLOW_RESULTS)/6_final.,odb def v gds)
$(VIEWS_LAYOUT): | final

VIEWS := $(addprefix $(VIEWS_DIR)/$(TOP),$(foreach corner,$(VIEWS_CORNERS),_$(corner).lib _$(corner).spef) \
	.lef .gds .v _func.sdc _shift.sdc)

views: $(VIEWS)
	$(MAKE) --no-print-directory check-views

check-views:
	@mkdir -p $(VIEWS_WORK)
	@scripts/run_check.sh views --views $(VIEWS_DIR) --top $(TOP) > $(VIEWS_WORK)/check.log 2>&1; \
	status=$$?; grep -E '^[a-z_]+ (PASS|FAIL|INFO) |^CHECK ' $(VIEWS_WORK)/check.log || tail -n 5 $(VIEWS_WORK)/check.log; \
	[ $$status -eq 0 ] || echo "log: $(VIEWS_WORK)/check.log"; \
	exit $$status

# The models are written from the functional SDC without its input drivers,
# because write_timing_model would count the driver into every arc.
$(VIEWS_WORK)/func_model.sdc: $(STAMP_DIR)/constraints.sha256
	mkdir -p $(@D)
	sed '/^[[:space:]]*set_driving_cell/d' constraints/func.sdc > $@
	! grep -q set_driving_cell $@

# $(call views_run,script,log name,variables)
define views_run
$(FLOW_MAKE) run RUN_SCRIPT=$(abspath $(1)) RUN_LOG_NAME_STEM=views_$(2) VIEWS_WORK=$(VIEWS_WORK) $(3) > $(VIEWS_WORK)/$(2).log 2>&1 \
  || { grep -E 'ERROR|Error' $(VIEWS_WORK)/$(2).log | head -5; echo "log: $(VIEWS_WORK)/$(2).log"; exit 1; }
endef

$(VIEWS_WORK)/%: FLOW_CORES = $(VIEWS_CORES)
.SECONDARY: $(addprefix $(VIEWS_WORK)/$(TOP)_,$(foreach corner,$(VIEWS_CORNERS),$(corner).lib $(corner).spef))

# Stamps of the scripts and options
$(STAMP_DIR)/constraints.sha256: FORCE
	+@$(STAMP) $@ --files constraints/func.sdc constraints/shift.sdc

$(STAMP_DIR)/views.sha256: FORCE
	+@$(STAMP) $@ --files flow/views.tcl --setting $(call quote,extract=$(VIEWS_EXTRACT_OPTIONS))

$(STAMP_DIR)/views_lef.sha256: FORCE
	+@$(STAMP) $@ --files flow/views_lef.tcl flow/reserved_lef.py $(VIEWS_TECH_LEF)

# One session per corner, since with both corners loaded the fast model
# takes the slow corner's clock-to-output times.
$(VIEWS_WORK)/$(TOP)_%.lib $(VIEWS_WORK)/$(TOP)_%.spef: $(FLOW_RESULTS)/6_final.odb \
		$(VIEWS_WORK)/func_model.sdc $(STAMP_DIR)/views.sha256
	mkdir -p $(VIEWS_WORK)
	$(call views_run,flow/views.tcl,$*,VIEWS_CORNER=$* VIEWS_SDC=$(VIEWS_WORK)/func_model.sdc \
	  VIEWS_EXTRACT_OPTIONS='$(VIEWS_EXTRACT_OPTIONS)')

# The abstract blocks every layer in use, and the reserved M6 and M7 tracks
# are opened in it afterwards for the chip's routes.
$(VIEWS_WORK)/$(TOP).lef: $(FLOW_RESULTS)/6_final.odb $(FLOW_RESULTS)/6_final.def \
		$(STAMP_DIR)/views_lef.sha256
	mkdir -p $(VIEWS_WORK)
	$(call views_run,flow/views_lef.tcl,lef)
	python3 flow/reserved_lef.py $(VIEWS_WORK)/$(TOP)_abstract.lef $@ \
	  --def $(FLOW_RESULTS)/6_final.def --tech-lef $(VIEWS_TECH_LEF)

# Copies under the names of the hand-off
$(VIEWS_DIR)/$(TOP).gds: $(FLOW_RESULTS)/6_final.gds
	mkdir -p $(@D)
	cp $< $@

$(VIEWS_DIR)/$(TOP).v: $(FLOW_RESULTS)/6_final.v
	mkdir -p $(@D)
	cp $< $@

$(VIEWS_DIR)/$(TOP)_%.sdc: $(STAMP_DIR)/constraints.sha256
	mkdir -p $(@D)
	cp constraints/$*.sdc $@

$(VIEWS_DIR)/$(TOP)%: $(VIEWS_WORK)/$(TOP)%
	mkdir -p $(@D)
	cp $< $@

# Layout checks for the targets that sign-off does not measure

CHECKS_DIR := $(BUILD)/checks
CHECK_RESULTS ?= $(or $(FLOW_RESULTS),$(BUILD)/flow/results/asap7/$(TOP)/base)
CHECK_CONFIG ?= flow/config.mk
CHECK_FLOORPLAN_DEF ?= $(CHECK_RESULTS)/2_floorplan.def
CHECK_PLACED_DEF ?= $(CHECK_RESULTS)/3_place.def
CHECK_CTS_DEF ?= $(CHECK_RESULTS)/4_cts.def
CHECK_ROUTED_DEF ?= $(CHECK_RESULTS)/6_final.def
CHECK_SPEF ?= $(CHECK_RESULTS)/6_final.spef

# Each check's full output goes to its log, and its result lines to the console
define run_layout_check
	@mkdir -p $(CHECKS_DIR)
	@scripts/run_check.sh $(1) $(2) > $(CHECKS_DIR)/$(3).log 2>&1; status=$$?; \
	grep -E '^[a-z_]+ (PASS|FAIL|INFO) |^CHECK ' $(CHECKS_DIR)/$(3).log || tail -n 5 $(CHECKS_DIR)/$(3).log; \
	[ $$status -eq 0 ] || echo "log: $(CHECKS_DIR)/$(3).log"; \
	exit $$status
endef

.PHONY: checks checks-placed check-rules check-floorplan check-vt-share check-clock-tree check-constraints \
	check-rules-placed check-vt-share-placed check-clock-tree-placed check-selftest

check-rules:
	$(call run_layout_check,rules,--def $(CHECK_ROUTED_DEF),rules)

check-floorplan:
	$(call run_layout_check,floorplan,--def $(CHECK_PLACED_DEF) --floorplan-def $(CHECK_FLOORPLAN_DEF) \
	  --config $(CHECK_CONFIG),floorplan)

check-vt-share:
	$(call run_layout_check,vt_share,--def $(CHECK_ROUTED_DEF),vt_share)

# Without a SPEF (CHECK_SPEF=) the clock tree is timed on estimated parasitics
check-clock-tree:
	$(call run_layout_check,clock_tree,--def $(CHECK_ROUTED_DEF) $(if $(CHECK_SPEF),--spef $(CHECK_SPEF)) \
	  --table-dir $(CHECKS_DIR)/clock_tree,clock_tree)

# Both modes at SS with the built clock tree, each in a session of its own
check-constraints:
	$(call run_layout_check,constraints,--def $(CHECK_ROUTED_DEF) $(if $(CHECK_SPEF),--spef $(CHECK_SPEF)) \
	  --log-dir $(CHECKS_DIR)/constraints,constraints)

# The same on the design after the clock tree, before routing
check-rules-placed:
	$(call run_layout_check,rules,--def $(CHECK_CTS_DEF),rules_placed)

check-vt-share-placed:
	$(call run_layout_check,vt_share,--def $(CHECK_CTS_DEF),vt_share_placed)

check-clock-tree-placed:
	$(call run_layout_check,clock_tree,--def $(CHECK_CTS_DEF) \
	  --table-dir $(CHECKS_DIR)/clock_tree_placed,clock_tree_placed)

# Every check runs, and the target fails if any of them failed
checks:
	@status=0; \
	for target in check-rules check-floorplan check-vt-share check-clock-tree check-constraints; do \
	  $(MAKE) --no-print-directory $$target || status=1; \
	done; \
	exit $$status

checks-placed:
	@status=0; \
	for target in check-rules-placed check-floorplan check-vt-share-placed check-clock-tree-placed; do \
	  $(MAKE) --no-print-directory $$target || status=1; \
	done; \
	exit $$status

# Each check must fail on its small bad layouts in tests/cases/checks
check-selftest:
	scripts/check_selftest.sh $(CHECKS_DIR)/selftest

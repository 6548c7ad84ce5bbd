# Hold requirement at the input port registers, term by term, in the
# functional mode at FF and SS (run records, Hold at the input ports)

TERMS_DIR := $(BUILD)/checks/port_hold
TERMS_DEF ?= $(CHECK_ROUTED_DEF)
TERMS_SPEF ?= $(CHECK_SPEF)
TERMS_SDC ?= constraints/func.sdc
TERMS_GROUPS := requests {req_valid* req_port* req_mgmt} \
  beats {ing_data* ing_valid* ing_sop* ing_eop*} credits {egr_credit*}
# openroad times each corner in a session of its own. PNR_EXE, with both
# corners in one session as the flow loads them, gives the flow's view.
TERMS_TIMER ?= $(shell command -v openroad)

.PHONY: port-hold-terms port-hold-terms-flow
port-hold-terms:
	@mkdir -p $(TERMS_DIR)
	@for corner in FF SS; do ( \
	  TERMS_DEF=$(abspath $(TERMS_DEF)) TERMS_SPEF=$(if $(filter placement,$(TERMS_SPEF)),placement,$(abspath $(TERMS_SPEF))) \
	  TERMS_SDC=$(abspath $(TERMS_SDC)) TERMS_CORNER=$$corner TERMS_GROUPS='$(TERMS_GROUPS)' \
	  TERMS_OUT=$(abspath $(TERMS_DIR))/$$corner.txt \
	  timeout 1800 $(TERMS_TIMER) -no_init -threads 2 -exit scripts/port_hold_terms.tcl \
	    > $(TERMS_DIR)/$$corner.log 2>&1; echo $$? > $(TERMS_DIR)/$$corner.status ) & \
	done; wait; \
	for corner in FF SS; do \
	  [ "$$(cat $(TERMS_DIR)/$$corner.status)" = 0 ] || { tail -n 5 $(TERMS_DIR)/$$corner.log; exit 1; }; \
	done
	python3 scripts/port_hold_terms.py FF=$(TERMS_DIR)/FF.txt SS=$(TERMS_DIR)/SS.txt | column -t

# Both corners in the flow's own timer
port-hold-terms-flow:
	@mkdir -p $(TERMS_DIR)
	TERMS_DEF=$(abspath $(TERMS_DEF)) TERMS_SPEF=$(if $(filter placement,$(TERMS_SPEF)),placement,$(abspath $(TERMS_SPEF))) \
	  TERMS_SDC=$(abspath $(TERMS_SDC)) TERMS_CORNER='SS FF' TERMS_GROUPS='$(TERMS_GROUPS)' \
	  TERMS_OUT=$(abspath $(TERMS_DIR))/flow \
	  timeout 1800 $(PNR_EXE) -no_init -threads 4 -exit scripts/port_hold_terms.tcl > $(TERMS_DIR)/flow.log 2>&1 \
	  || { tail -n 5 $(TERMS_DIR)/flow.log; exit 1; }
	python3 scripts/port_hold_terms.py FF=$(TERMS_DIR)/flow.FF SS=$(TERMS_DIR)/flow.SS | column -t

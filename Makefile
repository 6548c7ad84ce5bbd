# Marsala-XBAR build and sign-off

BUILD := build
TOP := marsala_xbar
NPROC ?= 8

.PHONY: all model sim synth floorplan place cts route final signoff checks ci clean
all: final

include tools/tools.mk
include mk/stamps.mk
include mk/model.mk
include mk/sim.mk
include mk/synth.mk
include mk/flow.mk
include mk/views.mk
include mk/checks.mk
include mk/holdterms.mk
include mk/simchecks.mk

# Whole sign-off from a clean checkout: the layout to GDS, the project's own
# checks with the hand-off views and pin order, then the command, which takes
# hours. The command's verdict is in its report, and any failure fails the
# target.
signoff: final
	status=0; \
	$(MAKE) -k checks views pin-order fourstate scanshift || status=1; \
	signoff run signoff/marsala_xbar.toml --out $(BUILD)/signoff/$(TOP) || status=1; \
	exit $$status

# Landing checks, as .ci/run runs them
ci:
	scripts/landing.sh

clean:
	rm -rf $(BUILD)/*

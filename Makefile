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
include mk/simchecks.mk

# Whole sign-off from a clean checkout: the layout to GDS, the command, then
# the project's own checks. The command's verdict is in its report, and a
# failing own check fails the target.
signoff: final
	status=0; \
	signoff run signoff/marsala_xbar.toml --out $(BUILD)/signoff/$(TOP) || status=1; \
	$(MAKE) -k checks check-views fourstate scanshift || status=1; \
	exit $$status

# Landing checks, as .ci/run runs them
ci:
	scripts/landing.sh

clean:
	rm -rf $(BUILD)/*

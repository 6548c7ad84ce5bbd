# Marsala-XBAR build and sign-off

BUILD := build
TOP := marsala_xbar
NPROC ?= 8

.PHONY: all model sim synth floorplan place route final views signoff checks ci clean
all: final views

-include tools/tools.mk
-include mk/model.mk
-include mk/sim.mk
-include mk/synth.mk
-include mk/flow.mk
-include mk/checks.mk
-include mk/simchecks.mk

# Landing checks, as .ci/run runs them
ci:
	scripts/landing.sh

clean:
	rm -rf $(BUILD)/*

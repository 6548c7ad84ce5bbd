# Flow settings as the flow sees them, for the floorplan check

include $(CONFIG)
PLATFORM ?= asap7
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/$(PLATFORM)
include $(PLATFORM_DIR)/config.mk

.PHONY: print
print:
	@:
$(foreach name,$(NAMES),$(info SETTING $(name)=$($(name))))

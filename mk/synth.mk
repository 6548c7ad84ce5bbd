# Synthesis and equivalence

.PHONY: equiv equiv-layout

synth: $(SYNTH_NETLIST)

# The command line and the tool's version count as inputs, the rest of the
# tool include does not.
SYNTH_SOURCES := $(sort $(wildcard rtl/*.sv)) constraints/func.sdc tools/synth.tcl

$(STAMP_DIR)/synth.sha256: FORCE
	+@$(STAMP) $@ --files $(SYNTH_SOURCES) --setting $(call quote,command=$(SYNTH_COMMAND)) \
	  --setting $(call quote,version=$(SYNTH_TOOL_VERSION))

$(SYNTH_NETLIST): $(STAMP_DIR)/synth.sha256
	rm -f $@
	mkdir -p $(SYNTH_DIR)
	$(SYNTH_COMMAND)

# The synthesized netlist against the RTL
equiv: $(SYNTH_NETLIST)
	$(EQUIV_SYNTH)

# The flow's last netlist, with scan stitched, against the RTL
equiv-layout: $(SYNTH_NETLIST) $(LAYOUT_NETLIST)
	$(EQUIV_LAYOUT_PREPARE)
	$(EQUIV_LAYOUT)

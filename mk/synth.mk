# Synthesis and equivalence

.PHONY: equiv equiv-layout

synth: $(SYNTH_NETLIST)

$(SYNTH_NETLIST): $(wildcard rtl/*.sv) constraints/func.sdc tools/synth.tcl tools/tools.mk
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

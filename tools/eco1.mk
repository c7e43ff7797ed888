# synthesis and equivalence of ECO 1, with the flow's own synthesis script and proof settings
ECO1_SYNTH := $(ECO1)/synth
ECO1_SYNTH_NETLIST := $(ECO1_SYNTH)/tideway_hog.v
ECO1_EQUIV := $(ECO1)/equiv

.PHONY: eco1-synth eco1-equiv eco1-equiv-fault

eco1-synth: $(ECO1_SYNTH_NETLIST)

$(ECO1_SYNTH_NETLIST): $(SYNTH_VIEWS) $(ECO1_RTL) $$(call stage_key,eco1_synth,tools/synth.tcl constraints/func.sdc eco/ring_node.patch $(ECO1_RTL_SOURCES),TECH_LEF)
	mkdir -p $(ECO1_SYNTH)
	gatesyn tools/synth.tcl $(ECO1_SYNTH) $(BUILD)/views $(TECH_LEF) constraints/func.sdc $(ECO1_RTL) > $(ECO1_SYNTH)/synth.log 2>&1 \
	  || { tail -20 $(ECO1_SYNTH)/synth.log; exit 1; }
	grep -E '^Note: \[(FLOW-040|PROOF-001)\]' $(ECO1_SYNTH)/synth.log

# the patched RTL against its synthesis
$(ECO1_EQUIV)/synth/in/ref.v: $(EQUIV_LIBERTY) $(ECO1_RTL) $$(call stage_key,eco1_equiv_ref,eco/ring_node.patch $(ECO1_RTL_SOURCES),EQUIV_TOP)
	mkdir -p $(@D)
	gatesyn ref --top $(EQUIV_TOP) $(EQUIV_LIBERTY:%=--lib %) -o $@ --findings $(ECO1_EQUIV)/synth/findings.txt $(ECO1_RTL) \
	  > $(ECO1_EQUIV)/synth/ref.log 2>&1 || { tail -20 $(ECO1_EQUIV)/synth/ref.log; rm -f $@; exit 1; }

$(ECO1_EQUIV)/synth/in/net.v: $(ECO1_SYNTH_NETLIST)
	mkdir -p $(@D)
	cp $< $@

# the ECO's layout netlist against the patched RTL's synthesis, with the scan outputs dropped
$(ECO1_EQUIV)/layout/in/synth.v: $(ECO1_SYNTH_NETLIST) scripts/drop_outputs.py
	mkdir -p $(@D)
	python3 scripts/drop_outputs.py --top $(EQUIV_TOP) $< $@ $(EQUIV_SCAN_OUTPUTS)

$(ECO1_EQUIV)/layout/in/net.v: $(ECO1_FINAL)/tideway_hog.odb scripts/drop_outputs.py
	mkdir -p $(@D)
	printf '%s\n' $(EQUIV_LEFS:%='read_lef %') 'read_def $(ECO1_FINAL)/tideway_hog.def' \
	  'write_verilog -remove_cells {$(EQUIV_PHYSICAL_CELLS)} $(ECO1_EQUIV)/layout/layout.v' > $(ECO1_EQUIV)/layout/netlist.tcl
	openroad -exit -no_init $(ECO1_EQUIV)/layout/netlist.tcl > $(ECO1_EQUIV)/layout/netlist.log 2>&1 \
	  || { tail -20 $(ECO1_EQUIV)/layout/netlist.log; exit 1; }
	python3 scripts/drop_outputs.py --top $(EQUIV_TOP) $(ECO1_EQUIV)/layout/layout.v $@ $(EQUIV_SCAN_OUTPUTS)

eco1_equiv_inputs = cp $(EQUIV_LIBERTY) $(1)/in/ && rm -rf $(1)/in/stages && cp -r $(ECO1_SYNTH)/stages $(1)/in/stages && cp $(2) $(1)/job.yaml

eco1-equiv: $(ECO1_EQUIV)/synth/in/ref.v $(ECO1_EQUIV)/synth/in/net.v $(ECO1_EQUIV)/layout/in/synth.v $(ECO1_EQUIV)/layout/in/net.v \
  tools/equiv_synth.yaml tools/equiv_layout.yaml
	$(call eco1_equiv_inputs,$(ECO1_EQUIV)/synth,tools/equiv_synth.yaml)
	$(call equiv_run,$(ECO1_EQUIV)/synth)
	$(call eco1_equiv_inputs,$(ECO1_EQUIV)/layout,tools/equiv_layout.yaml)
	$(call equiv_run,$(ECO1_EQUIV)/layout)

# The ECO's netlist with the revision bit taken from the read of scratch must fail against the patched
# RTL's synthesis. As in equiv-fault, the checker ends it as no answer (exit 2), with the registers that the
# repairs merged left unpaired, so either exit fails the check and a pass fails here.
eco1-equiv-fault: $(ECO1_EQUIV)/layout/in/synth.v $(ECO1_EQUIV)/layout/in/net.v tools/equiv_layout.yaml tests/cases/eco1_revision_lost.sed
	rm -rf $(ECO1_EQUIV)/fault
	mkdir -p $(ECO1_EQUIV)/fault/in
	cp $(ECO1_EQUIV)/layout/in/synth.v $(ECO1_EQUIV)/fault/in/
	sed -f tests/cases/eco1_revision_lost.sed $(ECO1_EQUIV)/layout/in/net.v > $(ECO1_EQUIV)/fault/in/net.v
	! cmp -s $(ECO1_EQUIV)/layout/in/net.v $(ECO1_EQUIV)/fault/in/net.v
	$(call eco1_equiv_inputs,$(ECO1_EQUIV)/fault,tools/equiv_layout.yaml)
	( $(call equiv_run,$(ECO1_EQUIV)/fault) ); status=$$?; \
	if [ $$status -ne 1 ] && [ $$status -ne 2 ]; then echo "the ECO netlist without its revision bit ended with exit $$status, not 1 or 2"; exit 1; fi; \
	echo "the ECO netlist without its revision bit failed against the patched RTL, as it should"

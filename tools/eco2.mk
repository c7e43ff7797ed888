# synthesis and equivalence of ECO 2, with the flow's own synthesis script and proof settings
ECO2_SYNTH := $(ECO2)/synth
ECO2_SYNTH_NETLIST := $(ECO2_SYNTH)/tideway_hog.v
ECO2_EQUIV := $(ECO2)/equiv

.PHONY: eco2-synth eco2-equiv eco2-equiv-fault

eco2-synth: $(ECO2_SYNTH_NETLIST)

$(ECO2_SYNTH_NETLIST): $(SYNTH_VIEWS) $(ECO2_RTL) $$(call stage_key,eco2_synth,tools/synth.tcl constraints/func.sdc eco/ring_node.patch $(ECO2_RTL_SOURCES),TECH_LEF)
	mkdir -p $(ECO2_SYNTH)
	gatesyn tools/synth.tcl $(ECO2_SYNTH) $(BUILD)/views $(TECH_LEF) constraints/func.sdc $(ECO2_RTL) > $(ECO2_SYNTH)/synth.log 2>&1 \
	  || { tail -20 $(ECO2_SYNTH)/synth.log; exit 1; }
	grep -E '^Note: \[(FLOW-040|PROOF-001)\]' $(ECO2_SYNTH)/synth.log

# the patched RTL against its synthesis
$(ECO2_EQUIV)/synth/in/ref.v: $(EQUIV_LIBERTY) $(ECO2_RTL) $$(call stage_key,eco2_equiv_ref,eco/ring_node.patch $(ECO2_RTL_SOURCES),EQUIV_TOP)
	mkdir -p $(@D)
	gatesyn ref --top $(EQUIV_TOP) $(EQUIV_LIBERTY:%=--lib %) -o $@ --findings $(ECO2_EQUIV)/synth/findings.txt $(ECO2_RTL) \
	  > $(ECO2_EQUIV)/synth/ref.log 2>&1 || { tail -20 $(ECO2_EQUIV)/synth/ref.log; rm -f $@; exit 1; }

$(ECO2_EQUIV)/synth/in/net.v: $(ECO2_SYNTH_NETLIST)
	mkdir -p $(@D)
	cp $< $@

# the ECO's layout netlist against the patched RTL's synthesis, with the scan outputs dropped. The proof
# pairs registers by name, so its copy of the netlist gives Lock, a spare flop in the layout, the name
# that synthesis gives the register.
$(ECO2_EQUIV)/layout/in/synth.v: $(ECO2_SYNTH_NETLIST) scripts/drop_outputs.py
	mkdir -p $(@D)
	python3 scripts/drop_outputs.py --top $(EQUIV_TOP) $< $@ $(EQUIV_SCAN_OUTPUTS)

$(ECO2_EQUIV)/layout/in/net.v: $(ECO2_FINAL)/tideway_hog.odb $(ECO2_SYNTH_NETLIST) scripts/drop_outputs.py scripts/pair_registers.py
	mkdir -p $(@D)
	printf '%s\n' $(EQUIV_LEFS:%='read_lef %') 'read_def $(ECO2_FINAL)/tideway_hog.def' \
	  'write_verilog -remove_cells {$(EQUIV_PHYSICAL_CELLS)} $(ECO2_EQUIV)/layout/layout.v' > $(ECO2_EQUIV)/layout/netlist.tcl
	openroad -exit -no_init $(ECO2_EQUIV)/layout/netlist.tcl > $(ECO2_EQUIV)/layout/netlist.log 2>&1 \
	  || { tail -20 $(ECO2_EQUIV)/layout/netlist.log; exit 1; }
	python3 scripts/drop_outputs.py --top $(EQUIV_TOP) $(ECO2_EQUIV)/layout/layout.v $(ECO2_EQUIV)/layout/named.v $(EQUIV_SCAN_OUTPUTS)
	python3 scripts/pair_registers.py --pairs $(ECO2_FINAL)/registers.txt --synth $(ECO2_SYNTH_NETLIST) \
	  $(ECO2_EQUIV)/layout/named.v $@

eco2_equiv_inputs = cp $(EQUIV_LIBERTY) $(1)/in/ && rm -rf $(1)/in/stages && cp -r $(ECO2_SYNTH)/stages $(1)/in/stages && cp $(2) $(1)/job.yaml

eco2-equiv: $(ECO2_EQUIV)/synth/in/ref.v $(ECO2_EQUIV)/synth/in/net.v $(ECO2_EQUIV)/layout/in/synth.v $(ECO2_EQUIV)/layout/in/net.v \
  tools/equiv_synth.yaml tools/equiv_layout.yaml
	$(call eco2_equiv_inputs,$(ECO2_EQUIV)/synth,tools/equiv_synth.yaml)
	$(call equiv_run,$(ECO2_EQUIV)/synth)
	$(call eco2_equiv_inputs,$(ECO2_EQUIV)/layout,tools/equiv_layout.yaml)
	$(call equiv_run,$(ECO2_EQUIV)/layout)

# The ECO's netlist with the lock taken off the geometry load must fail against the patched RTL's
# synthesis, with the geometry registers among the points that differ. The checker ends it as a difference
# (exit 1) or, where the unused spare flops stay unpaired, as no answer (exit 2) that still lists them.
eco2-equiv-fault: $(ECO2_EQUIV)/layout/in/synth.v $(ECO2_EQUIV)/layout/in/net.v tools/equiv_layout.yaml tests/cases/eco2_lock_lost.sed
	rm -rf $(ECO2_EQUIV)/fault
	mkdir -p $(ECO2_EQUIV)/fault/in
	cp $(ECO2_EQUIV)/layout/in/synth.v $(ECO2_EQUIV)/fault/in/
	sed -f tests/cases/eco2_lock_lost.sed $(ECO2_EQUIV)/layout/in/net.v > $(ECO2_EQUIV)/fault/in/net.v
	! cmp -s $(ECO2_EQUIV)/layout/in/net.v $(ECO2_EQUIV)/fault/in/net.v
	$(call eco2_equiv_inputs,$(ECO2_EQUIV)/fault,tools/equiv_layout.yaml)
	( $(call equiv_run,$(ECO2_EQUIV)/fault) ); status=$$?; \
	if [ $$status -ne 1 ] && [ $$status -ne 2 ]; then echo "the ECO netlist without the geometry lock ended with exit $$status, not 1 or 2"; exit 1; fi; \
	grep -q 'points that differ.*u_ring\.geometry_width' $(ECO2_EQUIV)/fault/run.log \
	  || { echo "the proof did not name the geometry registers among the points that differ"; exit 1; }; \
	echo "the ECO netlist without the geometry lock failed against the patched RTL, as it should"

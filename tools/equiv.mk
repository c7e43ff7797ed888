EQUIV_DIR := $(BUILD)/equiv
EQUIV_TOP := tideway_hog
EQUIV_SOURCES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
EQUIV_LIBERTY := $(addprefix $(BUILD)/views/,sky130_fd_sc_hd__ss_100C_1v60.lib \
  sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib)
EQUIV_SCAN_OUTPUTS := scan_out

# synthesis
EQUIV_SYNTH_NETLIST ?= $(BUILD)/synth/tideway_hog.v
EQUIV_SYNTH_STAGES ?= $(BUILD)/synth/stages

# last layout of the flow
# The netlist is written from the stage's DEF unless EQUIV_LAYOUT_NETLIST names one that the flow wrote.
EQUIV_LAYOUT_DB ?= $(BUILD)/place/place.odb
EQUIV_LAYOUT_DEF ?= $(EQUIV_LAYOUT_DB:.odb=.def)
EQUIV_LAYOUT_NETLIST ?=
EQUIV_LEFS = $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef $(BUILD)/views/sky130_fd_sc_hd_restricted.lef \
  $(BUILD)/views/sky130_sram_1kbyte_1rw1r_32x256_8.lef $(BUILD)/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef
EQUIV_PHYSICAL_CELLS := sky130_fd_sc_hd__tapvpwrvgnd_1 sky130_fd_sc_hd__fill_* sky130_fd_sc_hd__decap_* sky130_fd_sc_hd__diode_*

.PHONY: equiv-synth equiv equiv-fault equiv-fault-register equiv-synth-fault-register

# references

$(EQUIV_DIR)/%/in/ref.v: $(EQUIV_LIBERTY) $$(call stage_key,equiv_ref_$$*,design.json $(EQUIV_SOURCES),EQUIV_TOP EQUIV_REMOVED)
	mkdir -p $(@D)
	gatesyn ref --top $(EQUIV_TOP) $(EQUIV_LIBERTY:%=--lib %) $(EQUIV_REMOVED:%=--remove-port %) \
	  -o $@ --findings $(EQUIV_DIR)/$*/findings.txt $(EQUIV_SOURCES) > $(EQUIV_DIR)/$*/ref.log 2>&1 \
	  || { tail -20 $(EQUIV_DIR)/$*/ref.log; rm -f $@; exit 1; }

# netlists
$(EQUIV_DIR)/synth/in/net.v: $(EQUIV_SYNTH_NETLIST)
	mkdir -p $(@D)
	cp $< $@

$(EQUIV_DIR)/layout/in/net.v: $(or $(EQUIV_LAYOUT_NETLIST),$(EQUIV_LAYOUT_DB)) \
  $$(call stage_key,equiv_layout_netlist,scripts/drop_outputs.py,EQUIV_TOP EQUIV_LAYOUT_NETLIST EQUIV_LAYOUT_DEF EQUIV_LEFS \
  EQUIV_PHYSICAL_CELLS EQUIV_SCAN_OUTPUTS)
	mkdir -p $(@D)
ifeq ($(EQUIV_LAYOUT_NETLIST),)
	printf '%s\n' $(EQUIV_LEFS:%='read_lef %') 'read_def $(EQUIV_LAYOUT_DEF)' \
	  'write_verilog -remove_cells {$(EQUIV_PHYSICAL_CELLS)} $(EQUIV_DIR)/layout/layout.v' > $(EQUIV_DIR)/layout/netlist.tcl
	openroad -exit -no_init $(EQUIV_DIR)/layout/netlist.tcl > $(EQUIV_DIR)/layout/netlist.log 2>&1 \
	  || { tail -20 $(EQUIV_DIR)/layout/netlist.log; exit 1; }
else
	cp $(EQUIV_LAYOUT_NETLIST) $(EQUIV_DIR)/layout/layout.v
endif
	python3 scripts/drop_outputs.py --top $(EQUIV_TOP) $(EQUIV_DIR)/layout/layout.v $@ $(EQUIV_SCAN_OUTPUTS)

# checks
# The checker refuses paths through links and inputs in its own folder, so each check runs in the real
# folder with its inputs one level below. Only exit 0 passes, and no answer (exit 2) fails like a difference.
equiv_inputs = cp $(EQUIV_LIBERTY) $(1)/in/ && rm -rf $(1)/in/stages && cp -r $(EQUIV_SYNTH_STAGES) $(1)/in/stages && cp $(2) $(1)/job.yaml
equiv_run = cd $$(realpath $(1)) && rm -f report.json eqcheck.log run.log && SECONDS=0 \
  && { eqcheck --config job.yaml > run.log 2>&1; status=$$?; grep -h Verdict run.log; echo "exit $$status after $$SECONDS s"; exit $$status; }

equiv-synth: $(EQUIV_DIR)/synth/in/ref.v $(EQUIV_DIR)/synth/in/net.v tools/equiv_synth.yaml
	$(call equiv_inputs,$(EQUIV_DIR)/synth,tools/equiv_synth.yaml)
	$(call equiv_run,$(EQUIV_DIR)/synth)

# The layout netlist is compared with the synthesized one, register by register, and equiv-synth
# proves that one equal to the RTL. A direct proof against the RTL ended without an answer once the
# repairs after routing had rebuilt the lanes' arithmetic and copied the readout's clock gates.
$(EQUIV_DIR)/layout/in/synth.v: $(EQUIV_SYNTH_NETLIST) \
  $$(call stage_key,equiv_synth_netlist,scripts/drop_outputs.py,EQUIV_TOP EQUIV_SCAN_OUTPUTS)
	mkdir -p $(@D)
	python3 scripts/drop_outputs.py --top $(EQUIV_TOP) $< $@ $(EQUIV_SCAN_OUTPUTS)

equiv: equiv-synth $(EQUIV_DIR)/layout/in/synth.v $(EQUIV_DIR)/layout/in/net.v tools/equiv_layout.yaml
	$(call equiv_inputs,$(EQUIV_DIR)/layout,tools/equiv_layout.yaml)
	$(call equiv_run,$(EQUIV_DIR)/layout)

# Two output bits of the layout netlist that trade places must fail the check. Against the
# synthesized netlist the checker ends such a swap as no answer (exit 2), not as a difference: the
# swap breaks the pairing by behaviour of the registers that the repairs merged and renamed, and the
# points behind them are not compared in full. Either exit fails the check; a pass (exit 0) fails here.
equiv-fault: $(EQUIV_DIR)/layout/in/synth.v $(EQUIV_DIR)/layout/in/net.v tools/equiv_layout.yaml tests/cases/swapped_outputs.sed
	rm -rf $(EQUIV_DIR)/fault
	mkdir -p $(EQUIV_DIR)/fault/in
	cp $(EQUIV_DIR)/layout/in/synth.v $(EQUIV_DIR)/fault/in/
	sed -f tests/cases/swapped_outputs.sed $(EQUIV_DIR)/layout/in/net.v > $(EQUIV_DIR)/fault/in/net.v
	! cmp -s $(EQUIV_DIR)/layout/in/net.v $(EQUIV_DIR)/fault/in/net.v
	$(call equiv_inputs,$(EQUIV_DIR)/fault,tools/equiv_layout.yaml)
	( $(call equiv_run,$(EQUIV_DIR)/fault) ); status=$$?; \
	if [ $$status -ne 1 ] && [ $$status -ne 2 ]; then echo "the check of swapped outputs ended with exit $$status, not 1 or 2"; exit 1; fi

# An inverter at the D pin of one register that keeps its RTL name must end as a difference (exit 1) that
# the report traces to that register. A pass or no answer fails here. Against the synthesized netlist such
# a fault also ends as no answer: once a point differs, the checker pairs registers by name or behaviour and
# finds no partner for the readout's cloned clock gates. The layout netlist is therefore compared with its
# own faulted copy under the layout job.
EQUIV_FAULT_REGISTER_CASE := tests/cases/inverted_register_d.txt
equiv_fault_register = $(strip $(file < $(EQUIV_FAULT_REGISTER_CASE)))

# report check
# The candidate's point at the register's data pin must be among the differences or the failing points.
equiv_names_register = python3 -c 'import json, sys; report = json.load(open(sys.argv[1])); \
  entries = report["comparison"]["differences"] + (report.get("diagnosis") or {}).get("failing", []); \
  named = sorted({entry["candidate"] for entry in entries if entry["candidate"].split(":")[0].split("$$")[0] == sys.argv[2]}); \
  print(*named, sep="\n") if named else sys.exit(f"the report traces no difference to register {sys.argv[2]}")' \
  $(1)/report.json '$(equiv_fault_register)'

equiv_expect_difference = ( $(call equiv_run,$(1)) ); status=$$?; \
  if [ $$status -ne 1 ]; then echo "the check of the inverted register ended with exit $$status, not 1"; exit 1; fi

equiv-fault-register: $(EQUIV_DIR)/layout/in/net.v tools/equiv_layout.yaml scripts/invert_register_d.py $(EQUIV_FAULT_REGISTER_CASE)
	rm -rf $(EQUIV_DIR)/fault_register
	mkdir -p $(EQUIV_DIR)/fault_register/in
	cp $(EQUIV_DIR)/layout/in/net.v $(EQUIV_DIR)/fault_register/in/synth.v
	python3 scripts/invert_register_d.py --top $(EQUIV_TOP) --register '$(equiv_fault_register)' \
	  $(EQUIV_DIR)/layout/in/net.v $(EQUIV_DIR)/fault_register/in/net.v
	$(call equiv_inputs,$(EQUIV_DIR)/fault_register,tools/equiv_layout.yaml)
	$(call equiv_expect_difference,$(EQUIV_DIR)/fault_register)
	$(call equiv_names_register,$(EQUIV_DIR)/fault_register)

# The same fault in the synthesized netlist, checked against the RTL as equiv-synth checks it.
equiv-synth-fault-register: $(EQUIV_DIR)/synth/in/ref.v $(EQUIV_DIR)/synth/in/net.v tools/equiv_synth.yaml \
  scripts/invert_register_d.py $(EQUIV_FAULT_REGISTER_CASE)
	rm -rf $(EQUIV_DIR)/synth_fault_register
	mkdir -p $(EQUIV_DIR)/synth_fault_register/in
	cp $(EQUIV_DIR)/synth/in/ref.v $(EQUIV_DIR)/synth/in/ref.v.boxes $(EQUIV_DIR)/synth_fault_register/in/
	python3 scripts/invert_register_d.py --top $(EQUIV_TOP) --register '$(equiv_fault_register)' \
	  $(EQUIV_DIR)/synth/in/net.v $(EQUIV_DIR)/synth_fault_register/in/net.v
	$(call equiv_inputs,$(EQUIV_DIR)/synth_fault_register,tools/equiv_synth.yaml)
	$(call equiv_expect_difference,$(EQUIV_DIR)/synth_fault_register)
	$(call equiv_names_register,$(EQUIV_DIR)/synth_fault_register)

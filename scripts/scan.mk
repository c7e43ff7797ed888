-include tools/sim.mk

SCAN_SHIFT_DIR := $(BUILD)/scan_shift
XCHECK_DIR := $(BUILD)/xcheck

# last layout of the flow and its chain report
SCAN_LAYOUT_DB ?= $(BUILD)/place/place.odb
SCAN_LAYOUT_DEF ?= $(SCAN_LAYOUT_DB:.odb=.def)
SCAN_CHAIN_REPORT ?= $(BUILD)/place/scan_chains.rpt
SCAN_NETLIST := $(SCAN_SHIFT_DIR)/tideway_hog.v
SCAN_PHYSICAL_CELLS := sky130_fd_sc_hd__tapvpwrvgnd_1 sky130_fd_sc_hd__fill_* sky130_fd_sc_hd__decap_* sky130_fd_sc_hd__diode_*

# kit models: functional cells, and the SRAMs with their per-access messages off
SCAN_CELL_MODELS := $(addprefix $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog/,primitives.v sky130_fd_sc_hd.v)
SCAN_SRAM_MODELS := $(SRAM_MACROS:%=$(SCAN_SHIFT_DIR)/models/%.v)
SCAN_MODELS := -DFUNCTIONAL -DUNIT_DELAY= $(SIM_GATE_OPTIONS) $(SCAN_CELL_MODELS) $(SCAN_SRAM_MODELS)

# Each chain of this small netlist has its own length, clock path and links, so the
# simulator is first seen to shift a chain right.
SCAN_SMALL_CASE := tests/cases/scan_chains_small.v
SCAN_SMALL_LENGTHS := +length0=3 +length1=1 +length2=2 +length3=4 +length4=3 +length5=2 +length6=2 +length7=5

# chain lengths as the stitching reported them
scan_lengths = lengths=$$(awk '/^[0-9]+ / {printf "+length%s=%s ", $$1, $$3}' $(SCAN_CHAIN_REPORT)); \
  [ $$(echo $$lengths | wc -w) -eq 8 ] || { echo "$(SCAN_CHAIN_REPORT) does not list 8 chains"; exit 1; };

# Only the testbench's own closing line passes, so a run that stops early fails.
scan_verdict = grep -E '^(PASS|FAIL|scan shift|xcheck)' $(1); grep -q '^$(2): [0-9]* passed, 0 failed$$' $(1)

.PHONY: scan-shift scan-shift-fault xcheck xcheck-fault

$(SCAN_NETLIST): $(SCAN_LAYOUT_DB) \
  $$(call stage_key,scan_netlist,scripts/scan_shift.tcl,SCAN_LAYOUT_DEF SCAN_PHYSICAL_CELLS FLOW_TECH_LEF FLOW_CELL_LEF FLOW_MACRO_LEFS)
	mkdir -p $(@D)
	NETLIST_DEF=$(SCAN_LAYOUT_DEF) NETLIST_FILE=$@ NETLIST_PHYSICAL_CELLS="$(SCAN_PHYSICAL_CELLS)" \
	  openroad -exit -no_init scripts/scan_shift.tcl > $(@D)/netlist.log 2>&1 || { tail -20 $(@D)/netlist.log; exit 1; }

$(SCAN_SHIFT_DIR)/models/%.v: $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/verilog/%.v
	mkdir -p $(@D)
	sed 's/parameter VERBOSE = 1/parameter VERBOSE = 0/' $< > $@
	grep -q 'parameter VERBOSE = 0' $@

# scan shift through every chain
scan-shift: $(SCAN_NETLIST) $(SCAN_SRAM_MODELS) scripts/scan_shift.sv $(SCAN_SMALL_CASE)
	$(call simulate,scan_shift_tb,$(SCAN_MODELS) $(SCAN_SMALL_CASE) scripts/scan_shift.sv $(SCAN_SMALL_LENGTHS),$(SCAN_SHIFT_DIR)/small.log); \
	$(call scan_verdict,$(SCAN_SHIFT_DIR)/small.log,scan shift) || { echo "the simulator shifts the small chains wrong"; exit 1; }
	$(scan_lengths) \
	$(call simulate,scan_shift_tb,$(SCAN_MODELS) $(SCAN_NETLIST) scripts/scan_shift.sv $$lengths,$(SCAN_SHIFT_DIR)/shift.log); \
	$(call scan_verdict,$(SCAN_SHIFT_DIR)/shift.log,scan shift)

# The scan inputs of chains 0 and 7 trade places in a copy of the netlist, and both chains must fail.
scan-shift-fault: $(SCAN_NETLIST) $(SCAN_SRAM_MODELS) scripts/scan_shift.sv tests/cases/swapped_scan_inputs.sed
	sed -f tests/cases/swapped_scan_inputs.sed $(SCAN_NETLIST) > $(SCAN_SHIFT_DIR)/swapped.v
	! cmp -s $(SCAN_NETLIST) $(SCAN_SHIFT_DIR)/swapped.v
	$(scan_lengths) \
	$(call simulate,scan_shift_tb,$(SCAN_MODELS) $(SCAN_SHIFT_DIR)/swapped.v scripts/scan_shift.sv $$lengths,$(SCAN_SHIFT_DIR)/fault.log); \
	status=$$?; grep -E '^(PASS|FAIL|scan shift)' $(SCAN_SHIFT_DIR)/fault.log; \
	if [ $$status -ne 1 ] || ! grep -q '^FAIL chain 0:' $(SCAN_SHIFT_DIR)/fault.log || ! grep -q '^FAIL chain 7:' $(SCAN_SHIFT_DIR)/fault.log; then \
	  echo "the scan shift did not fail on chains 0 and 7 of the swapped netlist (exit $$status)"; exit 1; \
	fi; \
	echo "the scan shift failed on the swapped netlist, as it should"

# four-state run from all-X through both resets at their minimum length
XCHECK_RTL := $(shell jq -r '.files[]' design.json)

xcheck: $(XCHECK_RTL) $(SCAN_NETLIST) $(SCAN_SRAM_MODELS) scripts/xcheck.sv
	mkdir -p $(XCHECK_DIR)
	$(call simulate,xcheck_tb,$(SCAN_MODELS) $(XCHECK_RTL) scripts/xcheck.sv,$(XCHECK_DIR)/rtl.log); \
	echo "RTL:"; $(call scan_verdict,$(XCHECK_DIR)/rtl.log,xcheck); rtl=$$?; \
	$(call simulate,xcheck_tb,$(SCAN_MODELS) $(SCAN_NETLIST) scripts/xcheck.sv,$(XCHECK_DIR)/netlist.log); \
	echo "netlist of the layout:"; $(call scan_verdict,$(XCHECK_DIR)/netlist.log,xcheck); netlist=$$?; \
	[ $$rtl -eq 0 ] && [ $$netlist -eq 0 ]

# A copy of the RTL loses the reset of the readout's output register, so hist_tvalid must be unknown.
xcheck-fault: $(XCHECK_RTL) $(SCAN_SRAM_MODELS) scripts/xcheck.sv
	mkdir -p $(XCHECK_DIR)/fault
	sed "/main_valid <= 1'b0;/d" rtl/hog_readout.sv > $(XCHECK_DIR)/fault/hog_readout.sv
	! cmp -s rtl/hog_readout.sv $(XCHECK_DIR)/fault/hog_readout.sv
	$(call simulate,xcheck_tb,$(SCAN_MODELS) $(subst rtl/hog_readout.sv,$(XCHECK_DIR)/fault/hog_readout.sv,$(XCHECK_RTL)) scripts/xcheck.sv,$(XCHECK_DIR)/fault.log); \
	status=$$?; grep -E '^(PASS|FAIL|xcheck)' $(XCHECK_DIR)/fault.log; \
	if [ $$status -ne 1 ] || ! grep -q '^FAIL hist_tvalid:' $(XCHECK_DIR)/fault.log; then \
	  echo "the four-state run did not find hist_tvalid unknown (exit $$status)"; exit 1; \
	fi; \
	echo "the four-state run failed on the RTL without the reset of hist_tvalid, as it should"

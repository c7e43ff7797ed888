# ECO 2: ring node revision 2 on release 1.5's final database, with the spare cells alone
# (Tideway-HOG specification, section Ring node revision 2)
ECO2 := $(BUILD)/eco2
ECO2_FINAL := $(ECO2)/final

# patched copies of the RTL and the testbench
ECO2_RTL_SOURCES := $(shell jq -r '.files[]' design.json)
ECO2_TB_SOURCES := $(shell jq -r '.bench.files[]' design.json)
ECO2_RTL := $(ECO2_RTL_SOURCES:%=$(ECO2)/%)
ECO2_TB := $(ECO2_TB_SOURCES:%=$(ECO2)/%)

$(ECO2_RTL) &: $$(call stage_key,eco2_rtl,eco/ring_node.patch $(ECO2_RTL_SOURCES),)
	rm -rf $(ECO2)/rtl
	mkdir -p $(ECO2)/rtl
	cp $(ECO2_RTL_SOURCES) $(ECO2)/rtl/
	patch -p1 -d $(ECO2) --no-backup-if-mismatch < eco/ring_node.patch

$(ECO2_TB) &: $$(call stage_key,eco2_tb,eco/testbench.patch $(ECO2_TB_SOURCES),)
	rm -rf $(ECO2)/tb
	mkdir -p $(ECO2)/tb
	cp $(ECO2_TB_SOURCES) $(ECO2)/tb/
	patch -p1 -d $(ECO2) --no-backup-if-mismatch < eco/testbench.patch

.PHONY: eco2-sources
eco2-sources: $(ECO2_RTL) $(ECO2_TB)

# ECO stage on release 1.5's final database
ECO2_SCRIPT ?= eco/ring_revision2.tcl
ECO_BASE_CHAINS ?= $(PLACE_DIR)/scan_chains.rpt
ECO_BASE_SPEF_DIR ?= $(ECO_DIR)
ECO2_SETTINGS := ECO_BASE_CHAINS ECO_BASE_SPEF_DIR
export $(ECO2_SETTINGS)

.PHONY: eco2
eco2: $(ECO2_FINAL)/tideway_hog.odb

$(ECO2_FINAL)/tideway_hog.odb: $(FINAL_DIR)/tideway_hog.odb $(ECO_BASE_CHAINS) \
  $$(call stage_key,eco2,$(ECO2_SCRIPT) $(BACK_SCRIPTS),$(BACK_KEYED) $(ECO2_SETTINGS))
	mkdir -p $(ECO2_FINAL)
	STAGE_DIR=$(ECO2_FINAL) INPUT_DB=$< $(PNR) $(ECO2_SCRIPT) 2>&1 | tee $(ECO2_FINAL)/eco2.log; test $${PIPESTATUS[0]} -eq 0
-include tools/eco2.mk

$(ECO2_FINAL)/tideway_hog.gds: $(ECO2_FINAL)/tideway_hog.odb \
  $$(call stage_key,eco2_gds,flow/gds.py,GDS_TECH FLOW_TECH_LEF FLOW_CELL_LEF FLOW_MACRO_LEFS CELL_GDS MACRO_GDS)
	python3 flow/gds.py --def $(ECO2_FINAL)/tideway_hog.def --tech $(GDS_TECH) --top tideway_hog --out $@ \
	  $(addprefix --lef ,$(FLOW_TECH_LEF) $(FLOW_CELL_LEF) $(FLOW_MACRO_LEFS)) $(addprefix --gds ,$(CELL_GDS) $(MACRO_GDS)) \
	  2>&1 | tee $(ECO2_FINAL)/gds.log; test $${PIPESTATUS[0]} -eq 0

.PHONY: eco2-gds
eco2-gds: $(ECO2_FINAL)/tideway_hog.gds

# picture of the ring node's area with the used spares and the new wires marked
ECO2_IMAGE_MARGIN ?= 25
PYTHON_EXE ?= python3

.PHONY: eco2-image
eco2-image: $(ECO2_FINAL)/ring_node.png

$(ECO2_FINAL)/ring_node.png: $(ECO2_FINAL)/tideway_hog.odb eco/ring_image.tcl eco/ring_image.py
	IMAGE_DEF=$(ECO2_FINAL)/tideway_hog.def IMAGE_CHANGES=$(ECO2_FINAL)/changes.txt IMAGE_CELLS=$(ECO2_FINAL)/ring_node_cells.txt \
	  IMAGE_MARGIN=$(ECO2_IMAGE_MARGIN) $(IMAGE_TOOL) eco/ring_image.tcl 2>&1 | tail -1
	$(PYTHON_EXE) eco/ring_image.py --cells $(ECO2_FINAL)/ring_node_cells.txt --def $(ECO2_FINAL)/tideway_hog.def --out $@ --width $(IMAGE_WIDTH)

# the project's own checks on the ECO's database
.PHONY: eco2-check-cells eco2-check-floorplan eco2-check-clocks eco2-scan-shift eco2-xcheck eco2-check-power

eco2-check-cells: $(APPROVED_CELLS) $(ECO2_SYNTH_NETLIST) $(ECO2_FINAL)/tideway_hog.odb
	$(CELL_CHECK) $(ECO2_SYNTH_NETLIST) $(ECO2_FINAL)/tideway_hog.def

eco2-check-floorplan: $(ECO2_FINAL)/tideway_hog.odb
	CHECK_DEF=$(ECO2_FINAL)/tideway_hog.def $(PNR) scripts/check_floorplan.tcl

eco2-check-clocks: $(ECO2_FINAL)/tideway_hog.odb
	$(MAKE) --no-print-directory check-clocks CLOCK_CHECK_DB=$(ECO2_FINAL)/tideway_hog.odb CLOCK_CHECK_DIR=$(ECO2)/clock_check \
	  CLOCK_SPEF_DIR=$(ECO2_FINAL)

ECO2_SCAN_NETLIST := $(ECO2)/scan_shift/tideway_hog.v

$(ECO2_SCAN_NETLIST): $(ECO2_FINAL)/tideway_hog.odb scripts/scan_shift.tcl
	mkdir -p $(@D)
	NETLIST_DEF=$(ECO2_FINAL)/tideway_hog.def NETLIST_FILE=$@ NETLIST_PHYSICAL_CELLS="$(SCAN_PHYSICAL_CELLS)" \
	  openroad -exit -no_init scripts/scan_shift.tcl > $(@D)/netlist.log 2>&1 || { tail -20 $(@D)/netlist.log; exit 1; }

# chain 7 as the ECO stage reports it, with the lock register
eco2-scan-shift: SCAN_CHAIN_REPORT := $(ECO2_FINAL)/scan_chains.rpt
eco2-scan-shift: $(ECO2_SCAN_NETLIST) $(SCAN_SRAM_MODELS) scripts/scan_shift.sv
	grep -E '^7 +ring_clk +123 ' $(SCAN_CHAIN_REPORT)
	$(scan_lengths) \
	$(call simulate,scan_shift_tb,$(SCAN_MODELS) $(ECO2_SCAN_NETLIST) scripts/scan_shift.sv $$lengths,$(ECO2)/scan_shift/shift.log); \
	$(call scan_verdict,$(ECO2)/scan_shift/shift.log,scan shift)

eco2-xcheck: $(ECO2_RTL) $(ECO2_SCAN_NETLIST) $(SCAN_SRAM_MODELS) scripts/xcheck.sv
	mkdir -p $(ECO2)/xcheck
	$(call simulate,xcheck_tb,$(SCAN_MODELS) $(ECO2_RTL) scripts/xcheck.sv,$(ECO2)/xcheck/rtl.log); \
	echo "patched RTL:"; $(call scan_verdict,$(ECO2)/xcheck/rtl.log,xcheck); rtl=$$?; \
	$(call simulate,xcheck_tb,$(SCAN_MODELS) $(ECO2_SCAN_NETLIST) scripts/xcheck.sv,$(ECO2)/xcheck/netlist.log); \
	echo "netlist of the ECO:"; $(call scan_verdict,$(ECO2)/xcheck/netlist.log,xcheck); netlist=$$?; \
	[ $$rtl -eq 0 ] && [ $$netlist -eq 0 ]

eco2-check-power:
	$(MAKE) --no-print-directory check-power SIGNOFF_DIR=$(BUILD)/signoff/tideway_hog_eco2

# The used spares count as logic. Their inputs that stay on a tie net are listed, and a type whose worst
# distance then exceeds the limit fails here and stands in the open list.
.PHONY: eco2-spare-report
eco2-spare-report: $(ECO2_FINAL)/tideway_hog.odb $$(CELL_LEF) $$(SRAM_LEFS)
	$(SPARE_CHECK) --used-as-logic --pending tb/pending --def $(ECO2_FINAL)/tideway_hog.def --out $(ECO2)/spares/report.txt

# Without the open list the report must fail on the distances that it holds open, and with a row for a
# figure that is met it must fail on that row.
.PHONY: eco2-spare-report-fault
eco2-spare-report-fault: $(ECO2_FINAL)/tideway_hog.odb $$(CELL_LEF) $$(SRAM_LEFS) tests/cases/spare_pending_met.txt
	mkdir -p $(ECO2)/spares
	! $(SPARE_CHECK) --used-as-logic --def $(ECO2_FINAL)/tideway_hog.def > $(ECO2)/spares/fault_no_list.txt
	grep -q '^FAIL distance or2:' $(ECO2)/spares/fault_no_list.txt
	! $(SPARE_CHECK) --used-as-logic --pending tests/cases/spare_pending_met.txt --def $(ECO2_FINAL)/tideway_hog.def \
	  > $(ECO2)/spares/fault_met_row.txt
	grep -q '^FAIL distance buf: .* met but listed open' $(ECO2)/spares/fault_met_row.txt
	@echo "the spare report failed without the open list and on a row for a met figure, as it should"

# hand-off views of the ECO, written and checked by the same rules as the base's, in folders of their own
ECO2_HANDOFF := HANDOFF_SOURCE_DIR=$(ECO2_FINAL) HANDOFF_DIR=$(ECO2)/handoff HANDOFF_WORK=$(ECO2)/handoff_work \
  HANDOFF_CHECK_DIR=$(ECO2)/check/handoff SIGNOFF_REPORT=$(BUILD)/signoff/tideway_hog_eco2/report.json

.PHONY: eco2-handoff eco2-check-handoff eco2-check-pins
eco2-handoff: $(ECO2_FINAL)/tideway_hog.gds
	$(MAKE) --no-print-directory handoff $(ECO2_HANDOFF)

eco2-check-handoff: eco2-handoff
	$(MAKE) --no-print-directory check-handoff $(ECO2_HANDOFF)

# the pin contract against the ECO's abstract
eco2-check-pins: eco2-handoff
	$(MAKE) --no-print-directory check-pins HANDOFF_DIR=$(ECO2)/handoff

-include eco/eco2_bench.mk
-include scripts/gds_layers.mk

# ECO 1: ring node revision 1 on release 1.3's final database
# (Tideway-HOG specification, section Ring node revision 1)
ECO1 := $(BUILD)/eco1
ECO1_FINAL := $(ECO1)/final

# patched copies of the RTL and the testbench
ECO1_RTL_SOURCES := $(shell jq -r '.files[]' design.json)
ECO1_TB_SOURCES := $(shell jq -r '.bench.files[]' design.json)
ECO1_RTL := $(ECO1_RTL_SOURCES:%=$(ECO1)/%)
ECO1_TB := $(ECO1_TB_SOURCES:%=$(ECO1)/%)

$(ECO1_RTL) &: $$(call stage_key,eco1_rtl,eco/ring_node.patch $(ECO1_RTL_SOURCES),)
	rm -rf $(ECO1)/rtl
	mkdir -p $(ECO1)/rtl
	cp $(ECO1_RTL_SOURCES) $(ECO1)/rtl/
	patch -p1 -d $(ECO1) --no-backup-if-mismatch < eco/ring_node.patch

$(ECO1_TB) &: $$(call stage_key,eco1_tb,eco/testbench.patch $(ECO1_TB_SOURCES),)
	rm -rf $(ECO1)/tb
	mkdir -p $(ECO1)/tb
	cp $(ECO1_TB_SOURCES) $(ECO1)/tb/
	patch -p1 -d $(ECO1) --no-backup-if-mismatch < eco/testbench.patch

.PHONY: eco1-sources eco1 eco1-gds
eco1-sources: $(ECO1_RTL) $(ECO1_TB)

# synthesis and proofs of the patched RTL, whose netlist the checks below read
-include tools/eco1.mk

# The patched testbench on release 1.3's RTL must fail every run on the identity's revision, and the runs
# that write scratch on a read of 0x05. The error limit is raised so that a run goes on past its first error.
ECO1_BENCH_ON_BASE := $(ECO1)/bench_on_release_1_3
ECO1_SCRATCH_RUNS := geometry reset_core reset_ring reset_both reset_min

.PHONY: eco1-bench-on-base
eco1-bench-on-base: $(ECO1_TB) $(filter $(TB_BUILD)/%,$(TB_MODELS))
	rm -rf $(ECO1_BENCH_ON_BASE) && mkdir -p $(ECO1_BENCH_ON_BASE)
	$(TB_VERILATOR) --top-module tideway_hog_tb -Mdir $(ECO1_BENCH_ON_BASE)/obj $(TB_RTL) $(TB_MODELS) $(ECO1_TB) \
	  > $(ECO1_BENCH_ON_BASE)/build.log 2>&1 || { tail -n 40 $(ECO1_BENCH_ON_BASE)/build.log; exit 1; }
	for test in $(TB_TESTS); do \
	  $(ECO1_BENCH_ON_BASE)/obj/Vtideway_hog_tb +test=$$test +period_ns=$(TB_PERIOD_NS) +verilator+error+limit+100000 \
	    > $(ECO1_BENCH_ON_BASE)/run.$$test.log 2>&1; \
	  grep -q 'BENCH FAIL: read of address 00 returned 4804, expected 4814' $(ECO1_BENCH_ON_BASE)/run.$$test.log \
	    || { echo "run $$test did not fail on the identity's revision"; exit 1; }; \
	  if echo " $(ECO1_SCRATCH_RUNS) " | grep -q " $$test "; then \
	    grep -m 1 'BENCH FAIL: read of address 05' $(ECO1_BENCH_ON_BASE)/run.$$test.log \
	      || { echo "run $$test did not fail on scratch"; exit 1; }; \
	  fi; \
	done
	@echo "the patched testbench failed on release 1.3's RTL in every run, as it should"

# ECO stage
# The revision and the node identity follow the patch and the top's NODE_ID.
ECO_PREFIX ?= eco1_
ECO_REVISION ?= 1
ECO_NODE_ID ?= 1
ECO_ROOM_MARGIN ?= 30
# a flit bit tapped further than this from the ring node's registers stops the stage
ECO_TAP_REACH ?= 60
ECO_CELL_REACH ?= 40
ECO_LEAF_SINKS ?= 2
ECO_BASE_CHAINS ?= $(PLACE_DIR)/scan_chains.rpt
ECO1_SETTINGS := ECO_PREFIX ECO_REVISION ECO_NODE_ID ECO_ROOM_MARGIN ECO_TAP_REACH ECO_CELL_REACH ECO_LEAF_SINKS ECO_BASE_CHAINS
export $(ECO1_SETTINGS)

eco1: $(ECO1_FINAL)/tideway_hog.odb

$(ECO1_FINAL)/tideway_hog.odb: $(FINAL_DIR)/tideway_hog.odb $(ECO_BASE_CHAINS) \
  $$(call stage_key,eco1,eco/ring_revision1.tcl $(BACK_SCRIPTS),$(BACK_KEYED) $(ECO1_SETTINGS))
	mkdir -p $(ECO1_FINAL)
	STAGE_DIR=$(ECO1_FINAL) INPUT_DB=$< $(PNR) eco/ring_revision1.tcl 2>&1 | tee $(ECO1_FINAL)/eco1.log; test $${PIPESTATUS[0]} -eq 0

eco1-gds: $(ECO1_FINAL)/tideway_hog.gds

$(ECO1_FINAL)/tideway_hog.gds: $(ECO1_FINAL)/tideway_hog.odb \
  $$(call stage_key,eco1_gds,flow/gds.py,GDS_TECH FLOW_TECH_LEF FLOW_CELL_LEF FLOW_MACRO_LEFS CELL_GDS MACRO_GDS)
	python3 flow/gds.py --def $(ECO1_FINAL)/tideway_hog.def --tech $(GDS_TECH) --top tideway_hog --out $@ \
	  $(addprefix --lef ,$(FLOW_TECH_LEF) $(FLOW_CELL_LEF) $(FLOW_MACRO_LEFS)) $(addprefix --gds ,$(CELL_GDS) $(MACRO_GDS)) \
	  2>&1 | tee $(ECO1_FINAL)/gds.log; test $${PIPESTATUS[0]} -eq 0

# picture of the ring node's neighbourhood with the ECO's cells marked, drawn by the layout viewer's module
ECO1_IMAGE_MARGIN ?= 20
PYTHON_EXE ?= python3

.PHONY: eco1-image
eco1-image: $(ECO1_FINAL)/ring_node.png

$(ECO1_FINAL)/ring_node.png: $(ECO1_FINAL)/tideway_hog.odb eco/ring_image.tcl eco/ring_image.py
	IMAGE_DEF=$(ECO1_FINAL)/tideway_hog.def IMAGE_CELLS=$(ECO1_FINAL)/ring_node_cells.txt IMAGE_MARGIN=$(ECO1_IMAGE_MARGIN) \
	  $(IMAGE_TOOL) eco/ring_image.tcl 2>&1 | tail -1
	$(PYTHON_EXE) eco/ring_image.py --cells $(ECO1_FINAL)/ring_node_cells.txt --out $@ --width $(IMAGE_WIDTH)

# the project's own checks on the ECO's database
.PHONY: eco1-check-cells eco1-check-floorplan eco1-check-clocks eco1-scan-shift eco1-xcheck eco1-check-power

eco1-check-cells: $(APPROVED_CELLS) $(ECO1_SYNTH_NETLIST) $(ECO1_FINAL)/tideway_hog.odb
	$(CELL_CHECK) $(ECO1_SYNTH_NETLIST) $(ECO1_FINAL)/tideway_hog.def

eco1-check-floorplan: $(ECO1_FINAL)/tideway_hog.odb
	CHECK_DEF=$(ECO1_FINAL)/tideway_hog.def $(PNR) scripts/check_floorplan.tcl

eco1-check-clocks: $(ECO1_FINAL)/tideway_hog.odb
	$(MAKE) --no-print-directory check-clocks CLOCK_CHECK_DB=$(ECO1_FINAL)/tideway_hog.odb CLOCK_CHECK_DIR=$(ECO1)/clock_check \
	  CLOCK_SPEF_DIR=$(ECO1_FINAL)

ECO1_SCAN_NETLIST := $(ECO1)/scan_shift/tideway_hog.v

$(ECO1_SCAN_NETLIST): $(ECO1_FINAL)/tideway_hog.odb scripts/scan_shift.tcl
	mkdir -p $(@D)
	NETLIST_DEF=$(ECO1_FINAL)/tideway_hog.def NETLIST_FILE=$@ NETLIST_PHYSICAL_CELLS="$(SCAN_PHYSICAL_CELLS)" \
	  openroad -exit -no_init scripts/scan_shift.tcl > $(@D)/netlist.log 2>&1 || { tail -20 $(@D)/netlist.log; exit 1; }

# chain 7 as the ECO stage reports it, with the scratch flops
eco1-scan-shift: SCAN_CHAIN_REPORT := $(ECO1_FINAL)/scan_chains.rpt
eco1-scan-shift: $(ECO1_SCAN_NETLIST) $(SCAN_SRAM_MODELS) scripts/scan_shift.sv
	$(scan_lengths) \
	$(call simulate,scan_shift_tb,$(SCAN_MODELS) $(ECO1_SCAN_NETLIST) scripts/scan_shift.sv $$lengths,$(ECO1)/scan_shift/shift.log); \
	$(call scan_verdict,$(ECO1)/scan_shift/shift.log,scan shift)

eco1-xcheck: $(ECO1_RTL) $(ECO1_SCAN_NETLIST) $(SCAN_SRAM_MODELS) scripts/xcheck.sv
	mkdir -p $(ECO1)/xcheck
	$(call simulate,xcheck_tb,$(SCAN_MODELS) $(ECO1_RTL) scripts/xcheck.sv,$(ECO1)/xcheck/rtl.log); \
	echo "patched RTL:"; $(call scan_verdict,$(ECO1)/xcheck/rtl.log,xcheck); rtl=$$?; \
	$(call simulate,xcheck_tb,$(SCAN_MODELS) $(ECO1_SCAN_NETLIST) scripts/xcheck.sv,$(ECO1)/xcheck/netlist.log); \
	echo "netlist of the ECO:"; $(call scan_verdict,$(ECO1)/xcheck/netlist.log,xcheck); netlist=$$?; \
	[ $$rtl -eq 0 ] && [ $$netlist -eq 0 ]

eco1-check-power:
	$(MAKE) --no-print-directory check-power SIGNOFF_DIR=$(BUILD)/signoff/tideway_hog_eco1

# hand-off views of the ECO, written and checked by the same rules as the base's, in folders of their own
ECO1_HANDOFF := HANDOFF_SOURCE_DIR=$(ECO1_FINAL) HANDOFF_DIR=$(ECO1)/handoff HANDOFF_WORK=$(ECO1)/handoff_work \
  HANDOFF_CHECK_DIR=$(ECO1)/check/handoff SIGNOFF_REPORT=$(BUILD)/signoff/tideway_hog_eco1/report.json ECO1_VIEWS=1

.PHONY: eco1-handoff eco1-check-handoff
eco1-handoff: $(ECO1_FINAL)/tideway_hog.gds
	$(MAKE) --no-print-directory handoff $(ECO1_HANDOFF)

eco1-check-handoff: eco1-handoff
	$(MAKE) --no-print-directory check-handoff $(ECO1_HANDOFF)

# The ECO keeps release 1.3's pins and outline, which the two abstracts must show, and the comparison must
# fail against an abstract with a smaller outline and missing pins.
.PHONY: eco1-compare-abstracts eco1-compare-abstracts-fault
eco1-compare-abstracts: $(HANDOFF_DIR)/tideway_hog.lef eco1-handoff
	python3 scripts/compare_abstracts.py $(HANDOFF_DIR)/tideway_hog.lef $(ECO1)/handoff/tideway_hog.lef

eco1-compare-abstracts-fault: $(HANDOFF_DIR)/tideway_hog.lef
	! python3 scripts/compare_abstracts.py $(HANDOFF_DIR)/tideway_hog.lef tests/cases/handoff_bad.lef
	@echo "the comparison failed against the bad abstract, as it should"

ifeq ($(ECO1_VIEWS),)
handoff: eco1-handoff
check-handoff: eco1-check-handoff eco1-compare-abstracts
check-handoff-fault: eco1-compare-abstracts-fault
endif


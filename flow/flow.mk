-include tools/flow_pnr.mk

PNR ?= openroad -exit -no_init
PNR_HOOKS ?=
IMAGE_TOOL ?= openroad -exit -no_init

# inputs
FLOW_NETLIST ?= $(BUILD)/synth/tideway_hog.v
FLOW_SDC ?= constraints/func.sdc
FLOW_VIEWS ?= $(BUILD)/views
FLOW_TECH_LEF ?= $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef
FLOW_RC_TCL ?= $(FLOW_HOME)/platforms/sky130hd/setRC.tcl
FLOW_CELL_LEF ?= $(FLOW_VIEWS)/sky130_fd_sc_hd_restricted.lef
FLOW_MACROS := sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8
FLOW_MACRO_LEFS ?= $(FLOW_MACROS:%=$(FLOW_VIEWS)/%.lef)
FLOW_SLOW_LIBS ?= $(FLOW_VIEWS)/sky130_fd_sc_hd__ss_100C_1v60.lib $(FLOW_MACROS:%=$(FLOW_VIEWS)/%_TT_1p8V_25C.lib)
FLOW_THREADS := 8

# floorplan
CORE_UTILIZATION ?= 55
CORE_ASPECT ?= 3.5
CORE_MARGIN ?= 4
EDGE_CHANNEL ?= 40
MACRO_CHANNEL ?= 60
SOUTH_GAP ?= 1700
MACRO_HALO ?= 6
GCELL_PITCH ?= 6.9
GCELL_OFFSET ?= 1.0
LANE_DENSITY ?= 0.55
TAP_CELL ?= sky130_fd_sc_hd__tapvpwrvgnd_1
TAP_DISTANCE ?= 14
SIGNAL_LAYERS ?= met1-met4
CLOCK_LAYERS ?= met3-met4
PIN_HOR_LAYER ?= met3
PIN_VER_LAYER ?= met2
PIN_CONTRACT ?= constraints/pins.def

# scan
# SCAN_CHAIN_CLOCKS names the clock port of each chain, from scan_in[0] to scan_in[7], and
# SCAN_RESETS each reset pin with its asserted level.
SCAN_ENABLE_PORT ?= scan_en
SCAN_IN_PORT ?= scan_in
SCAN_OUT_PORT ?= scan_out
SCAN_CHAIN_CLOCKS ?= clk clk clk clk clk clk clk ring_clk
SCAN_RESETS ?= rst_n=0 ring_rst_n=0
SCAN_RESET_CYCLES ?= 4

# spare islands
# (Tideway-HOG specification, section Spare cells) Each entry of the mix is a
# type, its cell and its count in one island.
SPARE_MIX ?= inv sky130_fd_sc_hd__inv_2 2 buf sky130_fd_sc_hd__buf_2 1 nand2 sky130_fd_sc_hd__nand2_2 2 \
  and2 sky130_fd_sc_hd__and2_2 1 or2 sky130_fd_sc_hd__or2_2 1 and3 sky130_fd_sc_hd__and3_2 1 \
  a21o sky130_fd_sc_hd__a21o_2 1 o21a sky130_fd_sc_hd__o21a_2 1 mux2 sky130_fd_sc_hd__mux2_2 1 \
  flop sky130_fd_sc_hd__sdfxtp_2 1
SPARE_TIE ?= sky130_fd_sc_hd__conb_1
SPARE_BAND_PITCH ?= 200
SPARE_BAND_INSET ?= 30
SPARE_EDGE_PITCH ?= 220
SPARE_GAP_PITCH ?= 190

# placement
PLACE_DENSITY ?= 0.62
PLACE_ROUTABILITY ?= 0
PLACE_PADDING ?= 1
# 1 places each readout FIFO entry in rows of the south gap, with a bit at one x in every entry
READOUT_ROWS ?= 1

# settings by stage
FLOW_SETTINGS := PNR_HOOKS FLOW_NETLIST FLOW_SDC FLOW_TECH_LEF FLOW_RC_TCL FLOW_CELL_LEF FLOW_MACRO_LEFS FLOW_SLOW_LIBS
FLOORPLAN_SETTINGS := CORE_UTILIZATION CORE_ASPECT CORE_MARGIN EDGE_CHANNEL MACRO_CHANNEL SOUTH_GAP MACRO_HALO GCELL_PITCH \
  GCELL_OFFSET LANE_DENSITY TAP_CELL TAP_DISTANCE SIGNAL_LAYERS CLOCK_LAYERS PIN_HOR_LAYER PIN_VER_LAYER PIN_CONTRACT
SCAN_SETTINGS := SCAN_ENABLE_PORT SCAN_IN_PORT SCAN_OUT_PORT SCAN_CHAIN_CLOCKS SCAN_RESETS SCAN_RESET_CYCLES
SPARE_SETTINGS := SPARE_MIX SPARE_TIE SPARE_BAND_PITCH SPARE_BAND_INSET SPARE_EDGE_PITCH SPARE_GAP_PITCH
PLACE_SETTINGS := $(SPARE_SETTINGS) PLACE_DENSITY PLACE_ROUTABILITY PLACE_PADDING READOUT_ROWS

export FLOW_THREADS $(FLOW_SETTINGS) $(FLOORPLAN_SETTINGS) $(SCAN_SETTINGS) $(PLACE_SETTINGS)

# A stage is keyed on the settings of its own group and of the groups before it. The thread count
# is not keyed, so a run with fewer threads keeps the stages that it finds.
FLOORPLAN_KEYED := PNR $(FLOW_SETTINGS) $(FLOORPLAN_SETTINGS)
SCAN_KEYED := $(FLOORPLAN_KEYED) $(SCAN_SETTINGS)
PLACE_KEYED := $(SCAN_KEYED) $(PLACE_SETTINGS)

FLOORPLAN_DIR := $(BUILD)/floorplan
SCAN_DIR := $(BUILD)/scan
PLACE_DIR := $(BUILD)/place

FLOORPLAN_SCRIPTS := flow/load.tcl flow/floorplan.tcl flow/macros.tcl flow/pins.tcl flow/regions.tcl flow/grid.tcl \
  $(PIN_CONTRACT)

.PHONY: floorplan scan place check-floorplan check-floorplan-bad

floorplan: $(FLOORPLAN_DIR)/floorplan.odb
scan: $(SCAN_DIR)/scan.odb
place: $(PLACE_DIR)/place.odb $(PLACE_DIR)/layout.png

$(FLOORPLAN_DIR)/floorplan.odb: $(FLOW_NETLIST) $(FLOW_CELL_LEF) $(FLOW_MACRO_LEFS) $(FLOW_SLOW_LIBS) \
  $$(call stage_key,floorplan,$(FLOORPLAN_SCRIPTS) $(PNR_HOOKS),$(FLOORPLAN_KEYED))
	mkdir -p $(FLOORPLAN_DIR)
	STAGE_DIR=$(FLOORPLAN_DIR) $(PNR) flow/floorplan.tcl 2>&1 | tee $(FLOORPLAN_DIR)/floorplan.log; test $${PIPESTATUS[0]} -eq 0

$(SCAN_DIR)/scan.odb: $(FLOORPLAN_DIR)/floorplan.odb \
  $$(call stage_key,scan,flow/load.tcl flow/scan.tcl $(PNR_HOOKS),$(SCAN_KEYED))
	mkdir -p $(SCAN_DIR)
	STAGE_DIR=$(SCAN_DIR) INPUT_DB=$< $(PNR) flow/scan.tcl 2>&1 | tee $(SCAN_DIR)/scan.log; test $${PIPESTATUS[0]} -eq 0

$(PLACE_DIR)/place.odb: $(SCAN_DIR)/scan.odb \
  $$(call stage_key,place,flow/load.tcl flow/place.tcl flow/spares.tcl flow/readout_geometry.tcl flow/readout_rows.tcl flow/stitch.tcl \
  $(PNR_HOOKS) $(FLOW_SDC),$(PLACE_KEYED))
	mkdir -p $(PLACE_DIR)
	STAGE_DIR=$(PLACE_DIR) INPUT_DB=$< $(PNR) flow/place.tcl 2>&1 | tee $(PLACE_DIR)/place.log; test $${PIPESTATUS[0]} -eq 0

$(PLACE_DIR)/layout.png: $(PLACE_DIR)/place.odb \
  $$(call stage_key,place_image,flow/image.tcl,IMAGE_TOOL FLOW_TECH_LEF FLOW_CELL_LEF FLOW_MACRO_LEFS)
	IMAGE_DEF=$(PLACE_DIR)/place.def IMAGE_PNG=$@ QT_QPA_PLATFORM=offscreen $(IMAGE_TOOL) flow/image.tcl 2>&1 | tail -5
	test -s $@

# floorplan check
check-floorplan: $(PLACE_DIR)/place.odb
	CHECK_DEF=$(PLACE_DIR)/place.def $(PNR) scripts/check_floorplan.tcl

# The bad case must fail, and on each fault that it holds.
BAD_FLOORPLAN_FAULTS := outline:aspect utilization macros keepouts:channels keepouts:halo pins scan:flops \
  scan:chains scan:clocks scan:balance scan:synchronizers layers

check-floorplan-bad:
	mkdir -p $(BUILD)/check
	! CHECK_DEF=tests/cases/floorplan_bad.def $(PNR) scripts/check_floorplan.tcl > $(BUILD)/check/floorplan_bad.log 2>&1
	grep -E '^(PASS|FAIL|floorplan check)' $(BUILD)/check/floorplan_bad.log
	for fault in $(BAD_FLOORPLAN_FAULTS); do grep -q "^FAIL $$fault:" $(BUILD)/check/floorplan_bad.log || exit 1; done

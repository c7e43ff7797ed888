-include tools/flow_back.mk

BACK_HOOKS ?=
PDK_ROOT ?= /opt/pdk
KIT := $(PDK_ROOT)/sky130A

# corners and modes
FLOW_TYPICAL_LIBS ?= $(FLOW_VIEWS)/sky130_fd_sc_hd__tt_025C_1v80.lib $(FLOW_MACROS:%=$(FLOW_VIEWS)/%_TT_1p8V_25C.lib)
FLOW_FAST_LIBS ?= $(FLOW_VIEWS)/sky130_fd_sc_hd__ff_n40C_1v95.lib $(FLOW_MACROS:%=$(FLOW_VIEWS)/%_TT_1p8V_25C.lib)
FLOW_SHIFT_SDC ?= constraints/shift.sdc
RC_RULES_MIN ?= $(KIT)/libs.tech/openlane/rules.openrcx.sky130A.min.calibre
RC_RULES_NOM ?= $(KIT)/libs.tech/openlane/rules.openrcx.sky130A.nom.calibre
RC_RULES_MAX ?= $(KIT)/libs.tech/openlane/rules.openrcx.sky130A.max.calibre
KIT_TECH_LEF ?= $(KIT)/libs.ref/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef
EXTRACT_THREADS ?= 2
RC_SCALE_MIN ?= 0.75 0.91
RC_SCALE_MAX ?= 1.34 1.08
SIGNAL_ESTIMATE_LAYERS ?= met2 met3
CLOCK_ESTIMATE_LAYERS ?= met3 met4

# clock tree
# Leaves whose sinks see more than CLOCK_LEAF_SLEW at ss are driven harder
# with CLOCK_LEAF_CELL, so that sink slew stays below 0.13 ns at tt
# (Tideway-HOG specification, section Clock distribution).
CLOCK_LEAF_SLEW ?= 0.19
CLOCK_LEAF_CELL ?= sky130_fd_sc_hd__clkbuf_8
CTS_BUFFERS ?= sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8
CTS_ROOT_BUFFER ?= sky130_fd_sc_hd__clkbuf_8
CTS_MAX_SKEW ?= 0
CTS_NDR ?= none
CLOCK_GATE_REACH ?= 400
RING_DELAY_CELL ?= sky130_fd_sc_hd__clkbuf_2
# Routed, the ring tree arrived 0.30 ns (release 1.1) and 0.45 ns (trial 1 of the power recovery) after
# the core tree that it was matched to at this stage.
RING_DELAY_LEAD ?= 0.35
MACRO_CLOCK_GATE ?= sky130_fd_sc_hd__sdlclkp_4
# each SRAM clock pin is brought this close to the registers' mean arrival at ss at the tree stage,
# inside the clock check's 0.4 ns for the spread that routing adds
MACRO_CLOCK_WINDOW ?= 0.15
MACRO_CLOCK_PAD ?= sky130_fd_sc_hd__clkbuf_2
# how far from its gate, in microns, a macro branch may take its clock
MACRO_CLOCK_REACH ?= 200
MACRO_CLOCK_LEAF_PENALTY ?= 0.2
MACRO_CLOCK_TRIES ?= 6
PORT_BUFFER ?= sky130_fd_sc_hd__buf_2
# ports without a budget, whose registers the clock check does not hold to the mean
PORT_CLOCK_UNBUDGETED ?= $(SCAN_ENABLE_PORT) rst_n ring_rst_n
CTS_SETUP_MARGIN ?= 0.05
CTS_HOLD_MARGIN ?= 0.05

# decoupling
# 1.1 nF in all, with each cell's gate capacitance in fF from the kit's
# netlists (Tideway-HOG specification, section Power)
SUPPLY_VOLTAGE ?= 1.8
DECAP_TARGET_FF ?= 1100000
DECAP_CELLS ?= sky130_fd_sc_hd__decap_12 56 sky130_fd_sc_hd__decap_8 34 sky130_fd_sc_hd__decap_6 24 sky130_fd_sc_hd__decap_4 12

# routing
# Clock nets are held to this factor of their bounding box, plus the slack in microns.
CLOCK_LENGTH_FACTOR ?= 1.3
CLOCK_LENGTH_SLACK ?= 20
ANTENNA_DIODE ?= sky130_fd_sc_hd__diode_2
ANTENNA_MARGIN ?= 30
ROUTE_ITERATIONS ?= 150
# Sign-off read setup up to 0.068 ns worse than the routed repair (the readout's read path, a trial of
# the repair with more rounds), so the margin covers that.
ROUTE_SETUP_MARGIN ?= 0.1
# The routed repair extracts with the kit's max rules alone. Judged one corner at a time on
# each corner's own extraction, hold came out up to 0.066 ns worse than the repair saw
# (an SRAM address at the typical corner, run r07), so the margin covers that gap.
ROUTE_HOLD_MARGIN ?= 0.08
ROUTE_END_ITERATION ?= 64
ROUTE_REPAIR_ROUNDS ?= 3

# ECO on the routed design
ANTENNA_ECO_LAYERS ?= met1-met3
ANTENNA_ECO_ROUNDS ?= 2
# margin below the antenna limits, in percent, that the last antenna pass keeps by OpenROAD's check
ANTENNA_ECO_MARGIN ?= 5
ECO_HOLD_MARGIN ?= 0.03
# the constraints' 0.75 ns slew limit less 5%
ECO_SLEW_TARGET ?= 0.71
# clock sink slew held below the clock check's 0.21 ns at ss, with the margin that sign-off reads above this stage
ECO_CLOCK_SLEW ?= 0.20
# SRAM clock pins are mended on the routed design beyond this distance from the registers' mean at ss,
# inside the clock check's 0.4 ns
# a register on a port path further than this from the registers' mean arrival at ss on the extracted
# wires is mended, inside the clock check's 0.4 ns
ECO_PORT_WINDOW ?= 0.35
ECO_MACRO_WINDOW ?= 0.3
ECO_DELAY_CELL ?= sky130_fd_sc_hd__dlygate4sd1_1
# room cleared of decap cells on each side of a new or resized cell, in microns
ECO_DECAP_CLEARANCE ?= 10
# the clearance's multiples tried in turn where a legalization fails, and the furthest move, in microns,
# that the legalization keeps to where it can
ECO_CLEARANCE_STEPS ?= 1 2.5 5
ECO_MAX_DISPLACEMENT ?= 20
ECO_DELAY_SETUP_ROOM ?= 1.5
ECO_HOLD_BUFFER ?= sky130_fd_sc_hd__clkbuf_1
ECO_HOLD_BUFFER_SETUP_ROOM ?= 0.4
# A buffer halfway along a net whose driver can't grow; empty leaves such nets as they are. On the
# readout's read path one cost 0.16 ns of setup (a trial on the placement of commit e79a25b).
ECO_SLEW_BUFFER ?=

# finish
FILL_CELLS ?= sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1
NETLIST_PHYSICAL_CELLS ?= sky130_fd_sc_hd__fill_* sky130_fd_sc_hd__decap_* sky130_fd_sc_hd__tapvpwrvgnd_1
GDS_TECH ?= $(FLOW_HOME)/platforms/sky130hd/sky130hd.lyt
CELL_GDS ?= $(KIT)/libs.ref/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds
MACRO_GDS ?= $(FLOW_MACROS:%=$(KIT)/libs.ref/sky130_sram_macros/gds/%.gds)
IMAGE_WIDTH ?= 900

export KIT_TECH_LEF EXTRACT_THREADS FLOW_TYPICAL_LIBS FLOW_FAST_LIBS FLOW_SHIFT_SDC RC_RULES_MIN RC_RULES_NOM RC_RULES_MAX RC_SCALE_MIN RC_SCALE_MAX
export SIGNAL_ESTIMATE_LAYERS CLOCK_ESTIMATE_LAYERS BACK_HOOKS
export SUPPLY_VOLTAGE DECAP_TARGET_FF DECAP_CELLS CLOCK_LEAF_SLEW CLOCK_LEAF_CELL CTS_BUFFERS CTS_ROOT_BUFFER CTS_NDR CTS_MAX_SKEW CLOCK_GATE_REACH RING_DELAY_CELL RING_DELAY_LEAD MACRO_CLOCK_GATE MACRO_CLOCK_WINDOW MACRO_CLOCK_PAD MACRO_CLOCK_REACH MACRO_CLOCK_LEAF_PENALTY MACRO_CLOCK_TRIES PORT_BUFFER PORT_CLOCK_UNBUDGETED CTS_SETUP_MARGIN CTS_HOLD_MARGIN
export CLOCK_LENGTH_FACTOR CLOCK_LENGTH_SLACK ANTENNA_DIODE ANTENNA_MARGIN ROUTE_ITERATIONS ROUTE_SETUP_MARGIN ROUTE_HOLD_MARGIN ROUTE_END_ITERATION ROUTE_REPAIR_ROUNDS
export ECO_SLEW_TARGET ECO_CLOCK_SLEW ECO_MACRO_WINDOW ECO_PORT_WINDOW ECO_HOLD_MARGIN ECO_DECAP_CLEARANCE ECO_CLEARANCE_STEPS ECO_MAX_DISPLACEMENT ECO_DELAY_CELL ECO_DELAY_SETUP_ROOM ECO_HOLD_BUFFER ECO_HOLD_BUFFER_SETUP_ROOM ECO_SLEW_BUFFER APPROVED_CELLS ANTENNA_ECO_LAYERS ANTENNA_ECO_ROUNDS ANTENNA_ECO_MARGIN FILL_CELLS NETLIST_PHYSICAL_CELLS IMAGE_WIDTH

CTS_DIR := $(BUILD)/cts
ROUTE_DIR := $(BUILD)/route
ECO_DIR := $(BUILD)/eco
FINAL_DIR := $(BUILD)/final
BACK_SCRIPTS := flow/load.tcl flow/corners.tcl flow/extract.tcl $(PNR_HOOKS) $(BACK_HOOKS) $(FLOW_SDC) $(FLOW_SHIFT_SDC)

# Every back-end stage is keyed on the settings of the stages before it and on every setting that this file
# exports. The names are read from the export lines, so that a setting added to one needs no second list.
# The thread count and the picture's width are left out, and the picture keys its width on its own.
BACK_SETTINGS := $(filter-out EXTRACT_THREADS IMAGE_WIDTH,$(shell sed -n 's/^export //p' flow/back.mk))
BACK_KEYED := $(PLACE_KEYED) $(BACK_SETTINGS)

# flow/clock_tree.tcl is sourced by flow/cts.tcl where it exists
CTS_SCRIPTS := flow/cts.tcl $(wildcard flow/clock_tree.tcl)

.PHONY: cts global_route route eco finish gds

cts: $(CTS_DIR)/cts.odb

$(CTS_DIR)/cts.odb: $(PLACE_DIR)/place.odb \
  $$(call stage_key,cts,$(CTS_SCRIPTS) $(BACK_SCRIPTS),$(BACK_KEYED))
	mkdir -p $(CTS_DIR)
	STAGE_DIR=$(CTS_DIR) INPUT_DB=$< $(PNR) flow/cts.tcl 2>&1 | tee $(CTS_DIR)/cts.log; test $${PIPESTATUS[0]} -eq 0

global_route: $(ROUTE_DIR)/global_route.odb

$(ROUTE_DIR)/global_route.odb: $(CTS_DIR)/cts.odb \
  $$(call stage_key,global_route,flow/global_route.tcl $(BACK_SCRIPTS),$(BACK_KEYED))
	mkdir -p $(ROUTE_DIR)
	STAGE_DIR=$(ROUTE_DIR) INPUT_DB=$< $(PNR) flow/global_route.tcl 2>&1 | tee $(ROUTE_DIR)/global_route.log; test $${PIPESTATUS[0]} -eq 0

route: $(ROUTE_DIR)/route.odb

$(ROUTE_DIR)/route.odb: $(ROUTE_DIR)/global_route.odb \
  $$(call stage_key,route,flow/detail_route.tcl $(BACK_SCRIPTS),$(BACK_KEYED))
	STAGE_DIR=$(ROUTE_DIR) INPUT_DB=$< $(PNR) flow/detail_route.tcl 2>&1 | tee $(ROUTE_DIR)/route.log; test $${PIPESTATUS[0]} -eq 0

eco: $(ECO_DIR)/eco.odb

$(ECO_DIR)/eco.odb: $(ROUTE_DIR)/route.odb \
  $$(call stage_key,eco,flow/eco.tcl flow/antenna_check.tcl $(BACK_SCRIPTS),$(BACK_KEYED))
	mkdir -p $(ECO_DIR)
	STAGE_DIR=$(ECO_DIR) INPUT_DB=$< $(PNR) flow/eco.tcl 2>&1 | tee $(ECO_DIR)/eco.log; test $${PIPESTATUS[0]} -eq 0

finish: $(FINAL_DIR)/tideway_hog.odb

$(FINAL_DIR)/tideway_hog.odb: $(ECO_DIR)/eco.odb \
  $$(call stage_key,finish,flow/finish.tcl flow/load.tcl $(PNR_HOOKS),$(BACK_KEYED))
	mkdir -p $(FINAL_DIR)
	STAGE_DIR=$(FINAL_DIR) INPUT_DB=$< $(PNR) flow/finish.tcl 2>&1 | tee $(FINAL_DIR)/finish.log; test $${PIPESTATUS[0]} -eq 0

gds: $(FINAL_DIR)/tideway_hog.gds $(FINAL_DIR)/layout.png

$(FINAL_DIR)/tideway_hog.gds: $(FINAL_DIR)/tideway_hog.odb \
  $$(call stage_key,gds,flow/gds.py,GDS_TECH FLOW_TECH_LEF FLOW_CELL_LEF FLOW_MACRO_LEFS CELL_GDS MACRO_GDS)
	python3 flow/gds.py --def $(FINAL_DIR)/tideway_hog.def --tech $(GDS_TECH) --top tideway_hog --out $@ \
	  $(addprefix --lef ,$(FLOW_TECH_LEF) $(FLOW_CELL_LEF) $(FLOW_MACRO_LEFS)) $(addprefix --gds ,$(CELL_GDS) $(MACRO_GDS)) \
	  2>&1 | tee $(FINAL_DIR)/gds.log; test $${PIPESTATUS[0]} -eq 0

$(FINAL_DIR)/layout.png: $(FINAL_DIR)/tideway_hog.odb \
  $$(call stage_key,final_image,flow/final_image.tcl,IMAGE_TOOL IMAGE_WIDTH FLOW_TECH_LEF FLOW_CELL_LEF FLOW_MACRO_LEFS)
	IMAGE_DEF=$(FINAL_DIR)/tideway_hog.def IMAGE_PNG=$@ QT_QPA_PLATFORM=offscreen $(IMAGE_TOOL) flow/final_image.tcl 2>&1 | tail -5
	test -s $@

# room beside the macros and in the lane regions on the routed design, before the ECO stage
ROOM_DB ?= $(ROUTE_DIR)/route.odb
ROOM_MARGIN ?= 40

.PHONY: eco-room

eco-room: $(ROOM_DB) scripts/eco_room.tcl
	ROOM_DB=$(ROOM_DB) ROOM_MARGIN=$(ROOM_MARGIN) ROOM_THREADS=2 ROOM_REPORT=$(ROUTE_DIR)/room.txt \
	  $(PNR) scripts/eco_room.tcl > $(ROUTE_DIR)/room.log 2>&1 || { tail -20 $(ROUTE_DIR)/room.log; exit 1; }
	cat $(ROUTE_DIR)/room.txt

# the layout that the views are written from, and their folders
HANDOFF_SOURCE_DIR ?= $(FINAL_DIR)
HANDOFF_DIR ?= $(BUILD)/handoff
HANDOFF_WORK ?= $(BUILD)/handoff_work
HANDOFF_CHECK_DIR ?= $(BUILD)/check/handoff
HANDOFF_THREADS ?= 4
STA ?= sta -no_init -no_splash -exit

# corners and modes
# Each corner takes its own cell views and the kit's extraction rules that sign-off takes for it.
HANDOFF_CORNERS ?= ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
HANDOFF_LIBS_ss_100C_1v60 ?= $(FLOW_SLOW_LIBS)
HANDOFF_LIBS_tt_025C_1v80 ?= $(FLOW_TYPICAL_LIBS)
HANDOFF_LIBS_ff_n40C_1v95 ?= $(FLOW_FAST_LIBS)
HANDOFF_RULES_ss_100C_1v60 ?= $(RC_RULES_MAX)
HANDOFF_RULES_tt_025C_1v80 ?= $(RC_RULES_NOM)
HANDOFF_RULES_ff_n40C_1v95 ?= $(RC_RULES_MIN)
HANDOFF_MODES ?= func shift
HANDOFF_SDC_func ?= $(FLOW_SDC)
HANDOFF_SDC_shift ?= $(FLOW_SHIFT_SDC)
HANDOFF_LIBERTY_MODE ?= func

# netlist for chip LVS
# Filler cells hold no device, so they are left out. Decap and tap cells stay, since they hold devices
# or join wells to the rails.
HANDOFF_LVS_OMITTED_CELLS ?= $(FILL_CELLS)

# abstract
HANDOFF_OBSTRUCTION_LAYERS ?= met1 met2 met3 met4
HANDOFF_SUPPLY_LAYER ?= met5

# port edges, as the specification places them
HANDOFF_NORTH_PORTS ?= pix_*
HANDOFF_SOUTH_PORTS ?= hist_*
HANDOFF_WEST_PORTS ?= clk rst_n ring_clk ring_rst_n ring_in_* scan_*
HANDOFF_EAST_PORTS ?= ring_out_*

# check
HANDOFF_CLOCK_PORTS ?= clk ring_clk
SIGNOFF_REPORT ?= $(BUILD)/signoff/tideway_hog/report.json
HANDOFF_WNS_TOLERANCE ?= 0.010

# every exported setting but the thread count is keyed
HANDOFF_SETTINGS := HANDOFF_LVS_OMITTED_CELLS HANDOFF_OBSTRUCTION_LAYERS HANDOFF_SUPPLY_LAYER \
  HANDOFF_NORTH_PORTS HANDOFF_SOUTH_PORTS HANDOFF_WEST_PORTS HANDOFF_EAST_PORTS
export HANDOFF_THREADS $(HANDOFF_SETTINGS)

HANDOFF_VIEWS := $(addprefix $(HANDOFF_DIR)/, tideway_hog.gds tideway_hog.v tideway_hog_power.v tideway_hog.lef \
  restrict_cells.py README.rst) \
  $(HANDOFF_CORNERS:%=$(HANDOFF_DIR)/tideway_hog_%.lib) $(HANDOFF_CORNERS:%=$(HANDOFF_DIR)/tideway_hog_boundary_%.sdc) \
  $(HANDOFF_CORNERS:%=$(HANDOFF_DIR)/tideway_hog_%.spef) \
  $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_CORNERS:%=$(HANDOFF_DIR)/tideway_hog_$(mode)_%.sdc))

.PHONY: handoff handoff-groups check-handoff check-handoff-lef check-handoff-liberty check-handoff-timing check-handoff-ports \
  check-handoff-cells check-handoff-fault pin-table

handoff: $(HANDOFF_VIEWS)

# layout and netlists
$(HANDOFF_DIR)/tideway_hog.gds: $(HANDOFF_SOURCE_DIR)/tideway_hog.gds
	mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/tideway_hog.v: $(HANDOFF_SOURCE_DIR)/tideway_hog.odb
	mkdir -p $(@D)
	cp $(HANDOFF_SOURCE_DIR)/tideway_hog.v $@

$(HANDOFF_DIR)/tideway_hog.lef $(HANDOFF_DIR)/tideway_hog_power.v &: $(HANDOFF_SOURCE_DIR)/tideway_hog.odb \
  $$(call stage_key,handoff_views,flow/handoff_views.tcl,PNR $(HANDOFF_SETTINGS))
	mkdir -p $(HANDOFF_DIR) $(HANDOFF_WORK)
	HANDOFF_INPUT_DB=$< HANDOFF_LEF=$(HANDOFF_DIR)/tideway_hog.lef HANDOFF_POWER_NETLIST=$(HANDOFF_DIR)/tideway_hog_power.v \
	  $(PNR) flow/handoff_views.tcl > $(HANDOFF_WORK)/views.log 2>&1 || { tail -20 $(HANDOFF_WORK)/views.log; exit 1; }
	grep '^abstract:' $(HANDOFF_WORK)/views.log

$(HANDOFF_DIR)/restrict_cells.py: $$(call stage_key,handoff_restrict_cells,scripts/restrict_cells.py,)
	mkdir -p $(@D)
	cp scripts/restrict_cells.py $@

$(HANDOFF_DIR)/README.rst: $(filter-out $(HANDOFF_DIR)/README.rst,$(HANDOFF_VIEWS)) \
  $$(call stage_key,handoff_readme,flow/handoff_readme.py,HANDOFF_MODES HANDOFF_CORNERS $(HANDOFF_CORNERS:%=HANDOFF_RULES_%))
	python3 flow/handoff_readme.py --folder $(HANDOFF_DIR) --arrivals $(HANDOFF_WORK) $(HANDOFF_MODES:%=--mode %) \
	  $(foreach corner,$(HANDOFF_CORNERS),--corner $(corner)=$(notdir $(HANDOFF_RULES_$(corner))))

# Parasitics and clock arrivals come from OpenROAD, which sign-off runs. On the layout of run r10 the router's
# own extraction gave 6% more wire capacitance at the max rules, and its timer read setup 32 ps apart on the
# same parasitics. OpenROAD takes the layout as DEF, not as the router's database.
$(HANDOFF_WORK)/layout.odb: $(HANDOFF_SOURCE_DIR)/tideway_hog.odb \
  $$(call stage_key,handoff_layout,flow/handoff_layout.tcl,FLOW_TECH_LEF FLOW_CELL_LEF FLOW_MACRO_LEFS)
	mkdir -p $(@D)
	HANDOFF_DEF=$(HANDOFF_SOURCE_DIR)/tideway_hog.def HANDOFF_LAYOUT_DB=$@ \
	  openroad -exit -no_init flow/handoff_layout.tcl > $(HANDOFF_WORK)/layout.log 2>&1 || { tail -20 $(HANDOFF_WORK)/layout.log; exit 1; }

# parasitics, extracted as the flow's routed stages extract them
$(HANDOFF_DIR)/tideway_hog_%.spef: $(HANDOFF_SOURCE_DIR)/tideway_hog.odb \
  $$(call stage_key,handoff_spef_$$*,flow/extract.tcl,HANDOFF_RULES_$$* KIT_TECH_LEF FLOW_TECH_LEF FLOW_CELL_LEF FLOW_MACRO_LEFS)
	mkdir -p $(@D) $(HANDOFF_WORK)
	EXTRACT_DEF=$(HANDOFF_SOURCE_DIR)/tideway_hog.def EXTRACT_RULES=$(HANDOFF_RULES_$*) EXTRACT_SPEF=$@ EXTRACT_THREADS=$(HANDOFF_THREADS) \
	  openroad -exit -no_init flow/extract.tcl > $(HANDOFF_WORK)/extract_$*.log 2>&1 \
	  || { tail -20 $(HANDOFF_WORK)/extract_$*.log; exit 1; }
	grep 'RCX-0045' $(HANDOFF_WORK)/extract_$*.log

# mean clock arrivals and constraints, one mode and corner at a time
define handoff_constraints
$(HANDOFF_WORK)/arrival_$(1)_$(2).txt: $(HANDOFF_WORK)/layout.odb $(HANDOFF_DIR)/tideway_hog_$(2).spef \
  $$$$(call stage_key,handoff_arrival_$(1)_$(2),flow/handoff_arrival.tcl $(HANDOFF_SDC_$(1)),HANDOFF_LIBS_$(2))
	HANDOFF_LAYOUT_DB=$(HANDOFF_WORK)/layout.odb HANDOFF_LIBS="$(HANDOFF_LIBS_$(2))" HANDOFF_SPEF=$(HANDOFF_DIR)/tideway_hog_$(2).spef \
	  HANDOFF_MODE_SDC=$(HANDOFF_SDC_$(1)) HANDOFF_ARRIVAL=$$@ openroad -exit -no_init -threads $(HANDOFF_THREADS) flow/handoff_arrival.tcl \
	  > $(HANDOFF_WORK)/arrival_$(1)_$(2).log 2>&1 || { tail -20 $(HANDOFF_WORK)/arrival_$(1)_$(2).log; exit 1; }
	cat $$@

$(HANDOFF_DIR)/tideway_hog_$(1)_$(2).sdc: $(HANDOFF_WORK)/arrival_$(1)_$(2).txt \
  $$$$(call stage_key,handoff_sdc_$(1)_$(2),scripts/handoff_sdc.py $(HANDOFF_SDC_$(1)),)
	python3 scripts/handoff_sdc.py --sdc $(HANDOFF_SDC_$(1)) --arrivals $(HANDOFF_WORK)/arrival_$(1)_$(2).txt \
	  --mode $(1) --corner $(2) --out $$@
endef
$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_constraints,$(mode),$(corner)))))

# timing models
# Each corner is written in a session of its own from constraints without driving cells, because a driving
# cell on the clock port would be counted into every arc and several corners in one session would give
# every model the slow corner's clock-to-output.
$(HANDOFF_WORK)/liberty_%.sdc: $(HANDOFF_WORK)/arrival_$(HANDOFF_LIBERTY_MODE)_%.txt \
  $$(call stage_key,handoff_liberty_sdc_$$*,scripts/handoff_sdc.py $(HANDOFF_SDC_$(HANDOFF_LIBERTY_MODE)),HANDOFF_LIBERTY_MODE)
	python3 scripts/handoff_sdc.py --sdc $(HANDOFF_SDC_$(HANDOFF_LIBERTY_MODE)) --arrivals $< \
	  --mode $(HANDOFF_LIBERTY_MODE) --corner $* --no-driving-cells --out $@

.SECONDARY: $(HANDOFF_CORNERS:%=$(HANDOFF_WORK)/liberty_%.sdc)

$(HANDOFF_DIR)/tideway_hog_%.lib: $(HANDOFF_SOURCE_DIR)/tideway_hog.odb $(HANDOFF_DIR)/tideway_hog_%.spef $(HANDOFF_WORK)/liberty_%.sdc \
  $$(call stage_key,handoff_liberty_$$*,flow/handoff_liberty.tcl,PNR HANDOFF_LIBS_$$*)
	HANDOFF_INPUT_DB=$< HANDOFF_LIBS="$(HANDOFF_LIBS_$*)" HANDOFF_SPEF=$(HANDOFF_DIR)/tideway_hog_$*.spef \
	  HANDOFF_LIBERTY_SDC=$(HANDOFF_WORK)/liberty_$*.sdc HANDOFF_LIBRARY=tideway_hog_$* HANDOFF_LIBERTY=$@ \
	  $(PNR) flow/handoff_liberty.tcl > $(HANDOFF_WORK)/liberty_$*.log 2>&1 || { tail -20 $(HANDOFF_WORK)/liberty_$*.log; exit 1; }

# boundary constraints of the timing models
# The figures are measured on the hand-off views themselves, with the timer that checks them.
$(HANDOFF_WORK)/boundary_%.txt: $(HANDOFF_DIR)/tideway_hog.v $(HANDOFF_DIR)/tideway_hog_%.spef \
  $(HANDOFF_DIR)/tideway_hog_$(HANDOFF_LIBERTY_MODE)_%.sdc $$(call stage_key,handoff_boundary_$$*,flow/handoff_boundary.tcl,STA HANDOFF_LIBS_$$*)
	mkdir -p $(@D)
	HANDOFF_LIBS="$(HANDOFF_LIBS_$*)" HANDOFF_NETLIST=$(HANDOFF_DIR)/tideway_hog.v HANDOFF_SPEF=$(HANDOFF_DIR)/tideway_hog_$*.spef \
	  HANDOFF_MODE_SDC=$(HANDOFF_DIR)/tideway_hog_$(HANDOFF_LIBERTY_MODE)_$*.sdc HANDOFF_BOUNDARY_FIGURES=$@ \
	  $(STA) -threads $(HANDOFF_THREADS) flow/handoff_boundary.tcl > $(HANDOFF_WORK)/boundary_$*.log 2>&1 \
	  || { tail -20 $(HANDOFF_WORK)/boundary_$*.log; exit 1; }
	cat $@

.SECONDARY: $(HANDOFF_CORNERS:%=$(HANDOFF_WORK)/boundary_%.txt)

$(HANDOFF_DIR)/tideway_hog_boundary_%.sdc: $(HANDOFF_WORK)/boundary_%.txt \
  $$(call stage_key,handoff_boundary_sdc_$$*,scripts/handoff_boundary.py $(HANDOFF_SDC_$(HANDOFF_LIBERTY_MODE)),HANDOFF_LIBERTY_MODE)
	python3 scripts/handoff_boundary.py --sdc $(HANDOFF_SDC_$(HANDOFF_LIBERTY_MODE)) --figures $< --corner $* --out $@

# integration notes
# LAYOUT_RUN names the run whose layout the table is written from, for example 'run r10 (commit 5feaf4f)'.
pin-table: $(HANDOFF_DIR)/tideway_hog.lef
	@test -n "$(LAYOUT_RUN)" || { echo "name the layout's run in LAYOUT_RUN"; exit 1; }
	python3 scripts/pin_table.py --lef $< --run "$(LAYOUT_RUN)" --out doc/integration_pins.rst

# checks
check-handoff: check-handoff-lef check-handoff-liberty check-handoff-timing check-handoff-ports check-handoff-cells
	@echo "the hand-off views passed every check"

HANDOFF_LEF_CHECK = $(PNR) scripts/check_handoff_lef.tcl

check-handoff-lef: $(HANDOFF_DIR)/tideway_hog.lef $(HANDOFF_DIR)/tideway_hog.v
	mkdir -p $(HANDOFF_CHECK_DIR)
	CHECK_LEF=$(HANDOFF_DIR)/tideway_hog.lef CHECK_NETLIST=$(HANDOFF_DIR)/tideway_hog.v CHECK_DEF=$(HANDOFF_SOURCE_DIR)/tideway_hog.def \
	  $(HANDOFF_LEF_CHECK) > $(HANDOFF_CHECK_DIR)/lef.log 2>&1; status=$$?; \
	  grep -E '^(PASS|FAIL|abstract check)' $(HANDOFF_CHECK_DIR)/lef.log; exit $$status

HANDOFF_LIBERTY_CHECK = python3 scripts/check_handoff.py liberty $(HANDOFF_CLOCK_PORTS:%=--clock %) --untimed $(SCAN_ENABLE_PORT)

check-handoff-liberty: $(HANDOFF_CORNERS:%=$(HANDOFF_DIR)/tideway_hog_%.lib) $(HANDOFF_DIR)/tideway_hog.v
	$(HANDOFF_LIBERTY_CHECK) --netlist $(HANDOFF_DIR)/tideway_hog.v $(HANDOFF_CORNERS:%=$(HANDOFF_DIR)/tideway_hog_%.lib)

# Each corner is timed in a session of its own, from the hand-off views alone.
$(HANDOFF_CHECK_DIR)/timing_%.txt $(HANDOFF_CHECK_DIR)/ports_%.txt: $(HANDOFF_DIR)/tideway_hog.v $(HANDOFF_DIR)/tideway_hog_%.spef \
  $(HANDOFF_DIR)/tideway_hog_func_%.sdc \
  $$(call stage_key,handoff_timing_$$*,scripts/check_handoff_timing.tcl scripts/check_handoff_ports.tcl,STA HANDOFF_LIBS_$$*)
	mkdir -p $(@D)
	CHECK_LIBS="$(HANDOFF_LIBS_$*)" CHECK_NETLIST=$(HANDOFF_DIR)/tideway_hog.v CHECK_SPEF=$(HANDOFF_DIR)/tideway_hog_$*.spef \
	  CHECK_SDC=$(HANDOFF_DIR)/tideway_hog_func_$*.sdc CHECK_RESULT=$(HANDOFF_CHECK_DIR)/timing_$*.txt \
	  CHECK_PORTS=$(HANDOFF_CHECK_DIR)/ports_$*.txt \
	  $(STA) -threads $(HANDOFF_THREADS) scripts/check_handoff_timing.tcl > $(HANDOFF_CHECK_DIR)/timing_$*.log 2>&1 \
	  || { tail -20 $(HANDOFF_CHECK_DIR)/timing_$*.log; exit 1; }

HANDOFF_TIMING_RESULTS := $(HANDOFF_CORNERS:%=$(HANDOFF_CHECK_DIR)/timing_%.txt)
HANDOFF_TIMING_CHECK = python3 scripts/check_handoff.py timing --mode func --tolerance $(HANDOFF_WNS_TOLERANCE)

check-handoff-timing: $(HANDOFF_TIMING_RESULTS)
	$(HANDOFF_TIMING_CHECK) --report $(SIGNOFF_REPORT) $(foreach corner,$(HANDOFF_CORNERS),--result $(corner)=$(HANDOFF_CHECK_DIR)/timing_$(corner).txt)

# the models in a chip
# A chip top holds one instance of the model. Its constraints are the hand-off SDC of the mode that the
# models were written in, without the block's derates and exceptions, and the boundary constraints.
$(HANDOFF_CHECK_DIR)/chip.v: $(HANDOFF_DIR)/tideway_hog.v $$(call stage_key,handoff_chip_top,scripts/check_handoff.py,)
	mkdir -p $(@D)
	python3 scripts/check_handoff.py wrapper --netlist $< --out $@

$(HANDOFF_CHECK_DIR)/chip_%.sdc: $(HANDOFF_DIR)/tideway_hog_$(HANDOFF_LIBERTY_MODE)_%.sdc \
  $$(call stage_key,handoff_chip_sdc_$$*,scripts/check_handoff.py,HANDOFF_LIBERTY_MODE)
	mkdir -p $(@D)
	python3 scripts/check_handoff.py chip-sdc --sdc $< --out $@

HANDOFF_MODEL_TIMING = CHECK_LIBS="$(HANDOFF_LIBS_$(1))" CHECK_MODEL=$(HANDOFF_DIR)/tideway_hog_$(1).lib \
  CHECK_WRAPPER=$(HANDOFF_CHECK_DIR)/chip.v CHECK_TOP=tideway_hog_chip CHECK_SDC=$(HANDOFF_CHECK_DIR)/chip_$(1).sdc \
  CHECK_BOUNDARY=$(2) CHECK_PORTS=$(3) $(STA) scripts/check_handoff_model.tcl

.SECONDARY: $(HANDOFF_CHECK_DIR)/chip.v $(HANDOFF_CORNERS:%=$(HANDOFF_CHECK_DIR)/chip_%.sdc)

$(HANDOFF_CHECK_DIR)/model_ports_%.txt: $(HANDOFF_DIR)/tideway_hog_%.lib $(HANDOFF_DIR)/tideway_hog_boundary_%.sdc \
  $(HANDOFF_CHECK_DIR)/chip.v $(HANDOFF_CHECK_DIR)/chip_%.sdc \
  $$(call stage_key,handoff_model_timing_$$*,scripts/check_handoff_model.tcl scripts/check_handoff_ports.tcl,STA HANDOFF_LIBS_$$*)
	$(call HANDOFF_MODEL_TIMING,$*,$(HANDOFF_DIR)/tideway_hog_boundary_$*.sdc,$@) > $(HANDOFF_CHECK_DIR)/model_$*.log 2>&1 \
	  || { tail -20 $(HANDOFF_CHECK_DIR)/model_$*.log; exit 1; }

# The models are written in one mode, so only that mode is compared. A model gives each arc at seven
# slews and lumps each port's net into a pin capacitance, so a port timed through it lands some tens
# of ps off the block's own timing. On the layout of run r17 (release 1.1) the ring ports, whose clock
# pin sees 0.42 ns of slew between the tables' points at 0.22 and 0.63 ns, came out up to 37 ps apart
# at ss. The faults that the check is for are far larger: the derate missing on an output is 5% of
# about 7 ns. scan_en is held constant, and the constraints check no hold on the resets.
HANDOFF_PORT_TOLERANCE ?= 0.050
HANDOFF_UNTIMED_CHECKS ?= setup:$(SCAN_ENABLE_PORT) hold:$(SCAN_ENABLE_PORT) hold:rst_n hold:ring_rst_n
HANDOFF_PORTS_CHECK = python3 scripts/check_handoff.py ports --netlist $(HANDOFF_DIR)/tideway_hog.v --mode $(HANDOFF_LIBERTY_MODE) \
  --tolerance $(HANDOFF_PORT_TOLERANCE) $(HANDOFF_CLOCK_PORTS:%=--clock %) $(HANDOFF_UNTIMED_CHECKS:%=--untimed %)

check-handoff-ports: $(HANDOFF_CORNERS:%=$(HANDOFF_CHECK_DIR)/ports_%.txt) $(HANDOFF_CORNERS:%=$(HANDOFF_CHECK_DIR)/model_ports_%.txt)
	$(HANDOFF_PORTS_CHECK) $(foreach corner,$(HANDOFF_CORNERS),\
	  --corner $(corner) $(HANDOFF_CHECK_DIR)/ports_$(corner).txt $(HANDOFF_CHECK_DIR)/model_ports_$(corner).txt)

check-handoff-cells: $(APPROVED_CELLS) $(HANDOFF_DIR)/tideway_hog.v $(HANDOFF_DIR)/tideway_hog_power.v
	$(CELL_CHECK) $(HANDOFF_DIR)/tideway_hog.v $(HANDOFF_DIR)/tideway_hog_power.v

# Every bad case must fail, and on each fault that it holds.
HANDOFF_LEF_FAULTS := outline ports edges layers supply obstructions
HANDOFF_LIBERTY_FAULTS := ports directions capacitance clocks arcs
HANDOFF_TIMING_FAULTS := setup/func/ss_100C_1v60 hold/func/tt_025C_1v80 setup/func/ff_n40C_1v95 hold/func/ff_n40C_1v95

# The copied boundary applies the block's own reset bound at the chip's ports and no derate to the model.
HANDOFF_FAULT_CORNER := ss_100C_1v60
HANDOFF_PORT_FAULTS := setup/func/ss_100C_1v60/rst_n setup/func/ss_100C_1v60/ring_rst_n setup/func/ss_100C_1v60/hist_tlast \
  hold/func/ss_100C_1v60/hist_tlast setup/func/ss_100C_1v60/ring_out_valid
HANDOFF_LISTING_FAULTS := ports/func/ss_100C_1v60/model setup/func/ss_100C_1v60/pix_tvalid hold/func/ss_100C_1v60/rst_n

check-handoff-fault: $(APPROVED_CELLS) $(HANDOFF_DIR)/tideway_hog.v $(HANDOFF_TIMING_RESULTS) \
  $(HANDOFF_CHECK_DIR)/ports_$(HANDOFF_FAULT_CORNER).txt $(HANDOFF_DIR)/tideway_hog_$(HANDOFF_FAULT_CORNER).lib \
  $(HANDOFF_CHECK_DIR)/chip.v $(HANDOFF_CHECK_DIR)/chip_$(HANDOFF_FAULT_CORNER).sdc
	mkdir -p $(HANDOFF_CHECK_DIR)
	! CHECK_LEF=tests/cases/handoff_bad.lef CHECK_NETLIST=tests/cases/handoff_ports.v CHECK_DEF=$(HANDOFF_SOURCE_DIR)/tideway_hog.def \
	  $(HANDOFF_LEF_CHECK) > $(HANDOFF_CHECK_DIR)/lef_bad.log 2>&1
	grep '^FAIL' $(HANDOFF_CHECK_DIR)/lef_bad.log
	for fault in $(HANDOFF_LEF_FAULTS); do grep -q "^FAIL $$fault:" $(HANDOFF_CHECK_DIR)/lef_bad.log || { echo "no FAIL $$fault"; exit 1; }; done
	! $(HANDOFF_LIBERTY_CHECK) --netlist tests/cases/handoff_ports.v tests/cases/handoff_bad.lib > $(HANDOFF_CHECK_DIR)/liberty_bad.log 2>&1
	grep '^FAIL' $(HANDOFF_CHECK_DIR)/liberty_bad.log
	for fault in $(HANDOFF_LIBERTY_FAULTS); do grep -q "^FAIL $$fault:" $(HANDOFF_CHECK_DIR)/liberty_bad.log || { echo "no FAIL $$fault"; exit 1; }; done
	! $(HANDOFF_TIMING_CHECK) --report tests/cases/handoff_report.json \
	  $(foreach corner,$(HANDOFF_CORNERS),--result $(corner)=$(HANDOFF_CHECK_DIR)/timing_$(corner).txt) > $(HANDOFF_CHECK_DIR)/timing_bad.log 2>&1
	grep '^FAIL' $(HANDOFF_CHECK_DIR)/timing_bad.log
	for fault in $(HANDOFF_TIMING_FAULTS); do grep -q "^FAIL $$fault:" $(HANDOFF_CHECK_DIR)/timing_bad.log || { echo "no FAIL $$fault"; exit 1; }; done
	$(CELL_CHECK) tests/cases/excluded_cells.v > $(HANDOFF_CHECK_DIR)/cells_bad.log 2>&1; test $$? -eq 1
	! python3 scripts/handoff_sdc.py --sdc tests/cases/handoff_no_arrival.sdc --arrivals tests/cases/handoff_arrival.txt \
	  --mode func --corner ss_100C_1v60 --out $(HANDOFF_CHECK_DIR)/no_arrival.sdc > $(HANDOFF_CHECK_DIR)/sdc_bad.log 2>&1
	grep -q '^error: ' $(HANDOFF_CHECK_DIR)/sdc_bad.log
	$(call HANDOFF_MODEL_TIMING,$(HANDOFF_FAULT_CORNER),tests/cases/handoff_boundary_copied.sdc,$(HANDOFF_CHECK_DIR)/model_ports_bad.txt) \
	  > $(HANDOFF_CHECK_DIR)/model_bad.log 2>&1 || { tail -20 $(HANDOFF_CHECK_DIR)/model_bad.log; exit 1; }
	! $(HANDOFF_PORTS_CHECK) --corner $(HANDOFF_FAULT_CORNER) $(HANDOFF_CHECK_DIR)/ports_$(HANDOFF_FAULT_CORNER).txt \
	  $(HANDOFF_CHECK_DIR)/model_ports_bad.txt > $(HANDOFF_CHECK_DIR)/ports_bad.log 2>&1
	grep -c '^FAIL' $(HANDOFF_CHECK_DIR)/ports_bad.log
	for fault in $(HANDOFF_PORT_FAULTS); do grep -q "^FAIL $$fault:" $(HANDOFF_CHECK_DIR)/ports_bad.log || { echo "no FAIL $$fault"; exit 1; }; done
	! $(HANDOFF_PORTS_CHECK) --corner $(HANDOFF_FAULT_CORNER) $(HANDOFF_CHECK_DIR)/ports_$(HANDOFF_FAULT_CORNER).txt \
	  tests/cases/handoff_model_ports.txt > $(HANDOFF_CHECK_DIR)/ports_listing.log 2>&1
	for fault in $(HANDOFF_LISTING_FAULTS); do grep -q "^FAIL $$fault:" $(HANDOFF_CHECK_DIR)/ports_listing.log || { echo "no FAIL $$fault"; exit 1; }; done
	$(HANDOFF_PORTS_CHECK) --corner $(HANDOFF_FAULT_CORNER) $(HANDOFF_CHECK_DIR)/ports_$(HANDOFF_FAULT_CORNER).txt \
	  tests/cases/handoff_model_ports_unread.txt > $(HANDOFF_CHECK_DIR)/ports_unread.log 2>&1; test $$? -eq 2
	grep -q '^error: ' $(HANDOFF_CHECK_DIR)/ports_unread.log
	@echo "every hand-off check failed on its bad case, as it should"

# the integration notes' table of the models' agreement with the block by port group, from check-handoff's
# port tables
handoff-groups: $(HANDOFF_CORNERS:%=$(HANDOFF_CHECK_DIR)/ports_%.txt) $(HANDOFF_CORNERS:%=$(HANDOFF_CHECK_DIR)/model_ports_%.txt)
	python3 scripts/handoff_groups.py $(foreach corner,$(HANDOFF_CORNERS),\
	  --corner $(firstword $(subst _, ,$(corner)))=$(HANDOFF_CHECK_DIR)/ports_$(corner).txt,$(HANDOFF_CHECK_DIR)/model_ports_$(corner).txt) \
	  > $(HANDOFF_CHECK_DIR)/groups.rst
	cat $(HANDOFF_CHECK_DIR)/groups.rst

# pin contract
# The contract is generated once from a released layout's final DEF and then committed. check-pins
# compares the hand-off abstract with an abstract of the contract: the outline, every pin, and each pin's
# direction, layers and shapes.
PIN_CONTRACT_SOURCE ?=
PIN_CONTRACT_RELEASE ?=
PIN_CHECK_DIR := $(BUILD)/check/pins

.PHONY: pin-contract check-pins check-pins-fault
pin-contract:
	@test -n "$(PIN_CONTRACT_SOURCE)" -a -n "$(PIN_CONTRACT_RELEASE)" \
	  || { echo "pin-contract: PIN_CONTRACT_SOURCE names a final DEF, PIN_CONTRACT_RELEASE its release"; exit 1; }
	python3 scripts/pin_contract.py --def $(PIN_CONTRACT_SOURCE) --release "$(PIN_CONTRACT_RELEASE)" --out $(PIN_CONTRACT)

$(PIN_CHECK_DIR)/%.lef: $(PIN_CHECK_DIR)/%.def $(FLOW_CELL_LEF)
	printf '%s\n' 'read_lef $(FLOW_TECH_LEF)' 'read_lef $(FLOW_CELL_LEF)' 'read_def $<' 'write_abstract_lef $@' \
	  > $(PIN_CHECK_DIR)/$*.tcl
	openroad -exit -no_init $(PIN_CHECK_DIR)/$*.tcl > $(PIN_CHECK_DIR)/$*.log 2>&1 || { tail -5 $(PIN_CHECK_DIR)/$*.log; exit 1; }

$(PIN_CHECK_DIR)/contract.def: $(PIN_CONTRACT)
	mkdir -p $(@D)
	cp $< $@

check-pins: $(PIN_CHECK_DIR)/contract.lef $(HANDOFF_DIR)/tideway_hog.lef scripts/compare_abstracts.py
	python3 scripts/compare_abstracts.py $(PIN_CHECK_DIR)/contract.lef $(HANDOFF_DIR)/tideway_hog.lef

# A contract with one pin moved by a track must fail on its shapes.
$(PIN_CHECK_DIR)/moved.def: $(PIN_CONTRACT) tests/cases/pin_moved.sed
	mkdir -p $(@D)
	sed -f tests/cases/pin_moved.sed $< > $@
	! cmp -s $< $@

check-pins-fault: $(PIN_CHECK_DIR)/moved.lef $(HANDOFF_DIR)/tideway_hog.lef scripts/compare_abstracts.py
	! python3 scripts/compare_abstracts.py $(PIN_CHECK_DIR)/moved.lef $(HANDOFF_DIR)/tideway_hog.lef > $(PIN_CHECK_DIR)/moved.txt
	cat $(PIN_CHECK_DIR)/moved.txt
	grep -q '^FAIL shapes: 1 pins differ' $(PIN_CHECK_DIR)/moved.txt

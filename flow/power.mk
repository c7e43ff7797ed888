-include tools/power_sim.mk

POWER_SIM ?= verilator

# stage and its database
# The global route is estimated from its routes. The final database takes the ECO stage's extraction at
# the nominal rules, because the finish stage adds only filler cells.
POWER_STAGE ?= global_route
POWER_DB_global_route := $(ROUTE_DIR)/global_route.odb
POWER_DB_final := $(FINAL_DIR)/tideway_hog.odb
POWER_SPEF_final := $(ECO_DIR)/nom.spef
POWER_DB ?= $(POWER_DB_$(POWER_STAGE))
POWER_SPEF ?= $(POWER_SPEF_$(POWER_STAGE))
POWER_DIR ?= $(BUILD)/power/$(POWER_STAGE)
POWER_NETLIST := $(POWER_DIR)/tideway_hog.v
POWER_SAIF ?= $(POWER_DIR)/activity.saif
POWER_PHYSICAL_CELLS := sky130_fd_sc_hd__tapvpwrvgnd_1 sky130_fd_sc_hd__fill_* sky130_fd_sc_hd__decap_*

# workload
# The run is the testbench's workload at its own clock periods, with a fixed seed, in two states from a
# random start. The cell models are the kit's functional ones without delays, so glitches are not counted.
POWER_TEST := workload
POWER_SEED := 1
POWER_SIM_JOBS := 8
POWER_SIM_OPTIONS := --binary --timing --trace-saif --trace-underscore --x-initial unique --x-assign unique \
  -DFUNCTIONAL -DUNIT_DELAY= -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps
POWER_CELL_MODELS := $(addprefix $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog/,primitives.v sky130_fd_sc_hd.v)
POWER_SRAM_MODELS := $(TB_SRAMS:%=$(TB_BUILD)/%.v)
POWER_BENCH := tb/hog_model_pkg.sv tb/tideway_hog_tb.sv flow/power_activity.sv
POWER_SCOPE := power_activity_tb/bench/dut

# coverage
# Sign-off takes at least 95% of the pins annotated, and the nets' parasitics are held to the same share.
POWER_MIN_ANNOTATED := 95
POWER_MIN_PARASITICS := 95
POWER_LIMITS := signoff/tideway_hog.limits.toml
POWER_MACRO_MW = $(shell awk '/^\[/ {table = $$1} table == "[power.macro_mw]" && /=/ {print $$1, $$3}' $(POWER_LIMITS))

export POWER_STAGE POWER_DB POWER_SPEF POWER_DIR POWER_SAIF POWER_SCOPE POWER_MIN_ANNOTATED POWER_MIN_PARASITICS

.PHONY: power power-fault

power: $(POWER_DIR)/power.rpt

$(POWER_NETLIST): $(POWER_DB) $$(call stage_key,power_netlist_$(notdir $(POWER_DIR)),flow/power_netlist.tcl,PNR POWER_DB POWER_PHYSICAL_CELLS)
	@test -n "$(POWER_DB)" || { echo "POWER_STAGE=$(POWER_STAGE) names no database: take global_route or final, or set POWER_DB"; exit 1; }
	mkdir -p $(@D)
	POWER_NETLIST=$@ POWER_PHYSICAL_CELLS="$(POWER_PHYSICAL_CELLS)" $(PNR) flow/power_netlist.tcl > $(@D)/netlist.log 2>&1 \
	  || { tail -20 $(@D)/netlist.log; exit 1; }

# The run passes only when its last line of its own is the testbench's BENCH PASS.
$(POWER_DIR)/activity.saif: $(POWER_NETLIST) $(POWER_SRAM_MODELS) $(POWER_CELL_MODELS) \
  $$(call stage_key,power_activity_$(notdir $(POWER_DIR)),$(POWER_BENCH) flow/saif_window.py,POWER_SIM POWER_SIM_OPTIONS POWER_TEST POWER_SEED TB_PERIOD_NS)
	rm -rf $(POWER_DIR)/sim $(POWER_DIR)/dump.saif
	SECONDS=0; $(POWER_SIM) $(POWER_SIM_OPTIONS) -j $(POWER_SIM_JOBS) --top-module power_activity_tb -Mdir $(POWER_DIR)/sim \
	  $(POWER_CELL_MODELS) $(POWER_SRAM_MODELS) $(POWER_NETLIST) $(POWER_BENCH) > $(POWER_DIR)/sim_build.log 2>&1 \
	  || { tail -20 $(POWER_DIR)/sim_build.log; exit 1; }; \
	echo "simulation built in $$SECONDS s with $(POWER_SIM_JOBS) jobs"
	SECONDS=0; $(POWER_DIR)/sim/Vpower_activity_tb +test=$(POWER_TEST) +period_ns=$(TB_PERIOD_NS) +verilator+seed+$(POWER_SEED) \
	  +verilator+rand+reset+2 +saif=$(POWER_DIR)/dump.saif > $(POWER_DIR)/sim.log 2>&1; status=$$?; \
	echo "simulation ran in $$SECONDS s on one thread, exit $$status"; \
	verdict=$$(grep -v -E '^- |^FIGURE |^ACTIVITY |^$$' $(POWER_DIR)/sim.log | tail -n 1); \
	if [ $$status -ne 0 ] || [ "$$verdict" != "BENCH PASS" ] || grep -q -E 'BENCH FAIL|%Error' $(POWER_DIR)/sim.log; then \
	  echo "the $(POWER_TEST) run on $(POWER_NETLIST) did not pass: $$(grep -m 1 'BENCH FAIL' $(POWER_DIR)/sim.log || echo "$$verdict")"; \
	  exit 1; \
	fi
	python3 flow/saif_window.py --log $(POWER_DIR)/sim.log $(POWER_DIR)/dump.saif $@
	rm -f $(POWER_DIR)/dump.saif

$(POWER_DIR)/power.rpt: $(POWER_DB) $(POWER_SAIF) $(POWER_SPEF) $(FLOW_TYPICAL_LIBS) $(POWER_LIMITS) \
  $$(call stage_key,power_estimate_$(notdir $(POWER_DIR)),flow/power_estimate.tcl $(FLOW_SDC),PNR POWER_DB POWER_SPEF POWER_SAIF \
  POWER_MIN_ANNOTATED POWER_MIN_PARASITICS \
  FLOW_TYPICAL_LIBS FLOW_RC_TCL SIGNAL_ESTIMATE_LAYERS CLOCK_ESTIMATE_LAYERS POWER_MACRO_MW)
	rm -f $@ && mkdir -p $(POWER_DIR)
	POWER_MACRO_MW="$(POWER_MACRO_MW)" $(PNR) flow/power_estimate.tcl > $(POWER_DIR)/power.log 2>&1; status=$$?; \
	grep -E '^(activity:|power |Error)' $(POWER_DIR)/power.log; \
	[ $$status -eq 0 ] && [ -s $@ ] || { echo "the power estimate failed (exit $$status), see $(POWER_DIR)/power.log"; exit 1; }

# An activity file of another netlist must fail on its annotation, not on anything else.
POWER_FAULT_SAIF := tests/cases/power_other_netlist.saif
POWER_FAULT_DIR := $(BUILD)/power/fault

power-fault: $(POWER_DB) $(POWER_FAULT_SAIF)
	rm -rf $(POWER_FAULT_DIR)
	@if $(MAKE) --no-print-directory $(POWER_FAULT_DIR)/power.rpt POWER_DIR=$(POWER_FAULT_DIR) POWER_SAIF=$(POWER_FAULT_SAIF); then \
	  echo "the power estimate passed with $(POWER_FAULT_SAIF)"; exit 1; \
	fi; \
	grep -q 'annotates [0-9]* of [0-9]* pins' $(POWER_FAULT_DIR)/power.log \
	  || { echo "the power estimate failed, but not on the annotation"; exit 1; }; \
	echo "the power estimate failed on the activity of another netlist, as it should"

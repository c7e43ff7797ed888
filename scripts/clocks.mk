# clock targets of the Tideway-HOG specification, section Clock distribution
# Insertion is the mean clock arrival at the registers and holds for both clocks. Port registers are
# those on paths from inputs or to outputs, held to this distance from that mean. The SRAM offset is the
# window (least, most) for the SRAM clock pins' arrival less the mean. Sink slew is at register and SRAM
# clock pins, tree slew at every other pin of the network. Levels count buffers, inverters and clock
# gates from the port to a register, and levels and buffers are given for each clock.
CLOCK_INSERTION_MAX_ss ?= 6.8
CLOCK_INSERTION_MAX_tt ?= 3.7
CLOCK_INSERTION_MAX_ff ?= 2.4
CLOCK_SKEW_MAX_ss ?= 0.6
CLOCK_SKEW_MAX_tt ?= 0.33
CLOCK_SKEW_MAX_ff ?= 0.21
CLOCK_PORT_OFFSET_MAX ?= 0.4
CLOCK_UNBUDGETED_PORTS ?= $(SCAN_ENABLE_PORT) rst_n ring_rst_n
# antenna diodes that the router's repair hangs on clock nets load them without being sinks
CLOCK_DIODE_PINS ?= DIODE
CLOCK_SRAM_OFFSET_ss ?= -0.4 0.4
CLOCK_SRAM_OFFSET_tt ?= -0.25 0.25
CLOCK_SRAM_OFFSET_ff ?= -0.15 0.15
CLOCK_SINK_SLEW_MAX_ss ?= 0.21
CLOCK_SINK_SLEW_MAX_tt ?= 0.13
CLOCK_SINK_SLEW_MAX_ff ?= 0.10
CLOCK_TREE_SLEW_MAX ?= 0.71
CLOCK_LEVELS_MAX ?= clk 21 ring_clk 30
CLOCK_BUFFERS_MAX ?= clk 2400 ring_clk 100
# The open list's rows clock-skew, clock-buffers, clock-sram_offset and clock-sink_slew name the targets
# of clk that the tree misses. They are reported as open, with their figures, and a listed target that is met fails.
CLOCK_OPEN ?= $(shell sed -n 's/^clock-\(skew\|buffers\|sram_offset\|sink_slew\)[[:space:]].*/\1 clk/p' tb/pending)

# layout, views and the flow's extraction at each corner
CLOCK_CHECK_DB ?= $(BUILD)/final/tideway_hog.odb
CLOCK_CHECK_DIR ?= $(BUILD)/clock_check
CLOCK_SPEF_DIR ?= $(BUILD)/eco
CLOCK_CORNERS := ss tt ff
CLOCK_LIBERTY_ss = $(FLOW_SLOW_LIBS)
CLOCK_LIBERTY_tt = $(FLOW_TYPICAL_LIBS)
CLOCK_LIBERTY_ff = $(FLOW_FAST_LIBS)
CLOCK_SPEF_ss = $(CLOCK_SPEF_DIR)/max.spef
CLOCK_SPEF_tt = $(CLOCK_SPEF_DIR)/nom.spef
CLOCK_SPEF_ff = $(CLOCK_SPEF_DIR)/min.spef
CLOCK_CHECK_JOBS ?= 3
CLOCK_THREADS ?= 2

.PHONY: check-clocks check-clocks-fault clock-image clock-sinks clock-pins clock-readout $(CLOCK_CORNERS:%=clock-corner-%)

# one session for each corner, in mode func
$(CLOCK_CORNERS:%=clock-corner-%): clock-corner-%:
	mkdir -p $(CLOCK_CHECK_DIR)
	rm -f $(CLOCK_CHECK_DIR)/$*.txt
	CLOCK_CORNER=$* CLOCK_THREADS=$(CLOCK_THREADS) CLOCK_LIBERTY="$(CLOCK_LIBERTY_$*)" CLOCK_DB=$(CLOCK_CHECK_DB) \
	  CLOCK_SPEF=$(CLOCK_SPEF_$*) CLOCK_SDC=constraints/func.sdc CLOCK_REPORT=$(CLOCK_CHECK_DIR)/$*.txt \
	  CLOCK_INSERTION_MAX=$(CLOCK_INSERTION_MAX_$*) CLOCK_SKEW_MAX=$(CLOCK_SKEW_MAX_$*) \
	  CLOCK_SRAM_OFFSET="$(CLOCK_SRAM_OFFSET_$*)" CLOCK_PORT_OFFSET_MAX=$(CLOCK_PORT_OFFSET_MAX) \
	  CLOCK_UNBUDGETED_PORTS="$(CLOCK_UNBUDGETED_PORTS)" CLOCK_DIODE_PINS="$(CLOCK_DIODE_PINS)" \
	  CLOCK_LEVELS_MAX="$(CLOCK_LEVELS_MAX)" CLOCK_BUFFERS_MAX="$(CLOCK_BUFFERS_MAX)" \
	  CLOCK_SINK_SLEW_MAX=$(CLOCK_SINK_SLEW_MAX_$*) CLOCK_TREE_SLEW_MAX=$(CLOCK_TREE_SLEW_MAX) CLOCK_OPEN="$(CLOCK_OPEN)" \
	  $(PNR) scripts/check_clocks.tcl > $(CLOCK_CHECK_DIR)/$*.log 2>&1 || true

# $(call clock_report,DIR,LAYOUT) joins the corners into DIR/report.txt. A corner counts only
# with its closing line, so a session that stopped early fails the check.
clock_report = { \
  echo "\# clock check of $(2) in mode func, written by scripts/check_clocks.tcl with the parasitics $(foreach corner,$(CLOCK_CORNERS),$(CLOCK_SPEF_$(corner)))"; \
  for corner in $(CLOCK_CORNERS); do \
    if grep -qE "^clock check $$corner: [0-9]+ passed, [0-9]+ failed, [0-9]+ open$$" $(1)/$$corner.txt 2>/dev/null; then \
      grep -v '^clock check' $(1)/$$corner.txt; \
    else \
      echo "ERROR $$corner: the session ended without its closing line, see $(1)/$$corner.log"; \
    fi; \
  done; \
  set -- $(CLOCK_OPEN); \
  while [ -n "$$2" ]; do \
    grep -q "^OPEN $$1 $$2 " $(foreach corner,$(CLOCK_CORNERS),$(1)/$(corner).txt) 2>/dev/null \
      || echo "FAIL open list: $$1 of $$2 is listed as open but met at every corner"; \
    shift 2; \
  done; } > $(1)/report.tmp; mv $(1)/report.tmp $(1)/report.txt; \
  passed=$$(grep -c '^PASS' $(1)/report.txt); failed=$$(grep -cE '^(FAIL|ERROR)' $(1)/report.txt); \
  open=$$(grep -c '^OPEN' $(1)/report.txt); \
  echo "clock check: $$passed passed, $$failed failed, $$open open" >> $(1)/report.txt; \
  cat $(1)/report.txt; \
  for corner in $(CLOCK_CORNERS); do \
    grep -q "^ERROR $$corner:" $(1)/report.txt && tail -5 $(1)/$$corner.log; \
  done; \
  [ $$failed -eq 0 ]

check-clocks: $(CLOCK_CHECK_DB) scripts/check_clocks.tcl
	$(MAKE) --no-print-directory -j$(CLOCK_CHECK_JOBS) $(CLOCK_CORNERS:%=clock-corner-%)
	@$(call clock_report,$(CLOCK_CHECK_DIR),$(CLOCK_CHECK_DB))

# Drive-8 buffers of the trees turned into drive 1 must break these figures of clk at every corner, judged
# with no open list.
CLOCK_FAULT_DIR := $(CLOCK_CHECK_DIR)/fault
CLOCK_FAULT_FIGURES ?= insertion sink_slew tree_slew

check-clocks-fault: $(CLOCK_CHECK_DB) scripts/check_clocks.tcl tests/cases/clock_weak_buffers.tcl
	mkdir -p $(CLOCK_FAULT_DIR)
	CLOCK_LIBERTY="$(CLOCK_LIBERTY_ss)" CLOCK_DB=$(CLOCK_CHECK_DB) CLOCK_FAULT_DB=$(CLOCK_FAULT_DIR)/tideway_hog.odb \
	  $(PNR) tests/cases/clock_weak_buffers.tcl > $(CLOCK_FAULT_DIR)/weak_buffers.log 2>&1 \
	  || { tail -20 $(CLOCK_FAULT_DIR)/weak_buffers.log; exit 1; }
	grep '^swapped' $(CLOCK_FAULT_DIR)/weak_buffers.log
	$(MAKE) --no-print-directory -j$(CLOCK_CHECK_JOBS) $(CLOCK_CORNERS:%=clock-corner-%) \
	  CLOCK_CHECK_DB=$(CLOCK_FAULT_DIR)/tideway_hog.odb CLOCK_CHECK_DIR=$(CLOCK_FAULT_DIR) CLOCK_OPEN=
	@( $(call clock_report,$(CLOCK_FAULT_DIR),$(CLOCK_FAULT_DIR)/tideway_hog.odb) ) > /dev/null; status=$$?; \
	grep -E '^(FAIL|ERROR)' $(CLOCK_FAULT_DIR)/report.txt; \
	if [ $$status -eq 0 ] || grep -q '^ERROR' $(CLOCK_FAULT_DIR)/report.txt; then \
	  echo "the clock check did not fail on figures of the weakened trees"; exit 1; \
	fi; \
	for corner in $(CLOCK_CORNERS); do \
	  for figure in $(CLOCK_FAULT_FIGURES); do \
	    grep -q "^FAIL $$figure clk $$corner:" $(CLOCK_FAULT_DIR)/report.txt \
	      || { echo "the clock check passed $$figure of clk at $$corner on the weakened trees"; exit 1; }; \
	  done; \
	done; \
	echo "the clock check failed on the weakened trees, as it should"

# clock nets of the final layout over its macros
clock-image: $(BUILD)/final/clock_tree.png

$(BUILD)/final/clock_tree.png: $(BUILD)/final/tideway_hog.odb scripts/clock_image.tcl
	IMAGE_DEF=$(BUILD)/final/tideway_hog.def IMAGE_PNG=$@ QT_QPA_PLATFORM=offscreen $(IMAGE_TOOL) scripts/clock_image.tcl 2>&1 | tail -5
	test -s $@

# clock sinks by region and the standing tree's size, for the specification's sink map
CLOCK_SINK_DB ?= $(CLOCK_CHECK_DB)

clock-sinks: $(CLOCK_SINK_DB) scripts/clock_sinks.tcl
	mkdir -p $(CLOCK_CHECK_DIR)
	SINK_LIBERTY="$(FLOW_TYPICAL_LIBS)" SINK_DB=$(CLOCK_SINK_DB) SINK_REPORT=$(CLOCK_CHECK_DIR)/sinks.txt \
	  $(PNR) scripts/clock_sinks.tcl > $(CLOCK_CHECK_DIR)/sinks.log 2>&1 || { tail -20 $(CLOCK_CHECK_DIR)/sinks.log; exit 1; }
	cat $(CLOCK_CHECK_DIR)/sinks.txt

# each SRAM clock pin with the cells from its clock gate to the pin, at ss and tt
clock-pins: $(CLOCK_CHECK_DB) scripts/clock_pins.tcl
	mkdir -p $(CLOCK_CHECK_DIR)
	for corner in ss tt; do \
	  PINS_CORNER=$$corner PINS_THREADS=$(CLOCK_THREADS) PINS_DB=$(CLOCK_CHECK_DB) PINS_SDC=constraints/func.sdc \
	    PINS_LIBERTY="$$(case $$corner in ss) echo '$(CLOCK_LIBERTY_ss)';; tt) echo '$(CLOCK_LIBERTY_tt)';; esac)" \
	    PINS_SPEF=$$(case $$corner in ss) echo $(CLOCK_SPEF_ss);; tt) echo $(CLOCK_SPEF_tt);; esac) \
	    PINS_REPORT=$(CLOCK_CHECK_DIR)/pins_$$corner.txt \
	    $(PNR) scripts/clock_pins.tcl > $(CLOCK_CHECK_DIR)/pins_$$corner.log 2>&1 & \
	done; wait
	cat $(CLOCK_CHECK_DIR)/pins_ss.txt $(CLOCK_CHECK_DIR)/pins_tt.txt

# each readout entry gate and copy with its registers, buffers, wire and arrivals, and the shares of the
# entry leaves in the clk tree's skew, buffers, wire and capacitance, at one corner
CLOCK_READOUT_CORNER ?= ss

clock-readout: $(CLOCK_CHECK_DB) scripts/clock_readout.tcl
	mkdir -p $(CLOCK_CHECK_DIR)
	READOUT_CORNER=$(CLOCK_READOUT_CORNER) READOUT_THREADS=$(CLOCK_THREADS) READOUT_DB=$(CLOCK_CHECK_DB) \
	  READOUT_SDC=constraints/func.sdc READOUT_LIBERTY="$(CLOCK_LIBERTY_$(CLOCK_READOUT_CORNER))" \
	  READOUT_SPEF=$(CLOCK_SPEF_$(CLOCK_READOUT_CORNER)) READOUT_REPORT=$(CLOCK_CHECK_DIR)/readout_$(CLOCK_READOUT_CORNER).txt \
	  $(PNR) scripts/clock_readout.tcl > $(CLOCK_CHECK_DIR)/readout_$(CLOCK_READOUT_CORNER).log 2>&1 \
	  || { tail -20 $(CLOCK_CHECK_DIR)/readout_$(CLOCK_READOUT_CORNER).log; exit 1; }
	cat $(CLOCK_CHECK_DIR)/readout_$(CLOCK_READOUT_CORNER).txt

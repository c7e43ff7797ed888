PDK_ROOT ?= /opt/pdk
FLOW_HOME ?= /opt/orfs/flow
TECH_LEF ?= $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef

VIEWS := $(BUILD)/views
CELL_CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
CELL_LIBS := $(foreach corner,$(CELL_CORNERS),$(VIEWS)/sky130_fd_sc_hd__$(corner).lib)
CELL_LEF := $(VIEWS)/sky130_fd_sc_hd_restricted.lef
APPROVED_CELLS := $(VIEWS)/approved_cells.txt
SRAM_MACROS := sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8
SRAM_LEFS := $(foreach macro,$(SRAM_MACROS),$(VIEWS)/$(macro).lef)
SRAM_LIBS := $(foreach macro,$(SRAM_MACROS),$(VIEWS)/$(macro)_TT_1p8V_25C.lib)

.PHONY: views check-cells check-cells-synth check-cells-place check-cells-fault

views: $(CELL_LIBS) $(CELL_LEF) $(APPROVED_CELLS) $(SRAM_LEFS) $(SRAM_LIBS)

$(CELL_LIBS) $(CELL_LEF) $(APPROVED_CELLS) &: $$(call stage_key,cell_views,scripts/restrict_cells.py,PDK_ROOT)
	python3 scripts/restrict_cells.py --pdk-root $(PDK_ROOT) --out $(VIEWS)

$(SRAM_LEFS) $(SRAM_LIBS) &: $$(call stage_key,sram_views,scripts/sram_views.py,PDK_ROOT)
	python3 scripts/sram_views.py --pdk-root $(PDK_ROOT) --out $(VIEWS)

# the synthesized netlist and every layout stage that the build holds
LAYOUT_STAGES ?= floorplan scan place cts route eco final
CELL_CHECKPOINTS ?= $(BUILD)/synth/tideway_hog.v $(wildcard $(LAYOUT_STAGES:%=$(BUILD)/%/*.def))

CELL_CHECK := python3 scripts/check_cells.py --approved $(APPROVED_CELLS) $(SRAM_MACROS:%=--macro %)

check-cells: $(APPROVED_CELLS)
	$(CELL_CHECK) $(CELL_CHECKPOINTS)

check-cells-synth: $(APPROVED_CELLS) $(BUILD)/synth/tideway_hog.v
	$(CELL_CHECK) $(BUILD)/synth/tideway_hog.v

check-cells-place: $(APPROVED_CELLS)
	$(CELL_CHECK) $(BUILD)/place/place.def

# The planted cells must be found: only the checker's own verdict (exit 1) counts, not a crash.
check-cells-fault: $(APPROVED_CELLS)
	@for case in tests/cases/excluded_cells.v tests/cases/excluded_cells.def; do \
	  $(CELL_CHECK) $$case; status=$$?; \
	  if [ $$status -ne 1 ]; then echo "$$case: expected the check to fail with 1, got $$status"; exit 1; fi; \
	done; \
	echo "the cell check failed on every bad case, as it should"

# power by unit and kind, from the sign-off power check's own instance table and activity
SIGNOFF_DIR ?= $(BUILD)/signoff/tideway_hog
POWER_BREAKDOWN := $(BUILD)/check/power_breakdown.tsv
POWER_DUTY_PINS ?= 'u_slot_a\.u_bank0\.u_sram\.u_macro\.csb[01]' 'u_linebuf\.u_lb[01]\.u_macro\.csb[01]' \
  'u_slot_a\.(delay_valid\[[056]\]|stage1_valid\[0\]).*\.Q' 'u_slot_a\.u_bank0\.(data_valid|read_valid).*\.Q' \
  'u_xbar\.(group_valid|group_store).*\.Q' 'u_readout\.(main_valid|spare_valid).*\.Q' 'u_grad\.grad_valid.*\.Q'

.PHONY: power-breakdown power-breakdown-fault
power-breakdown:
	mkdir -p $(dir $(POWER_BREAKDOWN))
	python3 scripts/power_breakdown.py --instances $(SIGNOFF_DIR)/power/instances.tsv --activity $(SIGNOFF_DIR)/activity/activity.tcl \
	  --netlist $(BUILD)/final/tideway_hog.v --report $(SIGNOFF_DIR)/report.json $(POWER_DUTY_PINS:%=--duty %) --out $(POWER_BREAKDOWN)

# a sign-off total that the instance table does not add up to must fail
power-breakdown-fault:
	mkdir -p $(dir $(POWER_BREAKDOWN))
	! python3 scripts/power_breakdown.py --instances $(SIGNOFF_DIR)/power/instances.tsv --activity $(SIGNOFF_DIR)/activity/activity.tcl \
	  --netlist $(BUILD)/final/tideway_hog.v --report tests/cases/power_report_bad.json --out $(POWER_BREAKDOWN).bad

# the specification's power aims against the sign-off run's figures; an aim on the open list is reported
# as open while it is missed, and fails once it is met
POWER_AIMS ?= power=power_mw:225 clock-power=clock_power_mw:30
POWER_CHECK := python3 scripts/check_power.py --pending tb/pending $(POWER_AIMS:%=--aim %)

.PHONY: check-power check-power-fault
check-power:
	$(POWER_CHECK) --report $(SIGNOFF_DIR)/report.json

check-power-fault:
	! $(POWER_CHECK) --report tests/cases/power_report_bad.json
	! $(POWER_CHECK) --report tests/cases/power_report_met.json

# slew of the spare cells over the distance to their loads
# (Tideway-HOG specification, section Spare cells)
SPARE_SLEW_CELLS ?= $(addprefix sky130_fd_sc_hd__,inv_2 inv_1 buf_2 buf_1 nand2_2 nand2_1 and2_2 and2_1 or2_2 or2_1 \
  and3_2 and3_1 a21o_2 a21o_1 o21a_2 o21a_1 mux2_2 mux2_1 sdfxtp_2 sdfxtp_1 nor2_2 nor2_1 a21oi_2 o21ai_2 a22oi_2 \
  xor2_2 xnor2_2)
SPARE_SLEW_DISTANCES ?= 100 150 200 250 300

.PHONY: spare-slew
spare-slew: $(VIEWS)/sky130_fd_sc_hd__ss_100C_1v60.lib scripts/spare_slew.tcl
	mkdir -p $(BUILD)/spares
	SLEW_LIB=$< SLEW_DIR=$(BUILD)/spares SLEW_CELLS='$(SPARE_SLEW_CELLS)' SLEW_DISTANCES='$(SPARE_SLEW_DISTANCES)' \
	  sta -no_init -exit scripts/spare_slew.tcl > $(BUILD)/spares/slew.log 2>&1 || { tail -5 $(BUILD)/spares/slew.log; exit 1; }
	sed -n '/^cell /,$$p' $(BUILD)/spares/slew.log | tee $(BUILD)/spares/slew.txt
	test $$(grep -c '^sky130' $(BUILD)/spares/slew.txt) -eq $(words $(SPARE_SLEW_CELLS))

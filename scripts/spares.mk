# spare-cell islands: their regions, types and limits
SPARE_DEF ?= $(BUILD)/final/tideway_hog.def
SPARE_DIR ?= $(BUILD)/spares
SPARE_REPORT ?= $(SPARE_DIR)/report.txt
SPARE_TABLE ?= $(SPARE_DIR)/islands.rst
SPARE_MAP ?= $(SPARE_DIR)/distance_map.png
SPARE_REGIONS ?= pix_in linebuf lane0 lane1 lane2 lane3 xbar slot_a slot_b readout ring
SPARE_TYPES ?= inv buf nand2 and2 or2 and3 a21o o21a mux2 flop
SPARE_TIE_TYPE ?= tie
SPARE_DRIVES ?= 1 2
SPARE_AREA_MIN_PCT ?= 1
SPARE_AREA_MAX_PCT ?= 2
SPARE_DISTANCE_UM ?= 200
# tighter reach for single types, as TYPE=UM (for example flop=200)
SPARE_TYPE_DISTANCE_UM ?=
SPARE_MAP_PIXEL_UM ?= 5
# the run that made SPARE_DEF, named in the islands table's first line
SPARE_RUN ?=

SPARE_CHECK = python3 scripts/spare_report.py --lef $(CELL_LEF) $(SRAM_LEFS:%=--macro-lef %) \
  --regions $(SPARE_REGIONS) --types $(SPARE_TYPES) --tie-type $(SPARE_TIE_TYPE) --drives $(SPARE_DRIVES) \
  --area-min $(SPARE_AREA_MIN_PCT) --area-max $(SPARE_AREA_MAX_PCT) --distance $(SPARE_DISTANCE_UM) \
  $(SPARE_TYPE_DISTANCE_UM:%=--type-distance %)

.PHONY: spare-report spare-table spare-map spare-report-fault

spare-report: $$(CELL_LEF) $$(SRAM_LEFS)
	$(SPARE_CHECK) --def $(SPARE_DEF) --out $(SPARE_REPORT)

spare-table: $$(CELL_LEF) $$(SRAM_LEFS)
	@test -n "$(SPARE_RUN)" || { echo "spare-table: SPARE_RUN must name the run that made $(SPARE_DEF)"; exit 1; }
	mkdir -p $(dir $(SPARE_TABLE))
	$(SPARE_CHECK) --def $(SPARE_DEF) --out $(SPARE_REPORT) --table $(SPARE_TABLE) --run $(SPARE_RUN)

spare-map: $$(CELL_LEF) $$(SRAM_LEFS)
	mkdir -p $(dir $(SPARE_MAP))
	$(SPARE_CHECK) --def $(SPARE_DEF) --out $(SPARE_REPORT) --map $(SPARE_MAP) --pixel $(SPARE_MAP_PIXEL_UM)

# A layout without one region's islands must fail on that region and on reach, by the report's own
# verdict (exit 1), not by a crash.
SPARE_FAULT_REGION ?= readout
SPARE_FAULT_DEF ?= $(SPARE_DIR)/without_$(SPARE_FAULT_REGION).def
SPARE_FAULT_REPORT ?= $(SPARE_DIR)/without_$(SPARE_FAULT_REGION).txt

spare-report-fault: $$(CELL_LEF) $$(SRAM_LEFS)
	mkdir -p $(SPARE_DIR)
	python3 scripts/spare_report.py --def $(SPARE_DEF) --drop-region $(SPARE_FAULT_REGION) --write-def $(SPARE_FAULT_DEF)
	@$(SPARE_CHECK) --def $(SPARE_FAULT_DEF) --out $(SPARE_FAULT_REPORT); status=$$?; \
	  if [ $$status -ne 1 ]; then echo "spare-report-fault: expected the report to fail with 1, got $$status"; exit 1; fi; \
	  for line in '^FAIL regions: .*\b$(SPARE_FAULT_REGION)\b' '^FAIL distance ' '^spare report: FAIL'; do \
	    grep -q "$$line" $(SPARE_FAULT_REPORT) || { echo "spare-report-fault: no line matching $$line"; exit 1; }; \
	  done; \
	  rm -f $(SPARE_FAULT_DEF); \
	  echo "the spare report failed on the layout without $(SPARE_FAULT_REGION) islands, on its region and on reach, as it should"

# the layout with its islands marked
SPARE_IMAGE ?= $(SPARE_DIR)/layout_spares.png
.PHONY: spare-image
spare-image: $$(CELL_LEF) flow/spare_image.tcl scripts/mark_islands.py
	mkdir -p $(SPARE_DIR)
	IMAGE_DEF=$(SPARE_DEF) IMAGE_PNG=$(SPARE_DIR)/die.png IMAGE_WIDTH=1200 QT_QPA_PLATFORM=offscreen \
	  $(IMAGE_TOOL) flow/spare_image.tcl > $(SPARE_DIR)/image.log 2>&1 || { tail -5 $(SPARE_DIR)/image.log; exit 1; }
	python3 scripts/mark_islands.py --def $(SPARE_DEF) --lef $(CELL_LEF) --picture $(SPARE_DIR)/die.png --out $(SPARE_IMAGE)

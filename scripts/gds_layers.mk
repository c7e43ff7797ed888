# layers that differ between release 1.5's GDS and ECO 2's
GDS_LAYERS_BASE ?= $(FINAL_DIR)/tideway_hog.gds
GDS_LAYERS_CHANGED ?= $(ECO2_FINAL)/tideway_hog.gds
GDS_LAYERS_REPORT ?= $(ECO2)/gds_layers.txt
GDS_LAYER_NAMES ?= $(KIT)/libs.tech/klayout/tech/sky130A.lyp
GDS_LAYERS_THREADS ?= 4

# Only the drawing purposes of met1 to met4 and their cuts may differ. The pin and label purposes of those
# metals are not allowed, because in the top cell they hold only the block's ports, which a metal-only ECO
# never moves, and every cell's own pins are covered by the check of its placement and layout.
GDS_LAYERS_ALLOW ?= met1 met2 met3 met4 mcon via via2 via3

GDS_LAYERS = python3 scripts/gds_layers.py --top tideway_hog --names $(GDS_LAYER_NAMES) \
  --allow $(GDS_LAYERS_ALLOW) --threads $(GDS_LAYERS_THREADS)

.PHONY: gds-layers gds-layers-fault

gds-layers: $(GDS_LAYERS_BASE) $(GDS_LAYERS_CHANGED)
	$(GDS_LAYERS) --base $(GDS_LAYERS_BASE) --changed $(GDS_LAYERS_CHANGED) --report $(GDS_LAYERS_REPORT)

# Edited copies of the base: added poly and li1 shapes must fail on exactly those layers, a moved cell on
# its placement, and a moved met2 wire with a moved met1 to met2 via must pass with both listed.
GDS_LAYERS_FAULT_DIR ?= $(BUILD)/gds_layers
GDS_LAYERS_SHAPES_LINES := '^ *66/20 +poly .*FAIL differs, not allowed$$' '^ *67/20 +li1 .*FAIL differs, not allowed$$' \
  '^layers that differ: poly \(66/20\), li1 \(67/20\)$$' '^placements .* 0 only in the base, 0 only in the changed layout$$' \
  '^gds layers: FAIL'
GDS_LAYERS_CELL_LINES := '^FAIL instance .* in the base, .* in the changed layout$$' \
  '^gds layers: FAIL \(placements differ, 1 only in the base and 1 only in the changed layout'
GDS_LAYERS_ROUTING_LINES := '^layers that differ: .*via \(68/44\)' '^layers that differ: .*met2 \(69/20\)' '^gds layers: PASS'

# $(call gds_layers_case,CASE,STATUS,LINES) compares the copy CASE with the base and checks the exit status
# and the report's lines
gds_layers_case = $(GDS_LAYERS) --base $(GDS_LAYERS_BASE) --changed $(GDS_LAYERS_FAULT_DIR)/$(1).gds \
  --report $(GDS_LAYERS_FAULT_DIR)/$(1).txt > /dev/null; status=$$?; \
  if [ $$status -ne $(2) ]; then echo "gds-layers-fault: $(1): expected exit $(2), got $$status"; exit 1; fi; \
  for line in $(3); do \
    grep -Eq "$$line" $(GDS_LAYERS_FAULT_DIR)/$(1).txt || { echo "gds-layers-fault: $(1): no line matching $$line"; exit 1; }; \
  done

gds-layers-fault: $(GDS_LAYERS_BASE)
	mkdir -p $(GDS_LAYERS_FAULT_DIR)
	python3 tests/cases/gds_edit.py --top tideway_hog --edit poly-shape --edit li1-shape $< $(GDS_LAYERS_FAULT_DIR)/shapes.gds
	python3 tests/cases/gds_edit.py --top tideway_hog --edit cell-moved $< $(GDS_LAYERS_FAULT_DIR)/cell.gds
	python3 tests/cases/gds_edit.py --top tideway_hog --edit met2-via $< $(GDS_LAYERS_FAULT_DIR)/routing.gds
	@$(call gds_layers_case,shapes,1,$(GDS_LAYERS_SHAPES_LINES))
	@$(call gds_layers_case,cell,1,$(GDS_LAYERS_CELL_LINES))
	@$(call gds_layers_case,routing,0,$(GDS_LAYERS_ROUTING_LINES))
	rm -f $(GDS_LAYERS_FAULT_DIR)/shapes.gds $(GDS_LAYERS_FAULT_DIR)/cell.gds $(GDS_LAYERS_FAULT_DIR)/routing.gds
	@echo "the layer comparison failed on added poly and li1 shapes and on a moved cell, and passed a moved met2 wire and via, as it should"

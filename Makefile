SHELL := /bin/bash
BUILD := build

.PHONY: all ci signoff
all: gds

# the checks that read a layout take the flow's last stage
EQUIV_LAYOUT_DB := $(BUILD)/final/tideway_hog.odb
SCAN_LAYOUT_DB := $(BUILD)/final/tideway_hog.odb

ci:
	bash scripts/ci.sh

# the whole design from its sources to GDS, the sign-off command and the project's own checks
signoff:
	bash scripts/signoff.sh

-include tools/tools.mk
-include tools/equiv.mk
-include scripts/scripts.mk
-include flow/flow.mk
-include flow/back.mk
-include tb/tb.mk
-include model/model.mk
-include scripts/scan.mk
-include scripts/clocks.mk
-include flow/handoff.mk

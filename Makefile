SHELL := /bin/bash
BUILD := build

.PHONY: all ci signoff FORCE
all: gds

# stage keys
# A stage depends on a key of its files' content and its settings' values instead of their dates. A checkout
# laid over a kept build therefore redoes only what changed. Rules name the key as
# $$(call stage_key,NAME,FILES,SETTINGS), which make expands when it visits the stage, once every setting is
# final. A missing file is left as a prerequisite for make to stop on. Under -n and -q the keys are only
# compared, because a preview must not move one.
.SECONDEXPANSION:
KEYS := $(BUILD)/keys
key_dry_run = $(findstring n,$(firstword -$(MAKEFLAGS)))$(findstring q,$(firstword -$(MAKEFLAGS)))
stage_key = $(filter-out $(wildcard $(2)),$(2)) $(or $(shell bash scripts/stage_key.sh $(if $(key_dry_run),--dry) \
  $(KEYS)/$(1).key $(2) -- $(foreach setting,$(3),'$(setting)=$(subst ','\'',$($(setting)))')),$(error no key for stage $(1)))
FORCE:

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
-include flow/power.mk
-include scripts/spares.mk

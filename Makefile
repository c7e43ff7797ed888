SHELL := /bin/bash
BUILD := build

.PHONY: all ci
all: place

ci:
	bash scripts/ci.sh

-include tools/tools.mk
-include tools/equiv.mk
-include scripts/scripts.mk
-include flow/flow.mk
-include flow/back.mk
-include tb/tb.mk
-include model/model.mk
-include scripts/scan.mk

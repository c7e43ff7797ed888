SYNTH := $(BUILD)/synth
SYNTH_NETLIST := $(SYNTH)/tideway_hog.v
SYNTH_SOURCES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SYNTH_VIEWS := $(addprefix $(BUILD)/views/,sky130_fd_sc_hd__ss_100C_1v60.lib sky130_fd_sc_hd_restricted.lef \
  sky130_sram_1kbyte_1rw1r_32x256_8.lef sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib \
  sky130_sram_2kbyte_1rw1r_32x512_8.lef sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib)

.PHONY: synth tools-check tools-check-fault

synth: $(SYNTH_NETLIST)

$(SYNTH_NETLIST) $(SYNTH)/cells.txt &: $(SYNTH_VIEWS) \
  $$(call stage_key,synth,tools/synth.tcl constraints/func.sdc design.json $(SYNTH_SOURCES),TECH_LEF)
	mkdir -p $(SYNTH)
	gatesyn tools/synth.tcl $(SYNTH) $(BUILD)/views $(TECH_LEF) constraints/func.sdc $(SYNTH_SOURCES) > $(SYNTH)/synth.log 2>&1 \
	  || { tail -20 $(SYNTH)/synth.log; exit 1; }
	grep -E '^Note: \[(FLOW-040|PROOF-001)\]' $(SYNTH)/synth.log

# each tool's own version line, as the README lists it
TOOL_VERSIONS := gatesyn:--version laypnr:-version poppy:--version eqcheck:--version
TOOL_README ?= tools/README.rst

tools-check:
	@for entry in $(TOOL_VERSIONS); do \
	  tool=$${entry%%:*}; line=$$($$tool $${entry#*:} 2>&1 | head -1); \
	  grep -qF -- "$$line" $(TOOL_README) || { echo "$$tool prints '$$line', which $(TOOL_README) does not list"; exit 1; }; \
	  echo "$$line"; \
	done

tools-check-fault:
	@if $(MAKE) --no-print-directory tools-check TOOL_README=tests/cases/no_versions.rst; then \
	  echo "tools-check passed on a README without versions"; exit 1; \
	fi; \
	echo "tools-check failed on a README without versions, as it should"

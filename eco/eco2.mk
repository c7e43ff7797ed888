# ECO 2: ring node revision 2 on release 1.5's final database, with the spare cells alone
# (Tideway-HOG specification, section Ring node revision 2)
ECO2 := $(BUILD)/eco2
ECO2_FINAL := $(ECO2)/final

# patched copies of the RTL and the testbench
ECO2_RTL_SOURCES := $(shell jq -r '.files[]' design.json)
ECO2_TB_SOURCES := $(shell jq -r '.bench.files[]' design.json)
ECO2_RTL := $(ECO2_RTL_SOURCES:%=$(ECO2)/%)
ECO2_TB := $(ECO2_TB_SOURCES:%=$(ECO2)/%)

$(ECO2_RTL) &: $$(call stage_key,eco2_rtl,eco/ring_node.patch $(ECO2_RTL_SOURCES),)
	rm -rf $(ECO2)/rtl
	mkdir -p $(ECO2)/rtl
	cp $(ECO2_RTL_SOURCES) $(ECO2)/rtl/
	patch -p1 -d $(ECO2) --no-backup-if-mismatch < eco/ring_node.patch

$(ECO2_TB) &: $$(call stage_key,eco2_tb,eco/testbench.patch $(ECO2_TB_SOURCES),)
	rm -rf $(ECO2)/tb
	mkdir -p $(ECO2)/tb
	cp $(ECO2_TB_SOURCES) $(ECO2)/tb/
	patch -p1 -d $(ECO2) --no-backup-if-mismatch < eco/testbench.patch

.PHONY: eco2-sources
eco2-sources: $(ECO2_RTL) $(ECO2_TB)

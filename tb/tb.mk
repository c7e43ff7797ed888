TB_BUILD := $(BUILD)/tb
TB_RTL := $(shell jq -r '.files[]' design.json)
TB_TESTS := workload widths backpressure gaps geometry orientation malformed reset_core reset_ring reset_both reset_min random
TB_PERIOD_NS := 10
TB_VERILATOR := verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style -j 3 --timescale 1ns/1ps

# kit SRAM models, with their per-access messages turned off
TB_SRAM_SOURCE := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/verilog
TB_SRAMS := sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8
TB_MODELS := $(TB_SRAMS:%=$(TB_BUILD)/%.v) tb/cells/sky130_fd_sc_hd__sdlclkp_1.v

$(TB_BUILD)/%.v: $(TB_SRAM_SOURCE)/%.v
	mkdir -p $(@D)
	sed 's/parameter VERBOSE = 1/parameter VERBOSE = 0/' $< > $@

TB_TOP_SOURCES := $(TB_RTL) $(TB_MODELS) tb/hog_model_pkg.sv tb/tideway_hog_tb.sv
TB_TOP := $(TB_BUILD)/top/Vtideway_hog_tb

$(TB_TOP): $(filter $(TB_BUILD)/%,$(TB_TOP_SOURCES)) \
  $$(call stage_key,tb_top,$(filter-out $(TB_BUILD)/%,$(TB_TOP_SOURCES)),TB_VERILATOR)
	mkdir -p $(@D)
	$(TB_VERILATOR) --top-module tideway_hog_tb -Mdir $(@D) $(TB_TOP_SOURCES) > $(TB_BUILD)/top.build.log 2>&1 \
	  || { tail -n 40 $(TB_BUILD)/top.build.log; exit 1; }

TB_LANE_SOURCES := rtl/hog_pkg.sv rtl/hog_lane.sv tb/hog_model_pkg.sv tb/hog_lane_tb.sv
TB_LANE := $(TB_BUILD)/lane/Vhog_lane_tb

$(TB_LANE): $$(call stage_key,tb_lane,$(TB_LANE_SOURCES),TB_VERILATOR)
	mkdir -p $(@D)
	$(TB_VERILATOR) --top-module hog_lane_tb -Mdir $(@D) $(TB_LANE_SOURCES) > $(TB_BUILD)/lane.build.log 2>&1 \
	  || { tail -n 40 $(TB_BUILD)/lane.build.log; exit 1; }

# a run passes when its last line of its own is BENCH PASS
define tb_run
	start=$$(date +%s%N); \
	$(1) $(2) > $(3) 2>&1; \
	milliseconds=$$(( ($$(date +%s%N) - start) / 1000000 )); \
	verdict=$$(grep -v -E '^- |^FIGURE |^$$' $(3) | tail -n 1); \
	if [ "$$verdict" = "BENCH PASS" ] && ! grep -q -E 'BENCH FAIL|%Error' $(3); then \
	  printf 'PASS %-14s %6d ms\n' $(4) $$milliseconds; \
	else \
	  printf 'FAIL %-14s %6d ms  %s\n' $(4) $$milliseconds "$$(grep -m 1 'BENCH FAIL' $(3) || echo "$$verdict")"; \
	  failed=1; \
	fi
endef

.PHONY: bench lane-bench
bench: $(TB_TOP)
	@failed=0; \
	for test in $(TB_TESTS); do \
	  $(call tb_run,$(TB_TOP),+test=$$test +period_ns=$(TB_PERIOD_NS),$(TB_BUILD)/run.$$test.log,$$test); \
	done; \
	exit $$failed

lane-bench: $(TB_LANE)
	@failed=0; \
	$(call tb_run,$(TB_LANE),,$(TB_BUILD)/run.lane.log,lane); \
	exit $$failed

# a read port whose clock stops right after a read leaves its row selected, and the wrappers'
# assertion must catch the write into it
TB_HELD_ROW := $(TB_BUILD)/held_row
TB_HELD_ROW_TESTS := gaps workload

.PHONY: bench-held-row-fault
bench-held-row-fault: $(filter $(TB_BUILD)/%,$(TB_TOP_SOURCES))
	rm -rf $(TB_HELD_ROW) && mkdir -p $(TB_HELD_ROW)/rtl
	cp $(TB_RTL) $(TB_HELD_ROW)/rtl/
	sed -i 's/(rd_en || read_last || rst)/(rd_en || rst)/' $(TB_HELD_ROW)/rtl/hog_sram_256x32.sv $(TB_HELD_ROW)/rtl/hog_sram_512x32.sv
	! cmp -s rtl/hog_sram_256x32.sv $(TB_HELD_ROW)/rtl/hog_sram_256x32.sv
	! cmp -s rtl/hog_sram_512x32.sv $(TB_HELD_ROW)/rtl/hog_sram_512x32.sv
	$(TB_VERILATOR) --top-module tideway_hog_tb -Mdir $(TB_HELD_ROW)/obj $(TB_RTL:rtl/%=$(TB_HELD_ROW)/rtl/%) \
	  $(filter-out $(TB_RTL),$(TB_TOP_SOURCES)) > $(TB_HELD_ROW)/build.log 2>&1 || { tail -n 40 $(TB_HELD_ROW)/build.log; exit 1; }
	for test in $(TB_HELD_ROW_TESTS); do \
	  $(TB_HELD_ROW)/obj/Vtideway_hog_tb +test=$$test +period_ns=$(TB_PERIOD_NS) > $(TB_HELD_ROW)/run.$$test.log 2>&1; \
	  grep -m 1 'no_write_into_held_row' $(TB_HELD_ROW)/run.$$test.log || { echo "the held row was not caught in run $$test"; exit 1; }; \
	done

# release 1.6's busy term, which reads 0 for a cycle after an abandonment starts and for two before the new
# frame is active, must fail the busy reads of run malformed. So must a take term without the enable, which
# reads 1 for the cycle in which a frame dropped with enable 0 starts.
TB_BUSY := $(TB_BUILD)/busy_fault
TB_BUSY_DROPPED := $(TB_BUILD)/busy_dropped_fault

.PHONY: bench-busy-fault
bench-busy-fault: $(filter $(TB_BUILD)/%,$(TB_TOP_SOURCES))
	rm -rf $(TB_BUSY) && mkdir -p $(TB_BUSY)/rtl
	cp $(TB_RTL) $(TB_BUSY)/rtl/
	sed -i 's/^\(  assign input_busy = frame_active || eof_active\) || .*;$$/\1;/' $(TB_BUSY)/rtl/hog_pix_in.sv
	! cmp -s rtl/hog_pix_in.sv $(TB_BUSY)/rtl/hog_pix_in.sv
	$(TB_VERILATOR) --top-module tideway_hog_tb -Mdir $(TB_BUSY)/obj $(TB_RTL:rtl/%=$(TB_BUSY)/rtl/%) \
	  $(filter-out $(TB_RTL),$(TB_TOP_SOURCES)) > $(TB_BUSY)/build.log 2>&1 || { tail -n 40 $(TB_BUSY)/build.log; exit 1; }
	$(TB_BUSY)/obj/Vtideway_hog_tb +test=malformed +period_ns=$(TB_PERIOD_NS) > $(TB_BUSY)/run.malformed.log 2>&1; \
	  grep -m 1 'BENCH FAIL: status read taken at .* shows busy 0 .*expected 1' $(TB_BUSY)/run.malformed.log \
	  || { echo "release 1.6's busy term was not caught in run malformed"; tail -n 5 $(TB_BUSY)/run.malformed.log; exit 1; }
	rm -rf $(TB_BUSY_DROPPED) && mkdir -p $(TB_BUSY_DROPPED)/rtl
	cp $(TB_RTL) $(TB_BUSY_DROPPED)/rtl/
	sed -i 's/^\(  assign input_busy = .* || (start_take\) && cfg_enable);$$/\1);/' $(TB_BUSY_DROPPED)/rtl/hog_pix_in.sv
	! cmp -s rtl/hog_pix_in.sv $(TB_BUSY_DROPPED)/rtl/hog_pix_in.sv
	$(TB_VERILATOR) --top-module tideway_hog_tb -Mdir $(TB_BUSY_DROPPED)/obj $(TB_RTL:rtl/%=$(TB_BUSY_DROPPED)/rtl/%) \
	  $(filter-out $(TB_RTL),$(TB_TOP_SOURCES)) > $(TB_BUSY_DROPPED)/build.log 2>&1 || { tail -n 40 $(TB_BUSY_DROPPED)/build.log; exit 1; }
	$(TB_BUSY_DROPPED)/obj/Vtideway_hog_tb +test=malformed +period_ns=$(TB_PERIOD_NS) > $(TB_BUSY_DROPPED)/run.malformed.log 2>&1; \
	  grep -m 1 'BENCH FAIL: status read taken at .* shows busy 1 through .* single-beat frames dropped with enable 0, expected 0' \
	  $(TB_BUSY_DROPPED)/run.malformed.log \
	  || { echo "a take term without the enable was not caught in run malformed"; tail -n 5 $(TB_BUSY_DROPPED)/run.malformed.log; exit 1; }

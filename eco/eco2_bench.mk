# The patched testbench on release 1.5's RTL must fail every run on the identity's revision, and the runs
# that set Lock on a read of control. The error limit is raised so that a run goes on past its first error.
ECO2_BENCH_ON_BASE := $(ECO2)/bench_on_release_1_5
ECO2_LOCK_RUNS := geometry reset_core reset_ring reset_both reset_min

.PHONY: eco2-bench-on-base
eco2-bench-on-base: $(ECO2_TB) $(filter $(TB_BUILD)/%,$(TB_MODELS))
	rm -rf $(ECO2_BENCH_ON_BASE) && mkdir -p $(ECO2_BENCH_ON_BASE)
	$(TB_VERILATOR) --top-module tideway_hog_tb -Mdir $(ECO2_BENCH_ON_BASE)/obj $(TB_RTL) $(TB_MODELS) $(ECO2_TB) \
	  > $(ECO2_BENCH_ON_BASE)/build.log 2>&1 || { tail -n 40 $(ECO2_BENCH_ON_BASE)/build.log; exit 1; }
	for test in $(TB_TESTS); do \
	  $(ECO2_BENCH_ON_BASE)/obj/Vtideway_hog_tb +test=$$test +period_ns=$(TB_PERIOD_NS) +verilator+error+limit+100000 \
	    > $(ECO2_BENCH_ON_BASE)/run.$$test.log 2>&1; \
	  grep -q 'BENCH FAIL: read of address 00 returned 4814, expected 4824' $(ECO2_BENCH_ON_BASE)/run.$$test.log \
	    || { echo "run $$test did not fail on the identity's revision"; exit 1; }; \
	  if echo " $(ECO2_LOCK_RUNS) " | grep -q " $$test "; then \
	    grep -m 1 'BENCH FAIL: Lock reads 0' $(ECO2_BENCH_ON_BASE)/run.$$test.log \
	      || { echo "run $$test did not fail on Lock"; exit 1; }; \
	  fi; \
	done
	@echo "the patched testbench failed on release 1.5's RTL in every run, as it should"

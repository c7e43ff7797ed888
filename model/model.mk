MODEL_BUILD := $(BUILD)/model
RUMUR_FLAGS := --threads 2 --deadlock-detection stuck
MODEL_CFLAGS := -O2 -mcx16

.PHONY: model model-faults

model: $(MODEL_BUILD)/slot_lifecycle.log $(MODEL_BUILD)/slot_lifecycle_odd.log $(MODEL_BUILD)/bank_pipeline.log model-faults

$(MODEL_BUILD)/%.c: $$(call stage_key,rumur_$$*,model/$$*.m,RUMUR_FLAGS)
	mkdir -p $(MODEL_BUILD)
	rumur $(RUMUR_FLAGS) --output $@ model/$*.m

$(MODEL_BUILD)/%.c: $(MODEL_BUILD)/%.m $$(call stage_key,rumur,,RUMUR_FLAGS)
	rumur $(RUMUR_FLAGS) --output $@ $<

$(MODEL_BUILD)/%.bin: $(MODEL_BUILD)/%.c $$(call stage_key,model_cc,,MODEL_CFLAGS)
	cc $(MODEL_CFLAGS) -o $@ $< -lpthread

# a model passes only when its verifier says so within five minutes
$(MODEL_BUILD)/%.log: $(MODEL_BUILD)/%.bin
	timeout 300 $< > $@.tmp 2>&1; status=$$?; tail -5 $@.tmp; \
	  if [ $$status -eq 0 ] && grep -q "No error found" $@.tmp; then mv $@.tmp $@; else echo "model $* failed"; exit 1; fi

# an odd number of cell rows flips the row-0 slot from frame to frame
$(MODEL_BUILD)/slot_lifecycle_odd.m: $$(call stage_key,model_slot_lifecycle_odd,model/slot_lifecycle.m model/model.mk,)
	mkdir -p $(MODEL_BUILD)
	sed 's/^  ROWS : 4;/  ROWS : 3;/' model/slot_lifecycle.m > $@

# each fault must make its model fail with the named assertion
MODEL_FAULTS := bank_depth3 slot_no_sweep_credit slot_no_clean slot_no_finish

$(MODEL_BUILD)/bank_depth3.m: $$(call stage_key,model_bank_depth3,model/bank_pipeline.m model/model.mk,)
	mkdir -p $(MODEL_BUILD)
	sed 's/^  DEPTH : 4;/  DEPTH : 3;/' model/bank_pipeline.m > $@

$(MODEL_BUILD)/slot_no_sweep_credit.m: $$(call stage_key,model_slot_no_sweep_credit,model/slot_lifecycle.m model/model.mk,)
	mkdir -p $(MODEL_BUILD)
	sed 's/^  sweep.valid & (!sweep.emit | reserved < DEPTH)$$/  sweep.valid/; s/^    reserved := reserved + 1;$$/    reserved := reserved;/' model/slot_lifecycle.m > $@

$(MODEL_BUILD)/slot_no_clean.m: $$(call stage_key,model_slot_no_clean,model/slot_lifecycle.m model/model.mk,)
	mkdir -p $(MODEL_BUILD)
	sed 's/!clean\[row0\[in_frame\]\])/false)/; s/!clean\[1 - row0\[in_frame\]\])/false)/' model/slot_lifecycle.m > $@

$(MODEL_BUILD)/slot_no_finish.m: $$(call stage_key,model_slot_no_finish,model/slot_lifecycle.m model/model.mk,)
	mkdir -p $(MODEL_BUILD)
	sed 's/^    if emitting\[slot\] then$$/    if false then/' model/slot_lifecycle.m > $@

bank_depth3_says := read and write on one address in one cycle
slot_no_sweep_credit_says := emission without a reservation
slot_no_clean_says := first touch of row 0 or 1 on an unswept cell
slot_no_finish_says := row left half emitted

model-faults: $(foreach fault,$(MODEL_FAULTS),$(MODEL_BUILD)/$(fault).bin)
	@for fault in $(MODEL_FAULTS); do \
	  case $$fault in \
	    bank_depth3) says="$(bank_depth3_says)";; \
	    slot_no_sweep_credit) says="$(slot_no_sweep_credit_says)";; \
	    slot_no_clean) says="$(slot_no_clean_says)";; \
	    slot_no_finish) says="$(slot_no_finish_says)";; \
	  esac; \
	  timeout 300 $(MODEL_BUILD)/$$fault.bin > $(MODEL_BUILD)/$$fault.log 2>&1; \
	  if grep -q "Assertion failed.*$$says" $(MODEL_BUILD)/$$fault.log; then echo "fault $$fault caught: $$says"; \
	  else echo "fault $$fault not caught"; exit 1; fi; \
	done

# simulator
# $(call simulate,TOP,FILES AND OPTIONS,LOG) runs a testbench in four states, every register from X.
# Poppy ends with exit 1 on $error or a failed assertion.
simulate = poppy sim --top $(1) $(2) > $(3) 2>&1

# gate netlists without the timing of the cell models
SIM_GATE_OPTIONS := -nospecify

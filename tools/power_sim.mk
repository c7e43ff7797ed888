# simulator for the power estimate
# Its Verilator mode takes Verilator's options and writes SAIF as Verilator does.
POWER_SIM := poppy verilate

BACK_HOOKS := tools/flow_back_laypnr.tcl

# place and route
PNR := laypnr -exit
PNR_HOOKS := tools/flow_laypnr.tcl

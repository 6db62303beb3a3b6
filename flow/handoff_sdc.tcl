# Hand-off constraints of one mode

source flow/common.tcl
set mode $::env(SIGNOFF_MODE)
set views $::env(FLOW_BUILD)/handoff

read_corners slow
read_db $::env(FLOW_BUILD)/final/$::env(DESIGN_NAME).odb

# Resolve the mode's constraints on the final netlist, with the built clock trees
set ::SIGNOFF_MODE $mode
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
write_sdc $views/$::env(DESIGN_NAME).$mode.sdc
puts "\[flow\] wrote the $mode constraints in $views"

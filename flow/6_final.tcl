# Final views

source flow/common.tcl
source flow/scenes.tcl
open_design 5_3_fill
set ::clock_tree_built 1
define_scenes

# Connect every supply pin
protect_cells 0
global_connect
protect_cells 1
check_power_grid -net VDD
check_power_grid -net VSS

save_stage 6_final
write_final_views

# Keep a copy of the routed views for the ECO stage, which returns to them if it makes things worse
file delete -force $::env(FLOW_BUILD)/final_routed
file copy $::env(FLOW_BUILD)/final $::env(FLOW_BUILD)/final_routed

# Time the extracted layout
extract_routed $::env(FLOW_BUILD)/reports/6_final.spef
report_design_area
report_scenes 6_final

# Global routing

source flow/common.tcl
source flow/scenes.tcl
open_design 5_0_clock_balance
set ::clock_tree_built 1
define_scenes
protect_cells 1
set_placement_padding -global -left 1 -right 1
set congestion_report $::env(FLOW_BUILD)/reports/5_1_global_route.congestion.rpt

# Restore the pin access of the routed cells
pin_access

# Repair slew and capacitance on the routed wires
estimate_parasitics -global_routing
repair_electrical
global_route -start_incremental
legalize
global_route -end_incremental -congestion_report_file $congestion_report

# Repair setup and hold on the routed wires
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $::env(ROUTE_SETUP_MARGIN) -repair_tns 100 -verbose
remove_buffer_chains
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -max_buffer_percent 20 -verbose
global_route -start_incremental
legalize
global_route -end_incremental -congestion_report_file $congestion_report

# Repair antennas
# The SRAM's LEF gives its pins' gate areas, so repair_antennas protects the macro inputs too.
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 30
check_placement -verbose
check_antennas -report_file $::env(FLOW_BUILD)/reports/5_1_global_route.antennas.rpt

# Connect the new cells' supplies
protect_cells 0
global_connect
protect_cells 1

estimate_parasitics -global_routing
report_design_area
report_scenes 5_1_global_route

save_stage 5_1_global_route

# Global routing

source flow/common.tcl
source flow/scenes.tcl
source flow/macro_diodes.tcl
open_design 5_0_clock_balance
set ::clock_tree_built 1
define_scenes
protect_cells 1
set_placement_padding -global -left 1 -right 1
# The diodes beside the macro pins stand side by side on their reserved sites (flow/macro_diodes.tcl)
set_placement_padding -masters sg13g2_antennanp -left 0 -right 0
set congestion_report $::env(FLOW_BUILD)/reports/5_1_global_route.congestion.rpt

# End an incremental route, or route every net again if it leaves congestion
# The incremental route keeps the routes of the nets that the repairs left alone, so it cannot
# clear a crowded gcell by moving them. On the rebuild with the macro diodes, the route after
# the hold repair left one track too many on Metal5 in four gcells at the west mouth of the gap
# between N2 and S2, the tightest place of the layout (runs/routing_margin.rst). Nothing is
# routed in detail yet, so a full route with the first stage's iterations loses nothing.
proc end_incremental_route {report} {
  if {![catch {global_route -end_incremental -congestion_report_file $report} message]} {
    return
  }
  if {![string match "*GRT-0116*" $message]} {
    error $message
  }
  puts "\[flow\] 5_1_global_route: the incremental route left congestion, routing every net again"
  global_route -congestion_iterations 100 -congestion_report_file $report -verbose
}

# Restore the pin access of the routed cells
pin_access

# Repair slew and capacitance on the routed wires
estimate_parasitics -global_routing
repair_electrical
global_route -start_incremental
legalize
end_incremental_route $congestion_report

# Repair setup and hold on the routed wires
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $::env(ROUTE_SETUP_MARGIN) -repair_tns 100 -verbose
remove_buffer_chains
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -max_buffer_percent 20 -verbose
global_route -start_incremental
add_macro_diodes 5_1_global_route
legalize
end_incremental_route $congestion_report

# Repair antennas
# The SRAM's LEF gives its pins' gate areas, so repair_antennas also sees the macro pins' nets. It
# adds diodes where a route needs more than the ones beside the macro pins and gates.
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 30
check_placement -verbose
check_antennas -report_file $::env(FLOW_BUILD)/reports/5_1_global_route.antennas.rpt
report_macro_diodes 5_1_global_route

# Connect the new cells' supplies
protect_cells 0
global_connect
protect_cells 1

estimate_parasitics -global_routing
report_design_area
report_scenes 5_1_global_route

save_stage 5_1_global_route

# Global routing and clock balance

source flow/common.tcl
source flow/scenes.tcl
source flow/macro_diodes.tcl
open_design 4_2_test_hold
set ::clock_tree_built 1
define_scenes
protect_cells 1
set_placement_padding -global -left 1 -right 1
set congestion_report $::env(FLOW_BUILD)/reports/5_0_clock_balance.congestion.rpt

# Cut the capacity over the gaps and mouths in the margin run
if {[info exists ::env(ROUTE_MARGIN)] && $::env(ROUTE_MARGIN)} {
  source flow/route_margin.tcl
}

# Put a diode beside each macro input and each gate that a macro drives, before any route
add_macro_diodes 5_0_clock_balance 1
legalize
report_macro_diodes 5_0_macro_diodes

# Route the nets
pin_access
global_route -congestion_iterations 100 -congestion_report_file $congestion_report -verbose

# Balance the trees on the routed wires
# Routing can still lengthen clock wires beyond the estimate, so the trees and the readout
# registers are balanced again on the global routes, ahead of any hold repair. New buffers are
# legalized and routed each round, because the router finds no pin access on an overlapping cell.
estimate_parasitics -global_routing
report_scenes 5_0_global_route_routed
global_route -start_incremental
set reroute {
  legalize
  global_route -end_incremental
  estimate_parasitics -global_routing
  global_route -start_incremental
}
balance_clock_trees grt_balance $reroute
align_readout_clocks grt_readout $reroute
add_macro_diodes 5_0_clock_balance
legalize
global_route -end_incremental -congestion_report_file $congestion_report
report_clock_skew -setup
report_clock_skew -hold

# Connect the new cells' supplies
# The resizer refuses to work on global-route parasitics after these edits in one session
# (EST-0104), so the balance is a stage of its own and the repair reads its database.
protect_cells 0
global_connect
protect_cells 1

report_macro_diodes 5_0_clock_balance
estimate_parasitics -global_routing
report_scenes 5_0_clock_balance

save_stage 5_0_clock_balance

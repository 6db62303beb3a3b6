# Detailed placement and setup repair

source flow/common.tcl
# Setup is repaired at the slow corner only. A session with both corners mixes them in the
# forwarded clock's latency.
open_stage 3_1b_scan_stitch slow
protect_cells 1
set_placement_padding -global -left 1 -right 1

# Legalize the placement and the repair buffers
legalize

# Repair setup on legal positions
# Repaired on the global placement, the paths lost up to 2 ns again when legalization spread
# the new buffers, and a second buffering round on legal positions lost more. So buffering
# runs once on legal positions, and a round of sizing alone follows it.
estimate_parasitics -placement
model_forwarded_clock
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns 100
remove_buffer_chains
legalize
estimate_parasitics -placement
puts [format "\[flow\] after buffering: setup WNS %.3f ns" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns 100 -skip_buffering \
  -skip_gate_cloning -skip_buffer_removal
legalize
estimate_parasitics -placement
puts [format "\[flow\] after sizing: setup WNS %.3f ns" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
optimize_mirroring
check_placement -verbose

# Connect the new cells' supplies
protect_cells 0
global_connect
protect_cells 1

estimate_parasitics -placement
report_design_area
report_stage_timing 3_2_detail_place

save_stage 3_2_detail_place

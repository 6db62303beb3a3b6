# Hand-off views

source flow/common.tcl
set corner $::env(CORNER)
set views $::env(FLOW_BUILD)/handoff
file mkdir $views

# Read the final layout with one corner and the functional constraints
read_corners $corner
read_db $::env(FLOW_BUILD)/final/$::env(DESIGN_NAME).odb
set ::SIGNOFF_MODE func
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_layer_settings

# Annotate sign-off's extracted wires of this corner
set spef_names {slow slow_1p08V_125C fast fast_1p32V_m40C}
set spef $::env(SIGNOFF_SPEF_DIR)/[dict get $spef_names $corner].spef
if {![file exists $spef]} {
  error "handoff: no sign-off parasitics at $spef, run make signoff first"
}
file copy -force $spef $views/$::env(DESIGN_NAME).$corner.spef
read_spef $views/$::env(DESIGN_NAME).$corner.spef

# Write the timing model of this corner, and the abstract once
# Each corner is written in a session of its own, so that no view mixes corners.
write_timing_model -library_name $::env(DESIGN_NAME)_$corner $views/$::env(DESIGN_NAME).$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef $views/$::env(DESIGN_NAME).lef
}
puts "\[flow\] wrote the $corner views in $views"

# Power grid

source flow/common.tcl
open_stage 2_4_scan {slow fast} 0

# Connect every supply pin
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core ring and mesh
# The ring fills the 30 um between the pad cells and the core and joins the pad ring's supply
# rails on TopMetal2. TopMetal2 lines wider than 5 um keep 5 um from a parallel neighbour (TM2.bR):
# the ring pair stands 6 um apart and the mesh pairs 14 um.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_ring -grid core -layers {TopMetal1 TopMetal2} -widths {10.0 10.0} -spacings {6.0 6.0} \
  -core_offsets {2.0 2.0} -connect_to_pads -connect_to_pad_layers TopMetal2
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal1 -width 6.0 -spacing 14.0 -pitch 90.0 -offset 30.0 \
  -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal2 -width 6.0 -spacing 14.0 -pitch 90.0 -offset 30.0 \
  -extend_to_core_ring
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# Macro straps
# The macros bring VDD!, VDDARRAY! and VSS! up on Metal4 stripes. Metal5 straps cross all of
# them and join the TopMetal1 mesh above.
define_pdn_grid -macro -name sram -cells $::env(SRAM_MACRO) -orient {R0 MX} -halo {2.0 2.0} \
  -voltage_domains CORE -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width 4.0 -spacing 8.0 -pitch 64.0 -offset 20.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

save_stage 2_5_pdn

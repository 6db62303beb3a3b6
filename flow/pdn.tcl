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

# Keep the via stacks out of the mouths of the gap between the strip pairs
# Each TopMetal1 strap drops a via stack with a 5.6 um Metal5 landing onto every row's rails.
# The rows of the gap between two strip pairs carry only clock and repair buffers, and there
# the stacks within 150 um of the macros' edges took horizontal tracks from gcell columns that
# every route into the gap must cross: the column of the first stack overflowed at global
# route in the clean rebuild of 156cb78 and in the margin run of d981f01. The stacks in those
# mouths are removed down from TopMetal1, and the gap's rails are fed by the stacks further in
# and by those of the columns beside the stack.
set block [ord::get_db_block]
set strip_edges {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    dict set strip_edges [$box yMin] [$box yMax]
    lappend macro_x [$box xMin] [$box xMax]
  }
}
set west_x [tcl::mathfunc::min {*}$macro_x]
set east_x [tcl::mathfunc::max {*}$macro_x]
set mouth [ord::microns_to_dbu 150.0]
set channel [ord::microns_to_dbu $::env(MACRO_CHANNEL)]
set strip_bottoms [lsort -integer [dict keys $strip_edges]]
set mouths {}
foreach lower $strip_bottoms upper [lrange $strip_bottoms 1 end] {
  if {$upper eq ""} {
    break
  }
  set gap_y0 [dict get $strip_edges $lower]
  if {$upper - $gap_y0 > 0 && $upper - $gap_y0 < $channel} {
    lappend mouths [list $west_x $gap_y0 [expr {$west_x + $mouth}] $upper]
    lappend mouths [list [expr {$east_x - $mouth}] $gap_y0 $east_x $upper]
  }
}
set removed 0
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      set inside 0
      foreach area $mouths {
        lassign $area x0 y0 x1 y1
        if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
          set inside 1
        }
      }
      if {!$inside} {
        continue
      }
      if {[$box isVia]} {
        set via [$box getBlockVia]
        if {$via eq "NULL"} {
          set via [$box getTechVia]
        }
        set top [[$via getTopLayer] getName]
      } else {
        set top [[$box getTechLayer] getName]
      }
      if {$top in {Metal2 Metal3 Metal4 Metal5 TopMetal1} && !([$box isVia] == 0 && $top eq "TopMetal1")} {
        odb::dbSBox_destroy $box
        incr removed
      }
    }
  }
}
puts "\[flow\] [llength $mouths] gap mouths, $removed via stack shapes removed"

check_power_grid -net VDD
check_power_grid -net VSS

save_stage 2_5_pdn

# Macro strips and keep-outs

source flow/common.tcl
open_stage 2_2_padring {slow fast} 0
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_x0 [ord::dbu_to_microns [$core xMin]]
set core_y0 [ord::dbu_to_microns [$core yMin]]
set core_x1 [ord::dbu_to_microns [$core xMax]]
set core_y1 [ord::dbu_to_microns [$core yMax]]
set row_height 3.78
set site_width 0.48

# Find the banks
# The bank index comes from the instance name g_bank[K].u_sram.u_macro.
set macros [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $::env(SRAM_MACRO)} {
    continue
  }
  set name [string map {\\ ""} [$inst getName]]
  if {![regexp {g_bank\[([0-9]+)\]\.u_sram[./]u_macro$} $name -> bank]} {
    error "macros: cannot read the bank index of $name"
  }
  if {[dict exists $macros $bank]} {
    error "macros: bank $bank appears twice"
  }
  dict set macros $bank $inst
}
set bank_count [dict size $macros]
for {set bank 0} {$bank < $bank_count} {incr bank} {
  if {![dict exists $macros $bank]} {
    error "macros: bank $bank is missing"
  }
}
set master [[dict get $macros 0] getMaster]
set macro_width [ord::dbu_to_microns [$master getWidth]]
set macro_height [ord::dbu_to_microns [$master getHeight]]

# Plan the strips
# Strip s holds banks 2s (west) and 2s+1 (east). Strips pair up from the north across a shared
# channel, the upper one with its pins down (R0) and the lower one with its pins up (MX). An
# odd strip goes last, pins up, below a channel of its own.
set channel $::env(MACRO_CHANNEL)
set strip_gap $::env(MACRO_STRIP_GAP)
set strip_count [expr {($bank_count + 1) / 2}]
set pair_count [expr {$strip_count / 2}]
set lone_strip [expr {$strip_count % 2}]
set stack_height [expr {$strip_count * $macro_height + ($pair_count + $lone_strip) * $channel \
  + ($pair_count - 1) * $strip_gap}]
set band [expr {($core_y1 - $core_y0 - $stack_height) / 2.0}]
if {$band < 250.0} {
  error [format "macros: the strip stack of %.0f um leaves bands of %.0f um" $stack_height $band]
}
puts [format "\[flow\] %d strips, stack %.1f um, north and south bands %.1f um" $strip_count $stack_height $band]

# Walk down the stack and record each strip's lower edge and orientation
# Lower edges are snapped down to the rows as the walk goes, so that no channel or gap ends up
# below its size and the rows are cut cleanly.
proc snap {value origin pitch {rounding round}} {
  set steps [tcl::mathfunc::$rounding [expr {($value - $origin) / $pitch}]]
  return [expr {$origin + $steps * $pitch}]
}
set top [expr {$core_y1 - $band}]
set strips {}
for {set pair 0} {$pair < $pair_count} {incr pair} {
  set upper_y [snap [expr {$top - $macro_height}] $core_y0 $row_height floor]
  set lower_y [snap [expr {$upper_y - $channel - $macro_height}] $core_y0 $row_height floor]
  lappend strips [list [expr {2 * $pair}] $upper_y R0]
  lappend strips [list [expr {2 * $pair + 1}] $lower_y MX]
  set top [expr {$lower_y - $strip_gap}]
}
if {$lone_strip} {
  set top [expr {$top + $strip_gap}]
  set lower_y [snap [expr {$top - $channel - $macro_height}] $core_y0 $row_height floor]
  lappend strips [list [expr {2 * $pair_count}] $lower_y MX]
}

# Place the macros
# Two macros per strip stand 60 um apart, 330 um from the core's west edge.
set west_x [snap [expr {$core_x0 + $::env(MACRO_WEST_OFFSET)}] $core_x0 $site_width]
set east_x [snap [expr {$west_x + $macro_width + $::env(MACRO_GAP)}] $core_x0 $site_width ceil]
set macro_box [dict create]
foreach strip $strips {
  lassign $strip index y orientation
  foreach bank [list [expr {2 * $index}] [expr {2 * $index + 1}]] x [list $west_x $east_x] {
    if {$bank >= $bank_count} {
      continue
    }
    set inst [dict get $macros $bank]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
    dict set macro_box $bank [list $x $y [expr {$x + $macro_width}] [expr {$y + $macro_height}] $orientation]
    puts [format "\[flow\] bank %d at (%.2f, %.2f) %s" $bank $x $y $orientation]
  }
}

# Keep cells off the macros' edges
# The halo keeps the detailed placer clear of the macro pins and obstructions.
set halo $::env(MACRO_HALO)
dict for {bank box} $macro_box {
  lassign $box x0 y0 x1 y1
  create_blockage -region [list [expr {$x0 - $halo}] [expr {$y0 - $halo}] [expr {$x1 + $halo}] [expr {$y1 + $halo}]]
}

cut_rows

# Cover the rows of a rectangle with fixed fillers
# The global placer does not keep out of a blockage over live rows, so keep-outs are covered
# with fixed filler cells instead, which the clock tree stage removes. Clock and repair buffers
# can then use them, and the grid still reaches their rows. Rows within 20 um of a strip fail
# the detailed placer's row check beside the halos, so the rectangles stop short of them.
set keepout_count 0
proc keep_out {x0 y0 x1 y1} {
  global keepout_count
  set block [ord::get_db_block]
  set keepout_master [[ord::get_db] findMaster sg13g2_fill_8]
  set single_master [[ord::get_db] findMaster sg13g2_fill_1]
  set site_dbu [ord::microns_to_dbu 0.48]
  lassign [lmap value [list $x0 $y0 $x1 $y1] {ord::microns_to_dbu $value}] box_x0 box_y0 box_x1 box_y1
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] < $box_y0 || [$box yMax] > $box_y1 || [$box xMax] <= $box_x0 || [$box xMin] >= $box_x1} {
      continue
    }
    set origin [lindex [$row getOrigin] 0]
    set x [expr {$origin + int(ceil(double(max([$box xMin], $box_x0) - $origin) / $site_dbu)) * $site_dbu}]
    set x_end [expr {min([$box xMax], $box_x1)}]
    while {$x + $site_dbu <= $x_end} {
      set master [expr {$x + [$keepout_master getWidth] <= $x_end ? $keepout_master : $single_master}]
      set inst [odb::dbInst_create $block $master gap_keepout_$keepout_count]
      $inst setOrient [$row getOrient]
      $inst setLocation $x [$box yMin]
      $inst setPlacementStatus FIRM
      set x [expr {$x + [$master getWidth]}]
      incr keepout_count
    }
  }
}

# Keep logic out of the gaps between strip pairs
# Each gap lies between the backs of two strips, away from every pin edge, so a cell placed
# there is a strip's height from its macro's pins. Without a keep-out the placer moved most of
# one bank's update logic into the gap behind its macro.
set gap_count 0
foreach upper $strips lower [lrange $strips 1 end] {
  if {$lower eq ""} {
    break
  }
  lassign $upper upper_index upper_y upper_orientation
  lassign $lower lower_index lower_y lower_orientation
  if {$upper_orientation ne "MX" || $lower_orientation ne "R0"} {
    continue
  }
  keep_out $west_x [expr {$lower_y + $macro_height + 20.0}] [expr {$east_x + $macro_width}] [expr {$upper_y - 20.0}]
  incr gap_count
}

# Keep logic out of the pocket beside a lone macro
# The lone macro stands in the west half of its strip, and the core's corner west and south
# of it reaches the rest of the core only around the macro. The placer put the corrector's
# ln table there, 0.7 to 1 mm from the corrector's other stages, and the routed table paths
# missed the clock by 1.8 ns on wires around the macro.
set pocket_count 0
if {$lone_strip} {
  set lone_y [lindex [lindex $strips end] 1]
  keep_out $core_x0 $core_y0 [expr {$west_x + $macro_width}] [expr {$lone_y - 20.0}]
  keep_out $core_x0 [expr {$lone_y - 20.0}] [expr {$west_x - 20.0}] [expr {$lone_y + $macro_height + 20.0}]
  incr pocket_count
}
puts "\[flow\] $gap_count gaps between strip pairs and $pocket_count pockets kept free of logic by $keepout_count fixed fillers"

# Thin out the gaps between the two macros of a strip
# The 60 um gap carries the clock trunk, the BIST broadcast and vertical power, so logic may
# take only a fifth of it.
foreach strip $strips {
  lassign $strip index
  set west_bank [expr {2 * $index}]
  set east_bank [expr {2 * $index + 1}]
  if {$east_bank >= $bank_count} {
    continue
  }
  lassign [dict get $macro_box $west_bank] x0 y0 x1 y1
  lassign [dict get $macro_box $east_bank] ex0
  create_blockage -region [list [expr {$x1 + $halo}] $y0 [expr {$ex0 - $halo}] $y1] -max_density 20
}

save_stage 2_3_macros

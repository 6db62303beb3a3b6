# Antenna diodes at the SRAM macros
#
# check_antennas takes an SRAM pin's gate and metal areas from the macro's LEF, and sees none
# of the wires and gates inside the macro. In the GDS those join the pin on their own layers,
# and a driver or diode protects a gate only from the layer that joins it, so a net into or
# out of a macro can break the kit's antenna rule while check_antennas passes. The macro's own
# Metal2 alone gives a ratio of up to 82 against the limit of 200 (A_ADDR[7]: 16.38 um2 of
# partial metal area over 0.20 um2 of gate area in the LEF), and a new route moves such a fault
# to another net. Each macro input therefore gets a diode beside its pin, and each gate that a
# macro output drives gets a diode beside it.
#
# The diodes go in before global routing. A later repair can put a buffer between a pin and its
# diode, so each stage that changes the netlist after that calls add_macro_diodes again, which
# adds a diode wherever a pin or gate has none on its net within reach.

set ::macro_diode_master sg13g2_antennanp
# A diode counts as beside its pin or gate within this Manhattan distance, in um. It allows for
# the macro's placement halo and a few rows of legalization in the macros' pin bands.
set ::macro_diode_reach 40.0

proc macro_diode_box_center {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# The pins and gates that need a diode: a list of {iterm net x y}, where x and y are the point
# that the diode must lie near, in database units
proc macro_diode_targets {} {
  set block [ord::get_db_block]
  set targets {}
  foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} {
      continue
    }
    foreach iterm [$macro getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      set io [[$iterm getMTerm] getIoType]
      if {$io eq "INPUT"} {
        lappend targets [list $iterm $net {*}[macro_diode_box_center [$iterm getBBox]]]
      } elseif {$io eq "OUTPUT"} {
        foreach load [$net getITerms] {
          set master [[$load getInst] getMaster]
          if {[[$load getMTerm] getIoType] ne "INPUT" || [$master isBlock] || [$master getName] eq $::macro_diode_master} {
            continue
          }
          lappend targets [list $load $net {*}[macro_diode_box_center [[$load getInst] getBBox]]]
        }
      }
    }
  }
  return $targets
}

# The distance in um from a point to the nearest diode on a net, or -1 if it has none
proc macro_diode_distance {net x y} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set best -1
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] ne $::macro_diode_master} {
      continue
    }
    lassign [macro_diode_box_center [$inst getBBox]] dx dy
    set distance [expr {double(abs($dx - $x) + abs($dy - $y)) / $dbu}]
    if {$best < 0 || $distance < $best} {
      set best $distance
    }
  }
  return $best
}

# Where a new diode goes near a gate or a macro pin: on the gate's own location, or outside the
# macro edge nearest to the pin, past the halo. The caller legalizes it.
proc macro_diode_location {iterm x y master} {
  set inst [$iterm getInst]
  set width [$master getWidth]
  set height [$master getHeight]
  set lx [expr {$x - $width / 2}]
  set ly [expr {$y - $height / 2}]
  if {[[$inst getMaster] isBlock]} {
    set halo [expr {int($::env(MACRO_HALO) * [[ord::get_db_block] getDbUnitsPerMicron])}]
    set box [$inst getBBox]
    switch [macro_pin_side $iterm] {
      bottom { set ly [expr {[$box yMin] - $halo - $height}] }
      top    { set ly [expr {[$box yMax] + $halo}] }
      left   { set lx [expr {[$box xMin] - $halo - $width}] }
      right  { set lx [expr {[$box xMax] + $halo}] }
    }
  }
  list $lx $ly
}

# The macro edge nearest to a macro pin
proc macro_pin_side {iterm} {
  lassign [macro_diode_box_center [$iterm getBBox]] x y
  set box [[$iterm getInst] getBBox]
  set gaps [list [expr {$y - [$box yMin]}] bottom [expr {[$box yMax] - $y}] top \
                 [expr {$x - [$box xMin]}] left [expr {[$box xMax] - $x}] right]
  lindex [lsort -integer -stride 2 -index 0 $gaps] 1
}

# Reserve a row site for a macro pin's diode in the first rows past the halo
# Left to the legalizer, the diodes of the macros' pin bands lay up to 70 um from their pins,
# since the rows beside the halo are full of logic. Each diode of a pin on a macro's lower or
# upper edge therefore takes the free site nearest to its pin in the four rows past the halo, and
# is fixed there; the legalizer then moves the logic cells that it covers. Returns the diode's
# location and orientation, or an empty list if the pin is on a side edge or no site is free.
proc reserve_macro_diode_site {iterm x master occupied_name} {
  upvar $occupied_name occupied
  set block [ord::get_db_block]
  set macro [[$iterm getInst] getBBox]
  set halo [expr {int($::env(MACRO_HALO) * [$block getDbUnitsPerMicron])}]
  set side [macro_pin_side $iterm]
  set key "[[$iterm getInst] getName],$side"
  if {![info exists ::macro_diode_rows($key)]} {
    set rows {}
    foreach row [$block getRows] {
      set box [$row getBBox]
      if {[$box xMax] <= [$macro xMin] || [$box xMin] >= [$macro xMax]} {
        continue
      }
      if {$side eq "bottom" && [$box yMax] <= [$macro yMin] - $halo} {
        lappend rows [list [expr {[$macro yMin] - $halo - [$box yMax]}] $row]
      } elseif {$side eq "top" && [$box yMin] >= [$macro yMax] + $halo} {
        lappend rows [list [expr {[$box yMin] - [$macro yMax] - $halo}] $row]
      }
    }
    set rows [lsort -integer -index 0 $rows]
    # The four nearest row heights, each of which can hold more than one row
    set heights [lsort -unique -integer [lmap entry $rows {lindex $entry 0}]]
    set kept {}
    foreach entry $rows {
      if {[lindex $entry 0] <= [lindex $heights [expr {min(3, [llength $heights] - 1)}]]} {
        lappend kept $entry
      }
    }
    set ::macro_diode_rows($key) $kept
  }
  set rows $::macro_diode_rows($key)
  if {$side ni {bottom top}} {
    return {}
  }
  set best {}
  foreach entry $rows {
    lassign $entry gap row
    set site_width [[$row getSite] getWidth]
    set span [expr {int(ceil(double([$master getWidth]) / $site_width))}]
    lassign [$row getOrigin] x0 y0
    set sites [$row getSiteCount]
    set center [expr {int(round(double($x - $x0 - [$master getWidth] / 2) / $site_width))}]
    for {set offset 0} {$offset <= 200} {incr offset} {
      set found ""
      foreach site [list [expr {$center - $offset}] [expr {$center + $offset}]] {
        if {$site < 0 || $site + $span > $sites} {
          continue
        }
        set free 1
        for {set i 0} {$i < $span} {incr i} {
          if {[info exists occupied([$row getName],[expr {$site + $i}])]} {
            set free 0
            break
          }
        }
        if {$free} {
          set found $site
          break
        }
      }
      if {$found ne ""} {
        set cost [expr {$offset * $site_width + $gap}]
        if {$best eq "" || $cost < [lindex $best 0]} {
          set best [list $cost $row $found $span]
        }
        break
      }
    }
  }
  if {$best eq ""} {
    return {}
  }
  lassign $best cost row site span
  for {set i 0} {$i < $span} {incr i} {
    set occupied([$row getName],[expr {$site + $i}]) 1
  }
  lassign [$row getOrigin] x0 y0
  list [expr {$x0 + $site * [[$row getSite] getWidth]}] $y0 [$row getOrient]
}

# Add a diode wherever a macro pin or a gate that a macro drives has none on its net within
# reach. A diode made for a pin or gate names it in the property macro_diode_target, and when a
# repair has moved that pin onto a new net, its diode follows it there. Otherwise a new diode is
# made: with reserve set, a macro pin's diode is fixed on a reserved row site; every other new
# diode is only placed, and the caller legalizes it. The caller connects the supplies.
proc add_macro_diodes {stage {reserve 0}} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::macro_diode_master]
  if {$master eq "NULL"} {
    error "$stage: no cell $::macro_diode_master"
  }
  set made {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $::macro_diode_master} {
      set property [odb::dbStringProperty_find $inst macro_diode_target]
      if {$property ne "NULL"} {
        dict set made [$property getValue] $inst
      }
      if {[$inst getPlacementStatus] eq "FIRM"} {
        foreach row [$block getRows] {
          set box [$row getBBox]
          set cell [$inst getBBox]
          if {[$box yMin] == [$cell yMin] && [$box xMin] <= [$cell xMin] && [$box xMax] >= [$cell xMax]} {
            set site_width [[$row getSite] getWidth]
            for {set xs [$cell xMin]} {$xs < [$cell xMax]} {incr xs $site_width} {
              set occupied([$row getName],[expr {($xs - [$box xMin]) / $site_width}]) 1
            }
          }
        }
      }
    }
  }
  set targets [macro_diode_targets]
  set added 0
  set reserved 0
  set followed 0
  foreach target $targets {
    lassign $target iterm net x y
    set distance [macro_diode_distance $net $x $y]
    if {$distance >= 0 && $distance <= $::macro_diode_reach} {
      continue
    }
    set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    if {[dict exists $made $name]} {
      set diode [dict get $made $name]
      [$diode findITerm A] disconnect
      [$diode findITerm A] connect $net
      incr followed
      continue
    }
    set index [llength [$block getInsts]]
    while {[$block findInst macro_diode_$index] ne "NULL"} {
      incr index
    }
    set diode [odb::dbInst_create $block $master macro_diode_$index]
    [$diode findITerm A] connect $net
    odb::dbStringProperty_create $diode macro_diode_target $name
    set site {}
    if {$reserve && [[[$iterm getInst] getMaster] isBlock]} {
      set site [reserve_macro_diode_site $iterm $x $master occupied]
    }
    if {$site ne ""} {
      lassign $site lx ly orient
      $diode setOrient $orient
      $diode setLocation $lx $ly
      $diode setPlacementStatus FIRM
      incr reserved
    } else {
      $diode setLocation {*}[macro_diode_location $iterm $x $y $master]
      $diode setPlacementStatus PLACED
    }
    incr added
  }
  puts "\[flow\] $stage: [llength $targets] macro pins and gates that macros drive, $added diodes added ($reserved on reserved sites), $followed moved to their pin's new net"
  return $added
}

# Report the farthest that a macro pin or a gate that a macro drives lies from its diode, and
# fail if one has none within reach
proc report_macro_diodes {stage} {
  set farthest 0.0
  set missing {}
  set targets [macro_diode_targets]
  foreach target $targets {
    lassign $target iterm net x y
    set distance [macro_diode_distance $net $x $y]
    if {$distance < 0 || $distance > $::macro_diode_reach} {
      lappend missing "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] ($distance um)"
    }
    set farthest [expr {max($farthest, $distance)}]
  }
  puts [format "\[flow\] %s: %d macro pins and gates that macros drive, farthest diode %.1f um away" \
    $stage [llength $targets] $farthest]
  if {[llength $missing]} {
    error "$stage: [llength $missing] macro pins or gates without a diode within $::macro_diode_reach um: [lrange $missing 0 9]"
  }
}

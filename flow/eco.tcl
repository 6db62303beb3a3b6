# Procedures of the engineering-change stages on the routed layout

source flow/macro_diodes.tcl

# Keep an earlier stage's database and views as this stage's result
# The copy gets the current time, so that make sees the stage as built.
proc keep_earlier_views {earlier stage views} {
  file copy -force $::env(FLOW_BUILD)/$earlier.odb $::env(FLOW_BUILD)/$stage.odb
  file mtime $::env(FLOW_BUILD)/$stage.odb [clock seconds]
  foreach view [glob $views/*] {
    file copy -force $view $::env(FLOW_BUILD)/final/
  }
}

# Count the router's markers in a report
proc routing_markers {file} {
  set count 0
  if {[file exists $file]} {
    set stream [open $file]
    foreach line [split [read $stream] "\n"] {
      if {[string match "violation type:*" [string trim $line]]} {
        incr count
      }
    }
    close $stream
  }
  return $count
}

# Report what is left to fix
proc remaining {stage} {
  report_scenes $stage
  set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
  set antennas [check_antennas]
  puts [format "\[flow\] %s: worst setup %.3f ns, worst hold %.3f ns, %d antenna nets" \
    $stage $setup $hold $antennas]
  list $setup $hold $antennas
}

# Record every cell and connection before a change
proc cell_state {} {
  set state {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set state [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  return $state
}

proc net_state {} {
  set state {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    dict set state [$net getName] [lsort $pins]
  }
  return $state
}

# Add the diodes that moved macro pins need, legalize the new and changed cells, route the nets
# that they touch and fill the rows again
# Every unchanged cell is locked during legalization, so that its wires stay valid. The wires
# come off every net whose cells or pins changed, and only those nets are routed again.
proc route_changes {stage cells_before nets_before} {
  set block [ord::get_db_block]
  add_macro_diodes $stage
  set reports $::env(FLOW_BUILD)/reports
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $cells_before $name]
        && [dict get $cells_before $name] eq [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  legalize
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  # The routed cells were placed without the repair's padding, so it is left out of the check
  set_placement_padding -global -left 0 -right 0
  check_placement -verbose

  set cells_after [cell_state]
  set nets_after [net_state]
  set changed {}
  dict for {name state} $cells_after {
    if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne $state} {
      dict set changed $name 1
    }
  }
  set touched 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} {
      continue
    }
    set name [$net getName]
    set redo [expr {![dict exists $nets_before $name] || [dict get $nets_before $name] ne [dict get $nets_after $name]}]
    if {!$redo} {
      foreach iterm [$net getITerms] {
        if {![dict exists $changed [[$iterm getInst] getName]]} {
          continue
        }
        set redo 1
        break
      }
    }
    if {$redo} {
      odb::dbWire_destroy [$net getWire]
      incr touched
    }
  }
  puts "\[flow\] $stage: [dict size $changed] cells new or changed, $touched nets to route again"

  global_route -end_incremental -congestion_report_file $reports/$stage.congestion.rpt
  set_thread_count $::env(DETAIL_ROUTE_THREADS)
  route_in_detail $reports/$stage.drc.rpt

  # Repair the antennas that are left, with a jumper to a higher layer at last
  for {set extra 1} {$extra <= 3 && [check_antennas]} {incr extra} {
    repair_antennas sg13g2_antennanp -ratio_margin 20
    detailed_route -output_drc $reports/$stage.drc.rpt -verbose 1
  }
  if {[check_antennas]} {
    repair_antennas sg13g2_antennanp -jumper_only
    detailed_route -output_drc $reports/$stage.drc.rpt -verbose 1
  }
  set_thread_count $::env(NUM_CORES)
  check_antennas -report_file $reports/$stage.antennas.rpt
  report_macro_diodes $stage

  filler_placement $::env(FILL_CELLS)
  protect_cells 0
  global_connect
  protect_cells 1
}

# Buffer the long wires of failing setup paths
# A small gate that drives a long wire gives its loads a slow edge, which also lengthens a
# register's setup time, and sizing alone cannot recover that on the routed layout. On the
# rebuild of the front-end fix a nand2_2 drove 0.37 pF across a macro strip into a product
# register (1.8 ns of slew, 1.45 ns of setup missed). Each signal net whose driver has negative
# setup slack and more than 0.8 ns of slew gets a buf_8 beside the driver, which then drives the
# wire.
proc buffer_slow_drivers {stage} {
  set block [ord::get_db_block]
  set wire_buffer [[ord::get_db] findMaster sg13g2_buf_8]
  set slow_drivers {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [[$inst getMaster] isPad]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isOutputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      set pin [get_pins -quiet "[$inst getName]/[[$iterm getMTerm] getName]"]
      if {$pin eq ""} {
        continue
      }
      set slack [get_property $pin slack_max]
      set slew [get_property $pin slew_max]
      if {[string is double -strict $slack] && [string is double -strict $slew] && $slack < 0.0 && $slew > 0.8} {
        lappend slow_drivers [list $iterm $net]
      }
    }
  }
  foreach entry $slow_drivers {
    lassign $entry iterm net
    set name wire_buffer_[llength [$block getInsts]]
    set short [odb::dbNet_create $block ${name}_in]
    set cell [odb::dbInst_create $block $wire_buffer $name]
    $iterm disconnect
    $iterm connect $short
    [$cell findITerm A] connect $short
    [$cell findITerm X] connect $net
    set box [[$iterm getInst] getBBox]
    $cell setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
    $cell setPlacementStatus PLACED
    puts "\[flow\] $stage: [$net getName] buffered at its driver [[$iterm getInst] getName]"
  }
  puts "\[flow\] $stage: [llength $slow_drivers] long wires buffered at their drivers"
  return [llength $slow_drivers]
}

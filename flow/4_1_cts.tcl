# Clock trees and timing repair

source flow/common.tcl
source flow/scenes.tcl
open_design 3_2_detail_place
set ::clock_tree_built 0
define_scenes
protect_cells 1
set block [ord::get_db_block]
set macro_clock_pins {A_CLK B_CLK A_BIST_CLK B_BIST_CLK}

# Free the gaps between strip pairs
# The fixed fillers kept the placers out. The tree's buffers and the repairs may use the gaps,
# so that a branch point between two strips is not legalized past one of them.
set keepout_count 0
foreach inst [$block getInsts] {
  if {[string match gap_keepout_* [$inst getName]]} {
    odb::dbInst_destroy $inst
    incr keepout_count
  }
}
puts "\[flow\] $keepout_count fillers taken out of the gaps between strip pairs"

# Split a list of iterms into groups of at most eight, halving along the longer side
proc split_by_location {iterms} {
  if {[llength $iterms] <= 8} {
    return [list $iterms]
  }
  set xs {}
  set ys {}
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found x y
    lappend xs $x
    lappend ys $y
  }
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set keyed {}
  foreach iterm $iterms x $xs y $ys {
    lappend keyed [list [expr {$width >= $height ? $x : $y}] $iterm]
  }
  set sorted {}
  foreach item [lsort -integer -index 0 $keyed] {
    lappend sorted [lindex $item 1]
  }
  set half [expr {[llength $sorted] / 2}]
  concat [split_by_location [lrange $sorted 0 $half-1]] [split_by_location [lrange $sorted $half end]]
}

# Put each group of at most eight loads of a net behind a buffer of its own
proc buffer_load_groups {net master prefix} {
  set block [ord::get_db_block]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  set index 0
  foreach group [split_by_location $loads] {
    set sum_x 0
    set sum_y 0
    foreach iterm $group {
      lassign [$iterm getAvgXY] found x y
      incr sum_x $x
      incr sum_y $y
    }
    set buffer [odb::dbInst_create $block $master ${prefix}_buffer_$index]
    set group_net [odb::dbNet_create $block ${prefix}_$index]
    $group_net setSigType [$net getSigType]
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $group_net
    foreach iterm $group {
      $iterm disconnect
      $iterm connect $group_net
    }
    $buffer setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
    $buffer setPlacementStatus PLACED
    incr index
  }
  return $index
}

# Count the sinks of a net
proc net_fanout {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

# Buffer the scan enable
# The scan enable is held by case analysis in every mode, so repair_design skips its net,
# which drives every scan flop. Build a tree of buffers with eight loads each by location.
set enable_net [$block findNet u_core/scan_enable]
set level 0
while {[net_fanout $enable_net] > 8} {
  set count [buffer_load_groups $enable_net [[ord::get_db] findMaster sg13g2_buf_4] scan_enable_$level]
  puts "\[flow\] scan enable level $level: $count buffers"
  incr level
}

# Rebuild the core reset's buffer tree
# In the test modes the rst_n pad reaches every clk-domain reset pin through the bypass, bounded
# to 8 ns. The placer's repair left a string of ten buf_2 fanout buffers there, 8.2 ns long at
# the slow corner. They are removed and the net gets a tree of buf_8 with eight loads each.
set bypass [$block findInst u_core/u_test_control.u_reset_core.u_bypass]
if {$bypass eq "NULL"} {
  error "cts: no core reset bypass"
}
set reset_net [[$bypass findITerm X] getNet]
set reset_buffers {}
set pending [list $reset_net]
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match "sg13g2_buf_*" [[$inst getMaster] getName]] && ![$inst isDoNotTouch]} {
      lappend reset_buffers [$inst getName]
      lappend pending [[$inst findITerm X] getNet]
    }
  }
}
if {[llength $reset_buffers]} {
  remove_buffers {*}$reset_buffers
}
set level 0
while {[net_fanout $reset_net] > 8} {
  set count [buffer_load_groups $reset_net [[ord::get_db] findMaster sg13g2_buf_8] reset_core_$level]
  puts "\[flow\] core reset level $level: $count buffers"
  incr level
}
puts "\[flow\] core reset: [llength $reset_buffers] buffers replaced by $level levels"

# Take the macro clock pins off the core clock
# The tree builder puts macros on a tree of their own, balanced only coarsely against the
# registers. The read path leaves about 1.1 ns after clock to A_DOUT, so the macro clock must
# not arrive after its read-data registers' clock. The pins go back onto the register tree
# once it is built.
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $::env(SRAM_MACRO)} {
    continue
  }
  lappend macros $inst
  foreach pin $macro_clock_pins {
    [$inst findITerm $pin] disconnect
  }
}
puts "\[flow\] [llength $macros] macros taken off the core clock"

# Build the trees
# The kit's fanout limit of 8 binds clock nets too, so leaves take 8 sinks at most. The
# builder moves its branch points off the macros itself. Left to the legalizer, they were moved
# up to 500 um after the builder had balanced the tree, and single leaves arrived 1.2 ns late.
repair_clock_inverters
clock_tree_synthesis -sink_clustering_enable -sink_clustering_size 8 \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) -distance_between_buffers $::env(CTS_BUF_DISTANCE) \
  -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} -root_buf sg13g2_buf_16 \
  -balance_levels -repair_clock_nets

# Find the registers that take a macro's read data
proc read_data_registers {macro} {
  set registers {}
  foreach iterm [$macro getITerms] {
    if {![string match "A_DOUT*" [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach load [[$iterm getNet] getITerms] {
      set inst [$load getInst]
      if {[[$inst getMaster] isSequential] && [[$load getMTerm] getName] eq "D"} {
        lappend registers $inst
      }
    }
  }
  return [lmap name [lsort -unique [lmap inst $registers {$inst getName}]] {[ord::get_db_block] findInst $name}]
}

# Hang the macro clock pins on the register tree
# Each macro gets a buffer of its own, driven by the net that drives the leaf buffers of its
# read-data registers, so the macro clock sees one buffer as those registers do.
foreach macro $macros {
  set name [$macro getName]
  set leaves {}
  foreach register [read_data_registers $macro] {
    lappend leaves [[$register findITerm CLK] getNet]
  }
  set leaves [lmap name [lsort -unique [lmap net $leaves {$net getName}]] {[ord::get_db_block] findNet $name}]
  if {$leaves eq ""} {
    error "cts: no read-data registers found at $name"
  }

  # Pick the parent net with room for one more sink
  set parent ""
  set leaf_driver ""
  foreach leaf $leaves {
    foreach iterm [$leaf getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
        set input [[$driver findITerm A] getNet]
        if {$input ne "NULL" && [net_fanout $input] < 8} {
          set parent $input
          set leaf_driver $driver
        }
      }
    }
    if {$parent ne ""} {
      break
    }
  }
  if {$parent eq ""} {
    error "cts: no parent clock net with room for the clock of $name"
  }

  # Place the buffer at the macro clock pins
  set pin_box [[$macro findITerm A_CLK] getBBox]
  set master [$leaf_driver getMaster]
  set buffer [odb::dbInst_create $block $master "${name}_clock_buffer"]
  set clock_net [odb::dbNet_create $block "${name}_clock"]
  $clock_net setSigType CLOCK
  $buffer setLocation [$pin_box xMin] [$pin_box yMin]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $parent
  [$buffer findITerm X] connect $clock_net
  foreach pin $macro_clock_pins {
    [$macro findITerm $pin] connect $clock_net
  }
  puts "\[flow\] $name clock from [$parent getName] through [$master getName], beside [$leaf_driver getName]"
}

# Split clock nets over the fanout limit
# The tree builder can leave a root with more than eight loads (16 on the TCK root). Each
# group of eight gets a buffer, so every branch of that net gains the same stage.
foreach net [sta::find_all_clk_nets] {
  if {[net_fanout $net] <= 8} {
    continue
  }
  set loads [net_fanout $net]
  set master [[ord::get_db] findMaster sg13g2_buf_16]
  set count [buffer_load_groups $net $master [$net getName]_split]
  puts "\[flow\] [$net getName]: $loads loads behind $count buffers"
}
# Find the free upright corridors past the macros
# Metal2 and Metal4, the upright layers, are blocked over the macros, so a clock wire that would
# cross a strip runs through the gap between its two macros or past its ends. The estimates
# before routing see only the straight wire, and such detours read up to 1.7 ns slower at
# global route.
set ::core_box [$block getCoreArea]
set ::macro_boxes {}
set halo [ord::microns_to_dbu $::env(MACRO_HALO)]
foreach macro $macros {
  set box [$macro getBBox]
  lappend ::macro_boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}

proc free_corridors {y1 y2} {
  set low [expr {min($y1, $y2)}]
  set high [expr {max($y1, $y2)}]
  set intervals [list [list [$::core_box xMin] [$::core_box xMax]]]
  foreach box $::macro_boxes {
    lassign $box box_x0 box_y0 box_x1 box_y1
    if {$box_y1 <= $low || $box_y0 >= $high} {
      continue
    }
    set next {}
    foreach interval $intervals {
      lassign $interval x0 x1
      if {$box_x1 <= $x0 || $box_x0 >= $x1} {
        lappend next $interval
        continue
      }
      if {$box_x0 > $x0} {
        lappend next [list $x0 $box_x0]
      }
      if {$box_x1 < $x1} {
        lappend next [list $box_x1 $x1]
      }
    }
    set intervals $next
  }
  set wide {}
  set margin [ord::microns_to_dbu 8.0]
  foreach interval $intervals {
    lassign $interval x0 x1
    if {$x1 - $x0 > 2 * $margin} {
      lappend wide [list [expr {$x0 + $margin}] [expr {$x1 - $margin}]]
    }
  }
  return $wide
}

# Pick the x at which a wire between two points runs upright
# Within the points' own span where a corridor allows, else in the corridor nearest both.
proc upright_x {x1 y1 x2 y2} {
  set low_x [expr {min($x1, $x2)}]
  set high_x [expr {max($x1, $x2)}]
  set best $x1
  set best_cost inf
  foreach corridor [free_corridors $y1 $y2] {
    lassign $corridor x0 x3
    if {$x3 >= $low_x && $x0 <= $high_x} {
      return [expr {min(max($x1, $x0), $x3)}]
    }
    set center [expr {($x0 + $x3) / 2}]
    set cost [expr {abs($x1 - $center) + abs($x2 - $center)}]
    if {$cost < $best_cost} {
      set best_cost $cost
      set best $center
    }
  }
  return $best
}

# Give the repeater positions along the wire from a driver to a group of loads
# The wire runs across to its upright x, up or down, then across to the loads, and no piece is
# longer than the reach. The first piece from a pad is at most the pad's reach.
proc repeater_points {x1 y1 x2 y2 reach first_reach} {
  set xu [upright_x $x1 $y1 $x2 $y2]
  set corners [list [list $x1 $y1] [list $xu $y1] [list $xu $y2] [list $x2 $y2]]
  set total [expr {abs($xu - $x1) + abs($y2 - $y1) + abs($x2 - $xu)}]
  set breaks {}
  if {$first_reach < $reach && $total > $first_reach} {
    lappend breaks $first_reach
  }
  set breaks [lsort -real -unique [concat 0 $breaks $total]]
  set positions {}
  foreach from [lrange $breaks 0 end-1] to [lrange $breaks 1 end] {
    set pieces [expr {max(1, int(ceil(($to - $from) / double($reach))))}]
    for {set piece 1} {$piece <= $pieces} {incr piece} {
      lappend positions [expr {$from + ($to - $from) * $piece / double($pieces)}]
    }
  }
  set points {}
  foreach position [lrange $positions 0 end-1] {
    set walked 0.0
    foreach start [lrange $corners 0 end-1] stop [lrange $corners 1 end] {
      lassign $start sx sy
      lassign $stop ex ey
      set length [expr {abs($ex - $sx) + abs($ey - $sy)}]
      if {$position <= $walked + $length && $length > 0} {
        set fraction [expr {($position - $walked) / $length}]
        lappend points [list [expr {int($sx + $fraction * ($ex - $sx))}] [expr {int($sy + $fraction * ($ey - $sy))}]]
        break
      }
      set walked [expr {$walked + $length}]
    }
  }
  return $points
}

# Split loads into clusters that lie close together
proc cluster_loads {iterms} {
  set gap [ord::microns_to_dbu 150.0]
  set clusters {}
  set current {}
  set last_y ""
  foreach item [lsort -integer -index 0 [lmap iterm $iterms {list [lindex [$iterm getAvgXY] 2] $iterm}]] {
    lassign $item y iterm
    if {$last_y ne "" && $y - $last_y > $gap} {
      lappend clusters $current
      set current {}
    }
    lappend current $iterm
    set last_y $y
  }
  lappend clusters $current
  set result {}
  foreach cluster $clusters {
    set current {}
    set last_x ""
    foreach item [lsort -integer -index 0 [lmap iterm $cluster {list [lindex [$iterm getAvgXY] 1] $iterm}]] {
      lassign $item x iterm
      if {$last_x ne "" && $x - $last_x > 2 * $gap} {
        lappend result $current
        set current {}
      }
      lappend current $iterm
      set last_x $x
    }
    lappend result $current
  }
  return $result
}

# Repeat long clock wires and route them past the macros
# Each load whose wire is longer than the reach gets a chain of repeaters along that wire. A clock pad drives its wire weakly, so its loads get a repeater
# within 50 um of the pad.
proc repeat_clock_wires {reach pad_reach master} {
  set block [ord::get_db_block]
  set reach_dbu [ord::microns_to_dbu $reach]
  set added 0
  foreach net [sta::find_all_clk_nets] {
    # Leave the nets between the pads and the ports alone
    if {[llength [$net getBTerms]]} {
      continue
    }
    set driver ""
    set to_pad 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } elseif {[[[$iterm getInst] getMaster] isPad]} {
        set to_pad 1
      }
    }
    if {$driver eq "" || $to_pad} {
      continue
    }
    set first_reach [ord::microns_to_dbu [expr {[[[$driver getInst] getMaster] isPad] ? $pad_reach : $reach}]]
    lassign [$driver getAvgXY] found driver_x driver_y
    set far {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      lassign [$iterm getAvgXY] found x y
      if {[llength [repeater_points $driver_x $driver_y $x $y $reach_dbu $first_reach]] > 0} {
        lappend far $iterm
      }
    }
    if {$far eq ""} {
      continue
    }
    foreach group [cluster_loads $far] {
      set sum_x 0
      set sum_y 0
      foreach iterm $group {
        lassign [$iterm getAvgXY] found x y
        incr sum_x $x
        incr sum_y $y
      }
      set center_x [expr {$sum_x / [llength $group]}]
      set center_y [expr {$sum_y / [llength $group]}]
      set feed $net
      foreach point [repeater_points $driver_x $driver_y $center_x $center_y $reach_dbu $first_reach] {
        set name clock_repeater_$added
        set buffer [odb::dbInst_create $block $master $name]
        set repeated [odb::dbNet_create $block ${name}_net]
        $repeated setSigType CLOCK
        [$buffer findITerm A] connect $feed
        [$buffer findITerm X] connect $repeated
        $buffer setLocation {*}$point
        $buffer setPlacementStatus PLACED
        set feed $repeated
        incr added
      }
      if {$feed ne $net} {
        foreach iterm $group {
          $iterm disconnect
          $iterm connect $feed
        }
      }
    }
  }
  return $added
}
set repeaters [repeat_clock_wires 450.0 50.0 [[ord::get_db] findMaster sg13g2_buf_16]]
puts "\[flow\] $repeaters repeaters on long clock wires and past the macros"
protect_cells 0
global_connect
protect_cells 1

# Legalize the tree
set_placement_padding -global -left 1 -right 1
legalize
estimate_parasitics -placement

# Time the tree
# The constraints are read again with the tree built, so that clocks are propagated and port
# budgets follow the tree.
read_propagated_constraints
estimate_parasitics -placement
report_scenes 4_1_cts_tree

# Balance the trees on the estimated wires
balance_clock_trees cts_balance {estimate_parasitics -placement}
protect_cells 0
global_connect
protect_cells 1
report_clock_skew -setup
report_clock_skew -hold

# Align the readout port registers on the estimated wires
align_readout_clocks cts_readout {legalize; estimate_parasitics -placement}
protect_cells 0
global_connect
protect_cells 1

# Compare each macro clock with its read-data registers
foreach macro $macros {
  set macro_arrival [get_property [get_pins [$macro getName]/A_CLK] arrival_max_rise]
  set register_arrivals {}
  foreach register [read_data_registers $macro] {
    lappend register_arrivals [get_property [get_pins [$register getName]/CLK] arrival_max_rise]
  }
  puts [format "\[flow\] %s clock %.3f ns, read-data registers %.3f to %.3f ns" [$macro getName] \
    $macro_arrival [tcl::mathfunc::min {*}$register_arrivals] [tcl::mathfunc::max {*}$register_arrivals]]
}

# Repair slew, capacitance and fanout on the new nets
estimate_parasitics -placement
repair_electrical

# Repair setup and hold in every scene
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns 100 -verbose
remove_buffer_chains
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -max_buffer_percent 20 -verbose

# Legalize the repair
legalize
optimize_mirroring
check_placement -verbose
protect_cells 0
global_connect
protect_cells 1

estimate_parasitics -placement
report_design_area
report_scenes 4_1_cts

save_stage 4_1_cts

# Scan chain stitching

source flow/common.tcl
open_stage 3_1_global_place slow 0
set block [ord::get_db_block]
set lockup_master [[ord::get_db] findMaster sg13g2_dllrq_1]
set tie_master [[ord::get_db] findMaster sg13g2_tiehi]

proc box_center {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc span {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc path_length {points} {
  set length 0
  for {set index 1} {$index < [llength $points]} {incr index} {
    incr length [span [lindex $points $index-1] [lindex $points $index]]
  }
  return $length
}

proc first_stage {inst} {
  regexp {sync.*[./]stage\[0\]} [string map {\\ ""} [$inst getName]]
}

# Follow a clock net back through buffers, inverters and clock gates to its source cell
proc clock_source {net} {
  for {set depth 0} {$depth < 100 && $net ne "NULL"} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
        break
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set master [[$driver getMaster] getName]
    if {[regexp {^sg13g2_(buf|inv)_} $master]} {
      set net [[$driver findITerm A] getNet]
    } elseif {[regexp {^sg13g2_s?lgcp_} $master]} {
      set net [[$driver findITerm CLK] getNet]
    } else {
      return $driver
    }
  }
  return ""
}

# Reverse path segments where that shortens the path (2-opt)
proc two_opt {nodes neighbours fixed_end path_name position_name} {
  upvar $path_name path $position_name position
  set size [llength $path]
  set improved 0
  for {set first 0} {$first < $size - 1} {incr first} {
    set a [lindex $path $first]
    set point_a [lindex $nodes $a]
    set point_b [lindex $nodes [lindex $path $first+1]]
    set old [span $point_a $point_b]
    foreach c [lindex $neighbours $a] {
      set other [lindex $position $c]
      set point_c [lindex $nodes $c]
      if {$other > $first + 1} {
        if {$other + 1 < $size} {
          set point_e [lindex $nodes [lindex $path $other+1]]
          set gain [expr {$old + [span $point_c $point_e] - [span $point_a $point_c] - [span $point_b $point_e]}]
        } elseif {!$fixed_end} {
          set gain [expr {$old - [span $point_a $point_c]}]
        } else {
          continue
        }
        set from [expr {$first + 1}]
        set to $other
      } elseif {$other < $first} {
        set point_e [lindex $nodes [lindex $path $other+1]]
        set gain [expr {$old + [span $point_c $point_e] - [span $point_c $point_a] - [span $point_e $point_b]}]
        set from [expr {$other + 1}]
        set to $first
      } else {
        continue
      }
      if {$gain > 0} {
        set path [lreplace $path $from $to {*}[lreverse [lrange $path $from $to]]]
        for {set index $from} {$index <= $to} {incr index} {
          lset position [lindex $path $index] $index
        }
        set improved 1
        break
      }
    }
  }

  # Try the same with each node's incoming edge
  for {set first 1} {$first < $size} {incr first} {
    set a [lindex $path $first]
    set point_a [lindex $nodes $a]
    set point_b [lindex $nodes [lindex $path $first-1]]
    set old [span $point_a $point_b]
    foreach c [lindex $neighbours $a] {
      set other [lindex $position $c]
      if {$other < 1 || $other == $first || $other == $first - 1} {
        continue
      }
      set point_c [lindex $nodes $c]
      set point_e [lindex $nodes [lindex $path $other-1]]
      set gain [expr {$old + [span $point_e $point_c] - [span $point_e $point_b] - [span $point_c $point_a]}]
      if {$gain <= 0} {
        continue
      }
      if {$other < $first} {
        set from $other
        set to [expr {$first - 1}]
      } else {
        set from $first
        set to [expr {$other - 1}]
      }
      set path [lreplace $path $from $to {*}[lreverse [lrange $path $from $to]]]
      for {set index $from} {$index <= $to} {incr index} {
        lset position [lindex $path $index] $index
      }
      set improved 1
      break
    }
  }
  return $improved
}

# Move runs of one to three nodes to the cheapest other place in the path (Or-opt)
proc or_opt {nodes fixed_end path_name position_name} {
  upvar $path_name path $position_name position
  set size [llength $path]
  set last_movable [expr {$fixed_end ? $size - 2 : $size - 1}]
  set xs {}
  set ys {}
  foreach node $path {
    lassign [lindex $nodes $node] x y
    lappend xs $x
    lappend ys $y
  }
  set improved 0
  foreach length {1 2 3} {
    for {set first 1} {$first + $length - 1 <= $last_movable} {incr first} {
      set final [expr {$first + $length - 1}]
      set hx [lindex $xs $first]
      set hy [lindex $ys $first]
      set tx [lindex $xs $final]
      set ty [lindex $ys $final]
      set bx [lindex $xs $first-1]
      set by [lindex $ys $first-1]
      if {$final + 1 < $size} {
        set ax [lindex $xs $final+1]
        set ay [lindex $ys $final+1]
        set removed [expr {abs($bx - $hx) + abs($by - $hy) + abs($tx - $ax) + abs($ty - $ay) - abs($bx - $ax) - abs($by - $ay)}]
      } else {
        set removed [expr {abs($bx - $hx) + abs($by - $hy)}]
      }
      set best 0
      set best_edge ""
      set ux [lindex $xs 0]
      set uy [lindex $ys 0]
      for {set edge 0} {$edge < $size - 1} {incr edge} {
        set vx [lindex $xs $edge+1]
        set vy [lindex $ys $edge+1]
        if {$edge < $first - 1 || $edge > $final} {
          set base [expr {abs($ux - $vx) + abs($uy - $vy)}]
          set forward [expr {abs($ux - $hx) + abs($uy - $hy) + abs($tx - $vx) + abs($ty - $vy) - $base}]
          set backward [expr {abs($ux - $tx) + abs($uy - $ty) + abs($hx - $vx) + abs($hy - $vy) - $base}]
          if {$removed - $forward > $best} {
            set best [expr {$removed - $forward}]
            set best_edge [list $edge 0]
          }
          if {$removed - $backward > $best} {
            set best [expr {$removed - $backward}]
            set best_edge [list $edge 1]
          }
        }
        set ux $vx
        set uy $vy
      }
      if {!$fixed_end && $final < $size - 1} {
        set forward [expr {abs($ux - $hx) + abs($uy - $hy)}]
        set backward [expr {abs($ux - $tx) + abs($uy - $ty)}]
        if {$removed - $forward > $best} {
          set best [expr {$removed - $forward}]
          set best_edge [list [expr {$size - 1}] 0]
        }
        if {$removed - $backward > $best} {
          set best [expr {$removed - $backward}]
          set best_edge [list [expr {$size - 1}] 1]
        }
      }
      if {$best_edge eq ""} {
        continue
      }

      # Move the run and its coordinates
      lassign $best_edge edge reversed
      set segment [lrange $path $first $final]
      set segment_xs [lrange $xs $first $final]
      set segment_ys [lrange $ys $first $final]
      if {$reversed} {
        set segment [lreverse $segment]
        set segment_xs [lreverse $segment_xs]
        set segment_ys [lreverse $segment_ys]
      }
      if {$edge > $final} {
        incr edge -$length
      }
      set path [linsert [lreplace $path $first $final] $edge+1 {*}$segment]
      set xs [linsert [lreplace $xs $first $final] $edge+1 {*}$segment_xs]
      set ys [linsert [lreplace $ys $first $final] $edge+1 {*}$segment_ys]
      set improved 1
    }
  }
  for {set index 0} {$index < $size} {incr index} {
    lset position [lindex $path $index] $index
  }
  return $improved
}

# Order points into a short open path from start, ending at end if one is given
# Nearest neighbour first, then 2-opt and Or-opt over each point's closest neighbours.
proc order_points {start points end} {
  set count [llength $points]
  if {$count == 0} {
    return {}
  }
  set nodes [concat [list $start] $points]
  set fixed_end [expr {[llength $end] == 2}]

  # Build the nearest-neighbour path
  set left {}
  for {set node 1} {$node <= $count} {incr node} {
    lappend left $node
  }
  set path {0}
  set current 0
  while {[llength $left]} {
    set here [lindex $nodes $current]
    set best_index 0
    set best inf
    set index 0
    foreach node $left {
      set length [span $here [lindex $nodes $node]]
      if {$length < $best} {
        set best $length
        set best_index $index
      }
      incr index
    }
    set current [lindex $left $best_index]
    set left [lreplace $left $best_index $best_index]
    lappend path $current
  }
  if {$fixed_end} {
    lappend nodes $end
    lappend path [expr {$count + 1}]
  }

  # List each node's closest neighbours, the start included and the end left out
  set neighbours {}
  for {set node 0} {$node <= $count} {incr node} {
    set here [lindex $nodes $node]
    set candidates {}
    for {set other 0} {$other <= $count} {incr other} {
      if {$other != $node} {
        lappend candidates [list [span $here [lindex $nodes $other]] $other]
      }
    }
    set closest {}
    foreach candidate [lrange [lsort -integer -index 0 $candidates] 0 11] {
      lappend closest [lindex $candidate 1]
    }
    lappend neighbours $closest
  }

  # Improve until neither move helps
  set size [llength $path]
  set position [lrepeat $size 0]
  for {set index 0} {$index < $size} {incr index} {
    lset position [lindex $path $index] $index
  }
  for {set round 0} {$round < 200} {incr round} {
    set changed [two_opt $nodes $neighbours $fixed_end path position]
    if {[or_opt $nodes $fixed_end path position]} {
      set changed 1
    }
    if {!$changed} {
      break
    }
  }

  set order {}
  foreach node [lrange $path 1 $count] {
    lappend order [expr {$node - 1}]
  }
  return $order
}

# Find the clock sources, scan-in pads and scan-out buffers
set clk_pad ""
foreach iterm [[[$block findBTerm clk] getNet] getITerms] {
  if {[string match "sg13g2_IOPad*" [[[$iterm getInst] getMaster] getName]]} {
    set clk_pad [$iterm getInst]
  }
}
set adc_mux ""
set scan_outs {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[string match "*adc_clock_mux*" $name] && [string match "sg13g2_mux2_*" $master]} {
    set adc_mux $inst
  }
  if {[regexp {u_scan_out_(\d+)$} $name -> chain] && [string match "sg13g2_buf_*" $master]} {
    dict set scan_outs $chain $inst
  }
}
if {$clk_pad eq "" || $adc_mux eq ""} {
  error "scan_stitch: no clk pad or ADC clock mux"
}
set chains [lsort -integer [dict keys $scan_outs]]
if {[llength $chains] != 8} {
  error "scan_stitch: found [llength $chains] scan-out buffers, expected 8"
}
set scan_ins {}
set starts {}
set ends {}
foreach chain $chains {
  set pad [$block findInst u_pad_adc_data_$chain]
  if {$pad eq "NULL"} {
    error "scan_stitch: no pad u_pad_adc_data_$chain"
  }
  set pin [$pad findITerm p2c]
  dict set scan_ins $chain [$pin getNet]
  dict set starts $chain [box_center [$pin getBBox]]
  dict set ends $chain [box_center [[[dict get $scan_outs $chain] findITerm A] getBBox]]
}
puts "\[scan\] [llength $chains] chains, clocks from [$clk_pad getName] and [$adc_mux getName]"

# Sort the scan flops by clock tree
# Flops on other trees (the TAP's reset synchronizer on tck) cannot shift with clk. Their
# scan data is tied to their own D, so that the scan enable leaves them functional.
set flops {}
set held 0
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] eq "NULL"} {
    continue
  }
  set source [clock_source [[$inst findITerm CLK] getNet]]
  if {$source eq $clk_pad} {
    dict set flops $inst clk
  } elseif {$source eq $adc_mux} {
    dict set flops $inst adc
  } else {
    [$inst findITerm SCD] connect [[$inst findITerm D] getNet]
    incr held
    puts "\[scan\] held off the chains: [$inst getName]"
  }
}
set total [dict size $flops]
puts "\[scan\] $total flops to stitch, $held held off the chains"

# Pair each synchronizer's first stage with the flop that its Q drives
# The pair shifts as one unit, so the first stage's Q reaches its own second stage only (D and
# SCD) and no other flop or pad loads the crossing.
set second_stages {}
dict for {inst domain} $flops {
  if {![first_stage $inst]} {
    continue
  }
  set loads {}
  foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [$iterm getInst]
    }
  }
  set second [lindex $loads 0]
  if {[llength [lsort -unique $loads]] != 1 || [$second findITerm SCD] eq "NULL"} {
    error "scan_stitch: [$inst getName] drives [llength $loads] pins, not one scan flop"
  }
  if {![dict exists $flops $second] || [dict get $flops $second] ne $domain} {
    error "scan_stitch: [$second getName] is not on the [$inst getName] clock tree"
  }
  dict set second_stages $inst $second
}
puts "\[scan\] [dict size $second_stages] synchronizer pairs kept together"
dict for {first second} $second_stages {
  puts "\[scan\]   [$first getName] -> [$second getName]"
}

# Pick each chain's tail flop next to its scan-out buffer
# In scan capture the tail is timed as a port register to the readout pad, so it must be a clk
# flop that is no synchronizer stage. The cost is the half-perimeter of the flop's output net
# with the buffer added, because a near flop with distant functional loads is slow as well.
# The scan-out buffers can stand close together among few clk flops, so a greedy choice by cost
# left two chains with tails over 200 um away. The tails are therefore a matching: the reach is
# the smallest distance at which every chain gets a tail of its own, but at least
# TAIL_REACH_UM, and within it each chain prefers cheaper flops.
set TAIL_REACH_UM 120
set candidates {}
dict for {inst domain} $flops {
  if {$domain ne "clk" || [regexp {sync.*[./]stage\[} [string map {\\ ""} [$inst getName]]]} {
    continue
  }
  set point [box_center [$inst getBBox]]
  set xs [list [lindex $point 0]]
  set ys [list [lindex $point 1]]
  set output [[$inst findITerm Q] getNet]
  if {$output ne "NULL"} {
    foreach iterm [$output getITerms] {
      lassign [box_center [[$iterm getInst] getBBox]] x y
      lappend xs $x
      lappend ys $y
    }
  }
  lappend candidates [list $inst $point [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs] \
    [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$ys]]
}

# Each chain's options: its nearest candidates as {distance cost inst point}
set options {}
foreach chain $chains {
  lassign [dict get $ends $chain] x y
  set near {}
  foreach candidate $candidates {
    lassign $candidate inst point left right bottom top
    set cost [expr {max($right, $x) - min($left, $x) + max($top, $y) - min($bottom, $y)}]
    lappend near [list [span [dict get $ends $chain] $point] $cost $inst $point]
  }
  dict set options $chain [lrange [lsort -integer -index 0 $near] 0 [expr {8 * [llength $chains] - 1}]]
}

# Try to give chain a tail within reach, moving other chains to further options (Kuhn)
proc offer_tail {chain reach visited_name owner_name} {
  upvar $visited_name visited $owner_name owner
  foreach option [lsort -integer -index 1 [dict get $::options $chain]] {
    lassign $option distance cost inst
    if {$distance > $reach || [dict exists $visited $inst]} {
      continue
    }
    dict set visited $inst 1
    if {![dict exists $owner $inst] || [offer_tail [dict get $owner $inst] $reach visited owner]} {
      dict set owner $inst $chain
      return 1
    }
  }
  return 0
}

proc match_tails {reach} {
  set owner {}
  foreach chain $::chains {
    set visited {}
    if {![offer_tail $chain $reach visited owner]} {
      return ""
    }
  }
  return $owner
}

set reaches {}
dict for {chain near} $options {
  foreach option $near {
    lappend reaches [lindex $option 0]
  }
}
set floor [ord::microns_to_dbu $TAIL_REACH_UM]
set owner ""
foreach reach [lsort -integer -unique [concat $floor $reaches]] {
  if {$reach >= $floor && [set owner [match_tails $reach]] ne ""} {
    break
  }
}
if {$owner eq ""} {
  error "scan_stitch: no tail flop for every chain among the nearest candidates"
}
puts [format "\[scan\] tails matched within %.0f um of their scan-out buffers" [ord::dbu_to_microns $reach]]
set tails {}
set taken {}
dict for {inst chain} $owner {
  foreach option [dict get $options $chain] {
    lassign $option distance cost candidate point
    if {$candidate eq $inst} {
      break
    }
  }
  dict set tails $chain [list clk [list $inst] $point]
  lappend taken $inst
  puts [format "\[scan\] chain %d tail %s, %.0f um from its scan-out buffer, %.0f um output net" \
    $chain [$inst getName] [ord::dbu_to_microns $distance] [ord::dbu_to_microns $cost]]
}

# Locate the flops, a synchronizer pair at its midpoint
set units {}
set paired [dict values $second_stages]
dict for {inst domain} $flops {
  if {$inst in $taken || $inst in $paired} {
    continue
  }
  if {[dict exists $second_stages $inst]} {
    set second [dict get $second_stages $inst]
    lassign [box_center [$inst getBBox]] x1 y1
    lassign [box_center [$second getBBox]] x2 y2
    set middle [list [expr {($x1 + $x2) / 2}] [expr {($y1 + $y2) / 2}]]
    lappend units [list $domain [list $inst $second] $middle]
  } else {
    lappend units [list $domain [list $inst] [box_center [$inst getBBox]]]
  }
}

# Split the die into bands of equal flop count
set chain_count [llength $chains]
set pool [expr {$total - [llength $taken]}]
set bands [lrepeat $chain_count {}]
set counted 0
foreach unit [lsort -integer -index {2 1} $units] {
  set band [expr {min($chain_count - 1, $counted * $chain_count / $pool)}]
  lset bands $band [concat [lindex $bands $band] [list $unit]]
  incr counted [llength [lindex $unit 1]]
}

# Give each chain a band, keeping its pad and tail flop close
proc nearest {point units} {
  set best inf
  foreach unit $units {
    set best [expr {min($best, [span $point [lindex $unit 2]])}]
  }
  return $best
}
set cost {}
foreach chain $chains {
  set row {}
  foreach band $bands {
    lappend row [expr {[nearest [dict get $starts $chain] $band] + [nearest [lindex [dict get $tails $chain] 2] $band]}]
  }
  lappend cost $row
}
proc assign {cost chain used sum best_name} {
  upvar $best_name best
  if {$sum >= [lindex $best 0]} {
    return
  }
  if {$chain == [llength $cost]} {
    set best [list $sum $used]
    return
  }
  for {set band 0} {$band < [llength $cost]} {incr band} {
    if {$band ni $used} {
      assign $cost [expr {$chain + 1}] [concat $used $band] [expr {$sum + [lindex $cost $chain $band]}] best
    }
  }
}
set best [list inf {}]
assign $cost 0 {} 0 best
set assignment [lindex $best 1]

# Order each chain towards its tail
# A chain takes one clock domain after the other and ends in the tail's clk domain, so it
# needs at most one lockup latch.
set sequences {}
foreach chain $chains band_index $assignment {
  set start [dict get $starts $chain]
  set tail [dict get $tails $chain]
  set end [lindex $tail 2]
  set by_domain {}
  foreach unit [lindex $bands $band_index] {
    dict lappend by_domain [lindex $unit 0] $unit
  }
  set domains [dict keys $by_domain]
  if {[llength $domains] > 2} {
    error "scan_stitch: band $band_index holds domains $domains"
  }
  set arrangements {}
  foreach arrangement [lsort -unique [list $domains [lreverse $domains]]] {
    if {[lindex $arrangement end] eq "clk" || "clk" ni $domains} {
      lappend arrangements $arrangement
    }
  }
  set best_length inf
  foreach arrangement $arrangements {
    set here $start
    set sequence {}
    foreach domain $arrangement {
      set group [dict get $by_domain $domain]
      set points {}
      foreach unit $group {
        lappend points [lindex $unit 2]
      }
      set last [expr {$domain eq [lindex $arrangement end] ? $end : {}}]
      foreach index [order_points $here $points $last] {
        set unit [lindex $group $index]
        lappend sequence $unit
        set here [lindex $unit 2]
      }
    }
    set points [list $start]
    foreach unit $sequence {
      lappend points [lindex $unit 2]
    }
    lappend points $end
    set length [path_length $points]
    if {$length < $best_length} {
      set best_length $length
      set best_sequence $sequence
    }
  }
  lappend best_sequence $tail
  if {[first_stage [lindex $best_sequence end 1 end]]} {
    error "scan_stitch: chain $chain ends on a synchronizer's first stage"
  }
  dict set sequences $chain $best_sequence
}

# Stitch the chains
# The lockup latch is open while the launching clock is low, so it holds the last flop of one
# domain for the half period in which the other tree's edge may still arrive.
protect_cells 0
set table [list [join {chain order instance domain kind} "\t"]]
set lockups 0
foreach chain $chains {
  set net [dict get $scan_ins $chain]
  set previous ""
  set previous_domain ""
  set order 0
  set points [list [dict get $starts $chain]]
  set members {}
  foreach unit [dict get $sequences $chain] {
    foreach inst [lindex $unit 1] {
      lappend members [lindex $unit 0] $inst
    }
  }
  foreach {domain inst} $members {
    # Insert a lockup latch between clock domains
    if {$previous ne "" && $domain ne $previous_domain} {
      set name "u_core/u_scan_lockup_${chain}_$order"
      set latch [odb::dbInst_create $block $lockup_master $name]
      set tie [odb::dbInst_create $block $tie_master ${name}_tie]
      set location [$previous getLocation]
      foreach cell [list $latch $tie] {
        $cell setLocation [lindex $location 0] [lindex $location 1]
        $cell setPlacementStatus PLACED
      }
      set reset [odb::dbNet_create $block ${name}_reset]
      [$tie findITerm L_HI] connect $reset
      [$latch findITerm RESET_B] connect $reset
      [$latch findITerm D] connect $net
      [$latch findITerm GATE_N] connect [[$previous findITerm CLK] getNet]
      set net [odb::dbNet_create $block ${name}_q]
      [$latch findITerm Q] connect $net
      incr order
      incr lockups
      lappend table [join [list $chain $order $name $previous_domain lockup] "\t"]
    }

    # Chain the flop
    [$inst findITerm SCD] connect $net
    set output [$inst findITerm Q]
    set net [$output getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "[$inst getName]_scan"]
      $output connect $net
    }
    incr order
    lappend table [join [list $chain $order [$inst getName] $domain flop] "\t"]
    lappend points [box_center [$inst getBBox]]
    set previous $inst
    set previous_domain $domain
  }

  # Drive the scan-out buffer in place of its tie cell
  set input [[dict get $scan_outs $chain] findITerm A]
  set tie_net [$input getNet]
  $input disconnect
  if {$tie_net ne "NULL"} {
    foreach iterm [$tie_net getITerms] {
      set cell [$iterm getInst]
      if {[$iterm isOutputSignal] && [string match "sg13g2_tie*" [[$cell getMaster] getName]]} {
        odb::dbInst_destroy $cell
      }
    }
    if {[llength [$tie_net getITerms]] == 0} {
      odb::dbNet_destroy $tie_net
    }
  }
  $input connect $net
  lappend points [dict get $ends $chain]
  set flop_count [llength [lsearch -all $table "$chain\t*\tflop"]]
  puts [format "\[scan\] chain %d: %d flops, last %s, %.0f um of links" $chain $flop_count \
    [$previous getName] [ord::dbu_to_microns [path_length $points]]]
}
puts "\[scan\] $lockups lockup latches"

# Connect the new cells' supplies
global_connect
protect_cells 1

# Write the chain map
file mkdir $::env(FLOW_BUILD)/reports
set stream [open $::env(FLOW_BUILD)/reports/scan_chains.tsv w]
puts $stream [join $table "\n"]
close $stream

save_stage 3_1b_scan_stitch

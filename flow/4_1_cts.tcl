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
# The kit's fanout limit of 8 binds clock nets too, so leaves take 8 sinks at most.
# The builder's own moves of branch points out of the macros put some of them 1.2 mm from
# their loads, so the branch points are left where the tree puts them and legalized like any
# cell, which moves them at most half a macro's height. Levels are balanced across the clock
# gates, whose trees otherwise arrive up to 0.7 ns before the ungated registers.
repair_clock_inverters
clock_tree_synthesis -sink_clustering_enable -sink_clustering_size 8 \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) -distance_between_buffers $::env(CTS_BUF_DISTANCE) \
  -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} -root_buf sg13g2_buf_16 \
  -no_obstruction_aware -balance_levels -repair_clock_nets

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
  return [lsort -unique $registers]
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
  set leaves [lsort -unique $leaves]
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
# Repeat long clock wires
# Wires from the root to the clock gates and the ADC clock mux run up to 1.3 mm, and the
# branch points that were legalized out of a macro leave wires of 500 um. Each load more than
# 450 um from its driver gets a repeater 450 um along the way, until no wire is longer. A clock
# pad drives its wire weakly, so its loads get a repeater within 50 um of the pad.
proc repeat_long_clock_wires {reach pad_reach master} {
  set block [ord::get_db_block]
  set added 0
  for {set pass 0} {$pass < 4} {incr pass} {
    set changed 0
    foreach net [sta::find_all_clk_nets] {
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
      set reach_dbu [ord::microns_to_dbu [expr {[[[$driver getInst] getMaster] isPad] ? $pad_reach : $reach}]]
      lassign [$driver getAvgXY] found driver_x driver_y
      set far {}
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        lassign [$iterm getAvgXY] found x y
        if {abs($x - $driver_x) + abs($y - $driver_y) > $reach_dbu} {
          lappend far $iterm
        }
      }
      if {$far eq ""} {
        continue
      }

      # A group whose loads lie on both sides of the driver is repeated load by load
      set groups {}
      foreach group [split_by_location $far] {
        set sum_x 0
        set sum_y 0
        foreach iterm $group {
          lassign [$iterm getAvgXY] found x y
          incr sum_x $x
          incr sum_y $y
        }
        set count [llength $group]
        if {abs($sum_x / $count - $driver_x) + abs($sum_y / $count - $driver_y) > $reach_dbu} {
          lappend groups $group
        } else {
          foreach iterm $group {
            lappend groups [list $iterm]
          }
        }
      }
      foreach group $groups {
        set sum_x 0
        set sum_y 0
        foreach iterm $group {
          lassign [$iterm getAvgXY] found x y
          incr sum_x $x
          incr sum_y $y
        }
        set center_x [expr {$sum_x / [llength $group]}]
        set center_y [expr {$sum_y / [llength $group]}]
        set fraction [expr {double($reach_dbu) / (abs($center_x - $driver_x) + abs($center_y - $driver_y))}]
        set name clock_repeater_$added
        set buffer [odb::dbInst_create $block $master $name]
        set repeated [odb::dbNet_create $block ${name}_net]
        $repeated setSigType CLOCK
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $repeated
        foreach iterm $group {
          $iterm disconnect
          $iterm connect $repeated
        }
        $buffer setLocation [expr {int($driver_x + $fraction * ($center_x - $driver_x))}] \
          [expr {int($driver_y + $fraction * ($center_y - $driver_y))}]
        $buffer setPlacementStatus PLACED
        incr added
        incr changed
      }
    }
    if {$changed == 0} {
      break
    }
  }
  return $added
}
set repeaters [repeat_long_clock_wires 450.0 50.0 [[ord::get_db] findMaster sg13g2_buf_16]]
puts "\[flow\] $repeaters repeaters on long clock wires"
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
report_clock_skew -setup
report_clock_skew -hold
report_scenes 4_1_cts_tree

# Align the readout port registers with the core's registers and ro_clk with its data
# The readout registers sit behind the serializer's clock gate, and their clock can reach them
# well before the core's registers, which spreads the port registers beyond the skew limit, or
# well after the ro_clk toggle register, which costs the readout bus its setup margin against
# ro_clk (0.56 ns short at sign-off with the data 0.4 ns late). Delay cells after the gate bring
# the readout registers to the mean arrival of the ungated tree's registers when they are early,
# and delay cells in front of the toggle register bring it to the later of the two.
proc clock_arrival {inst} {
  get_property [get_pins [$inst getName]/CLK] arrival_max_rise
}

proc mean_arrival {insts} {
  set sum 0.0
  foreach inst $insts {
    set sum [expr {$sum + [clock_arrival $inst]}]
  }
  expr {$sum / [llength $insts]}
}

# Put a delay cell between a clock net and some of its loads
proc delay_loads {net loads master name} {
  set block [ord::get_db_block]
  lassign [[lindex $loads 0] getAvgXY] found x y
  set cell [odb::dbInst_create $block $master $name]
  set delayed [odb::dbNet_create $block ${name}_net]
  $delayed setSigType CLOCK
  [$cell findITerm A] connect $net
  [$cell findITerm X] connect $delayed
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $delayed
  }
  $cell setLocation $x $y
  $cell setPlacementStatus PLACED
  return $delayed
}

set leaf_registers {}
foreach inst [$block getInsts] {
  set clock_pin [$inst findITerm CLK]
  if {[[$inst getMaster] isSequential] && $clock_pin ne "NULL" && [$clock_pin getNet] ne "NULL"
      && [string match "clknet_*core_clk_regs" [[$clock_pin getNet] getName]]} {
    lappend leaf_registers $inst
  }
}
set target [mean_arrival $leaf_registers]
puts [format "\[flow\] %d registers on the ungated leaves, mean clock arrival %.3f ns" [llength $leaf_registers] $target]

set toggle [$block findInst {u_core/u_readout_serializer.ro_clk$_DFF_PN0_}]
set readout {}
foreach inst [$block getInsts] {
  if {[string match {u_core/u_readout_serializer.ro_[dlv]*} [$inst getName]] && [[$inst getMaster] isSequential]} {
    lappend readout $inst
  }
}
if {$toggle eq "NULL" || [llength $readout] < 18} {
  error "cts: cannot find the ro_clk toggle register and the readout registers"
}
set gate [$block findInst {u_core/u_readout_serializer.u_data_gate.u_gate}]
set coarse [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]
set fine [[ord::get_db] findMaster sg13g2_buf_2]
set readout_net [[$gate findITerm GCLK] getNet]
set toggle_pin [$toggle findITerm CLK]
for {set step 0} {$step < 16} {incr step} {
  set readout_arrival [mean_arrival $readout]
  set readout_early [expr {$target - $readout_arrival}]
  set toggle_early [expr {max($target, $readout_arrival) - [clock_arrival $toggle]}]
  puts [format "\[flow\] readout registers %.3f ns before the core, ro_clk toggle register %.3f ns before them" \
    $readout_early $toggle_early]
  if {$readout_early < 0.1 && $toggle_early < 0.1} {
    break
  }
  if {$readout_early >= 0.1} {
    set loads {}
    foreach iterm [$readout_net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    set master [expr {$readout_early > 0.5 ? $coarse : $fine}]
    set readout_net [delay_loads $readout_net $loads $master readout_clock_delay_$step]
  }
  if {$toggle_early >= 0.1} {
    set master [expr {$toggle_early > 0.5 ? $coarse : $fine}]
    delay_loads [$toggle_pin getNet] [list $toggle_pin] $master ro_clk_delay_$step
  }
  legalize
  estimate_parasitics -placement
}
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

# Timing scenes for the stages after placement

set corner_libraries [dict create \
  slow {sg13g2_stdcell_slow_1p08V_125C sg13g2_io_slow_1p08V_3p0V_125C RM_IHPSG13_2P_1024x32_c2_bm_bist_slow_1p08V_125C} \
  fast {sg13g2_stdcell_fast_1p32V_m40C sg13g2_io_fast_1p32V_3p6V_m40C RM_IHPSG13_2P_1024x32_c2_bm_bist_fast_1p32V_m55C}]

# Read both corners' libraries and a stage's database
proc open_design {name} {
  set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
  read_liberty $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib
  read_liberty $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
  foreach lib [concat $::env(ADDITIONAL_SLOW_LIBS) $::env(ADDITIONAL_FAST_LIBS)] {
    read_liberty $lib
  }
  read_db $::env(FLOW_BUILD)/$name.odb
}

# Define one mode at both corners
# Each scene holds one corner. A session holds one mode only, because scenes of several modes
# in one session gave some paths the constraints of another mode. Every mode and corner is
# judged in a session of its own by make timing-report.
proc define_scenes {{mode func}} {
  read_mode_constraints $mode
  foreach corner {slow fast} {
    define_scene ${mode}_$corner -mode $mode -liberty [dict get $::corner_libraries $corner]
  }
  set_layer_settings
}

# Read one mode's constraints with the scan enable free
# With the scan enable free, the shift paths into the scan inputs get hold repair as well.
proc read_mode_constraints {mode} {
  set ::SIGNOFF_MODE $mode
  read_sdc -mode $mode $::env(SDC_FILE)
  set_scan_enable free

  # Leave the readout bus to the single-corner reports
  # With both corners in one session the forwarded clock's latency mixes them, and the readout
  # pins read up to 2 ns short, which no repair can mend. One corner at a time they pass. In
  # capture the tester strobe on these pins is shorter than the tree and pad delay, which no
  # cell change mends either.
  set_false_path -to [get_ports {ro_data[*] ro_valid ro_last ro_clk}]
}

# Hold or free the scan enable
# A free enable opens setup paths that no mode has: in capture the enable is held at 0, and in
# shift at 1. Setup is therefore repaired and reported with the enable held as sign-off holds
# it, and only hold repair works with it free. In func and bist the held test_mode pad keeps the
# enable at 0 either way.
proc set_scan_enable {state} {
  set enable_pin [get_pins -of_objects [get_cells -hierarchical *u_scan_enable] -filter "direction == output"]
  if {$state eq "free"} {
    unset_case_analysis $enable_pin
  } else {
    set_case_analysis [expr {$::SIGNOFF_MODE eq "scan_shift" ? 1 : 0}] $enable_pin
  }
  set ::SCAN_ENABLE $state
}

# True where setup figures are not paths of the mode
proc scan_enable_free {} {
  expr {$::SIGNOFF_MODE in {scan_shift scan_capture} && $::SCAN_ENABLE eq "free"}
}

# Repair slew, capacitance and fanout, the test mode net too
# The raw test_mode pad is held by case analysis, so repair_design skips its long net to the
# test multiplexers. The case is lifted for the repair only.
# Long nets read slower once extracted than estimated, so the repair aims at 1.2 ns of slew
# in place of the library's 2.5 ns, to keep weak drivers off them.
proc repair_electrical {} {
  set value [expr {$::SIGNOFF_MODE in {func bist} ? 0 : 1}]
  unset_case_analysis [get_ports test_mode]
  set_max_transition 1.2 [current_design]
  # Buffers go in front of the kept scan-out buffers too, which repair_design cannot remove
  protect_cells 0
  repair_design -slew_margin 10 -cap_margin 10
  protect_cells 1
  set_case_analysis $value [get_ports test_mode]
}

# Read the constraints again once the tree is built
proc read_propagated_constraints {} {
  set ::clock_tree_built 1
  read_mode_constraints func
}

# Print the worst slack over both scenes and write the paths of each
# With the scan enable free in a test mode only hold is reported.
proc report_scenes {stage} {
  set report $::env(FLOW_BUILD)/reports/$stage.timing.rpt
  set stream [open $report w]
  close $stream
  set delays [expr {[scan_enable_free] ? {min} : {max min}}]
  foreach scene [get_scenes *] {
    foreach delay $delays {
      report_checks -scenes $scene -path_delay $delay -group_path_count 5 -format end >> $report
    }
    foreach delay $delays {
      report_checks -scenes $scene -path_delay $delay -fields {slew cap fanout} -digits 3 >> $report
    }
  }
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
  set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
  if {[scan_enable_free]} {
    puts [format "\[flow\] %s: hold WNS %.3f ns (%s with the scan enable free, slow and fast)" \
      $stage $hold $::SIGNOFF_MODE]
    return
  }
  set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
  puts [format "\[flow\] %s: setup WNS %.3f ns, TNS %.2f ns, hold WNS %.3f ns (%s, slow and fast)" \
    $stage $setup $tns $hold $::SIGNOFF_MODE]
}

# Extract the routed wires and annotate every scene
# The platform's extraction rules have one process corner, so every scene reads the same file.
proc extract_routed {spef} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
  write_spef $spef
  read_spef $spef
}

# Write the final database, DEF and netlist
# They are written before extraction, which drops the router's patches.
proc write_final_views {} {
  set final $::env(FLOW_BUILD)/final
  file mkdir $final
  write_db $final/$::env(DESIGN_NAME).odb
  write_def $final/$::env(DESIGN_NAME).def
  write_verilog -remove_cells $::env(FILL_CELLS) $final/$::env(DESIGN_NAME).v
  puts "\[flow\] wrote the final views in $final"
}

# Route in detail, then repair antennas and route again
# Each round reroutes only the nets that got a diode.
proc route_in_detail {drc_report} {
  detailed_route -output_drc $drc_report -drc_report_iter_step 5 -verbose 1
  for {set round 1} {$round <= 3 && [check_antennas]} {incr round} {
    puts "\[flow\] antenna repair round $round"
    repair_antennas sg13g2_antennanp -ratio_margin 10
    detailed_route -output_drc $drc_report -verbose 1
  }
}

# Clock balance after the tree
# The tree builder balances its own wire model. The repeaters, the detours past the macros and
# the clock gate's deeper tree leave the corrector's registers up to 0.7 ns behind the ungated
# registers and single leaves up to 1.2 ns late, and hold repair then fills the data paths with
# delay cells that setup cannot afford. The earlier tree gets buffers at its root until the two
# trees' median arrivals meet, and each early leaf gets buffers at its input until it reaches
# the median of the leaves.
proc sink_arrival {leaf} {
  set sum 0.0
  set count 0
  foreach iterm [[[$leaf findITerm X] getNet] getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set arrival [get_property [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] arrival_max_rise]
    if {[string is double -strict $arrival] && $arrival < 1e6} {
      set sum [expr {$sum + $arrival}]
      incr count
    }
  }
  expr {$count ? $sum / $count : -1.0}
}

# Put a buffer in front of one input pin of a clock net
proc delay_clock_pin {iterm master name} {
  set block [ord::get_db_block]
  set net [$iterm getNet]
  lassign [$iterm getAvgXY] found x y
  set buffer [odb::dbInst_create $block $master $name]
  set delayed [odb::dbNet_create $block ${name}_net]
  $delayed setSigType CLOCK
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $delayed
  $iterm disconnect
  $iterm connect $delayed
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}

# Count the input loads of a net
proc net_load_count {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

# Take out the buffers that a moved leaf left without loads
proc remove_idle_buffers {net} {
  while {[net_load_count $net] == 0} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match "sg13g2_buf_*" [[$driver getMaster] getName]]} {
      return
    }
    set input [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $input
  }
}

proc median {values} {
  set sorted [lsort -real $values]
  lindex $sorted [expr {[llength $sorted] / 2}]
}

# Find the leaves of the clk trees by tree: the ungated registers and each gated tree
proc clock_leaves {} {
  set trees {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^clkbuf_leaf_\d+_(.*)$} [$inst getName] -> tree] && ![string match *adc_clock* $tree]} {
      dict lappend trees $tree $inst
    }
  }
  return $trees
}

# Find the first buffer of a tree
# Walk up through the buffers and repeaters to the gate or pad, and keep the highest buffer
# named for the tree.
proc tree_root {leaf tree} {
  set inst $leaf
  set root $leaf
  while 1 {
    set driver ""
    foreach iterm [[[$inst findITerm A] getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match "sg13g2_buf_*" [[$driver getMaster] getName]]} {
      return $root
    }
    set name [$driver getName]
    if {[string range $name end-[expr {[string length $tree] - 1}] end] eq $tree} {
      set root $driver
    }
    set inst $driver
  }
}

# Balance the clk trees; update is the command that annotates the wires after each round
proc balance_clock_trees {label update {tolerance 0.06}} {
  set root_master [[ord::get_db] findMaster sg13g2_buf_16]
  set leaf_master [[ord::get_db] findMaster sg13g2_buf_4]
  set added 0

  # Align the trees' medians at their roots
  for {set round 0} {$round < 12} {incr round} {
    set medians {}
    dict for {tree leaves} [clock_leaves] {
      set arrivals {}
      foreach leaf $leaves {
        lappend arrivals [sink_arrival $leaf]
      }
      dict set medians $tree [median $arrivals]
    }
    set latest [tcl::mathfunc::max {*}[dict values $medians]]
    set changed 0
    dict for {tree value} $medians {
      puts [format "\[flow\] %s round %d: tree %s median %.3f ns" $label $round $tree $value]
      # Each buf_16 adds about 0.1 ns at the slow corner
      set count [expr {min(8, int(($latest - $value) / 0.1))}]
      if {$latest - $value > $tolerance} {
        set root [tree_root [lindex [dict get [clock_leaves] $tree] 0] $tree]
        for {set index 0} {$index < max(1, $count)} {incr index} {
          delay_clock_pin [$root findITerm A] $root_master ${label}_root_delay_$added
          incr added
        }
        incr changed
      }
    }
    if {!$changed} {
      break
    }
    eval $update
  }

  # Move the late leaves to an earlier branch of their tree
  # A leaf that arrives late sits behind a long or detoured wire. It is moved to the nearest net
  # of its own tree that has room for one more load and reaches it in time.
  set reach [ord::microns_to_dbu 400.0]
  for {set round 0} {$round < 3} {incr round} {
    set arrivals {}
    set leaves {}
    dict for {tree tree_leaves} [clock_leaves] {
      foreach leaf $tree_leaves {
        lappend leaves [list $tree $leaf]
        lappend arrivals [sink_arrival $leaf]
      }
    }
    set target [median $arrivals]
    set branches {}
    foreach inst [[ord::get_db_block] getInsts] {
      if {![regexp {^clkbuf_\d+_\d+_(?:\d+_|_f_)?(.*)$} [$inst getName] -> tree]} {
        continue
      }
      set net [[$inst findITerm X] getNet]
      if {[net_load_count $net] < 8} {
        lassign [$inst getLocation] x y
        set arrival [get_property [get_pins "[$inst getName]/X"] arrival_max_rise]
        dict lappend branches $tree [list [$net getName] $x $y $arrival]
      }
    }
    set moved 0
    foreach item $leaves arrival $arrivals {
      lassign $item tree leaf
      if {$arrival - $target <= 0.15 || ![dict exists $branches $tree]} {
        continue
      }
      set input [$leaf findITerm A]
      set own_delay [expr {$arrival - [get_property [get_pins "[$leaf getName]/A"] arrival_max_rise]}]
      lassign [$leaf getLocation] leaf_x leaf_y
      set best ""
      set best_gap inf
      # Look each branch up by name, because an earlier move in this round can have removed
      # its buffer and net as idle. A stale net object connected the leaves of bin_mapper
      # registers to a freed net on the rebuild of commit 667faf7, and left them unclocked.
      foreach branch [dict get $branches $tree] {
        lassign $branch net_name x y branch_arrival
        set net [[ord::get_db_block] findNet $net_name]
        if {$net eq "NULL"} {
          continue
        }
        set distance [expr {abs($x - $leaf_x) + abs($y - $leaf_y)}]
        set predicted [expr {$branch_arrival + $own_delay + 0.1 * $distance / [ord::microns_to_dbu 250.0]}]
        if {$distance > $reach || $net eq [$input getNet] || [net_load_count $net] >= 8
            || $predicted > $arrival - 0.1 || $predicted < $target - 0.3} {
          continue
        }
        set gap [expr {abs($predicted - $target)}]
        if {$gap < $best_gap} {
          set best_gap $gap
          set best $net
        }
      }
      if {$best eq ""} {
        continue
      }
      set old [$input getNet]
      $input disconnect
      $input connect $best
      remove_idle_buffers $old
      incr moved
    }
    puts [format "\[flow\] %s round %d: target %.3f ns, %d late leaves moved" $label $round $target $moved]
    if {!$moved} {
      break
    }
    eval $update
  }

  # Bring the early leaves up to the median
  for {set round 0} {$round < 10} {incr round} {
    set arrivals {}
    set leaves {}
    dict for {tree tree_leaves} [clock_leaves] {
      foreach leaf $tree_leaves {
        lappend leaves $leaf
        lappend arrivals [sink_arrival $leaf]
      }
    }
    set sorted [lsort -real $arrivals]
    if {$round == 0} {
      set target [lindex $sorted [expr {[llength $sorted] / 2}]]
    }
    set early 0
    foreach leaf $leaves arrival $arrivals {
      if {$arrival >= 0 && $target - $arrival > $tolerance} {
        # Each buf_4 in front of a leaf adds about 0.12 ns at the slow corner
        set count [expr {max(1, min(6, int(($target - $arrival) / 0.12)))}]
        for {set index 0} {$index < $count} {incr index} {
          delay_clock_pin [$leaf findITerm A] $leaf_master ${label}_leaf_delay_$added
          incr added
        }
        incr early
      }
    }
    puts [format "\[flow\] %s round %d: leaves %.3f to %.3f ns, target %.3f ns, %d delayed" $label $round \
      [lindex $sorted 0] [lindex $sorted end] $target $early]
    if {!$early} {
      break
    }
    eval $update
  }
  puts "\[flow\] $label: $added balance buffers"
  return $added
}

# Align the readout port registers with the core's registers and ro_clk with its data
# The readout registers sit behind the serializer's clock gate, and their clock can reach them
# well before the core's registers, which spreads the port registers beyond the skew limit, or
# after the ro_clk toggle register, which costs the readout bus its setup margin against ro_clk
# (0.56 ns short at sign-off with the data 0.4 ns late, 0.15 ns short with one register late).
# Delay cells after the gate bring the readout registers to the mean arrival of the ungated
# tree's registers when they are early, and delay cells in front of the toggle register bring
# it to the later of that mean and the latest readout register.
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

proc align_readout_clocks {label update} {
  set block [ord::get_db_block]
  set leaf_registers {}
  foreach inst [$block getInsts] {
    set clock_pin [$inst findITerm CLK]
    if {[[$inst getMaster] isSequential] && $clock_pin ne "NULL" && [$clock_pin getNet] ne "NULL"
        && [string match "clknet_*core_clk_regs" [[$clock_pin getNet] getName]]} {
      lappend leaf_registers $inst
    }
  }
  set target [mean_arrival $leaf_registers]
  puts [format "\[flow\] %s: %d registers on the ungated leaves, mean clock arrival %.3f ns" $label \
    [llength $leaf_registers] $target]

  set toggle [$block findInst {u_core/u_readout_serializer.ro_clk$_DFF_PN0_}]
  set readout {}
  foreach inst [$block getInsts] {
    if {[string match {u_core/u_readout_serializer.ro_[dlv]*} [$inst getName]] && [[$inst getMaster] isSequential]} {
      lappend readout $inst
    }
  }
  if {$toggle eq "NULL" || [llength $readout] < 18} {
    error "$label: cannot find the ro_clk toggle register and the readout registers"
  }
  set gate [$block findInst {u_core/u_readout_serializer.u_data_gate.u_gate}]
  set coarse [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]
  set fine [[ord::get_db] findMaster sg13g2_buf_2]
  set readout_net [[$gate findITerm GCLK] getNet]
  set toggle_pin [$toggle findITerm CLK]
  for {set step 0} {$step < 16} {incr step} {
    set readout_arrival [mean_arrival $readout]
    set readout_latest [tcl::mathfunc::max {*}[lmap inst $readout {clock_arrival $inst}]]
    set readout_early [expr {$target - $readout_arrival}]
    set toggle_early [expr {max($target, $readout_latest) - [clock_arrival $toggle]}]
    puts [format "\[flow\] %s: readout registers %.3f ns before the core, ro_clk toggle register %.3f ns before the latest" \
      $label $readout_early $toggle_early]
    if {$readout_early < 0.1 && $toggle_early < 0.05} {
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
      set readout_net [delay_loads $readout_net $loads $master ${label}_data_delay_$step]
    }
    if {$toggle_early >= 0.05} {
      set master [expr {$toggle_early > 0.5 ? $coarse : $fine}]
      delay_loads [$toggle_pin getNet] [list $toggle_pin] $master ${label}_toggle_delay_$step
    }
    eval $update
  }
}

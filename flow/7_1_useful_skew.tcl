# Useful skew and readout alignment on the extracted layout
#
# After the repair stage the worst setup paths run into the corrector's multiplier product
# registers and log-table registers, whose own outputs have several nanoseconds to spare, while
# their operands come from leaves that arrive up to 0.8 ns late. Each leaf whose registers miss
# setup at their data inputs, and have setup to spare at their outputs and hold to spare at their
# inputs, gets buffers in front of it until its registers meet setup. The ro_clk toggle register
# gets a delay so that the readout bus meets setup against ro_clk with margin at the slow corner.
# Each corner reads the extraction with its own capacitance: the slow scene takes 1.12 times the
# extracted capacitance and the fast scene 0.88 times, as sign-off's slow and fast parasitics
# state in their SPEF headers, since the stage before read one nominal extraction for both.

source flow/common.tcl
source flow/scenes.tcl
source flow/eco.tcl
source flow/corner_parasitics.tcl
set stage 7_1_useful_skew
set reports $::env(FLOW_BUILD)/reports

# Keep the repair stage's views, to return to if this stage makes things worse
file delete -force $::env(FLOW_BUILD)/final_eco
file copy $::env(FLOW_BUILD)/final $::env(FLOW_BUILD)/final_eco

open_design 7_eco
set ::clock_tree_built 1
define_scenes
set block [ord::get_db_block]

# A dummy load that the tree builder added for balance: a cell whose outputs are unconnected
proc dummy_load {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return 0
    }
  }
  return 1
}

# The registers of a clock leaf: a buffer whose loads are all register clock pins, antenna
# diodes and dummy loads aside
proc leaf_registers {leaf} {
  set net [[$leaf findITerm X] getNet]
  if {$net eq "NULL"} {
    return {}
  }
  set registers {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[string match "sg13g2_antenna*" [[$inst getMaster] getName]] || [dummy_load $inst]} {
      continue
    }
    if {![[$inst getMaster] isSequential] || [[$iterm getMTerm] getName] ne "CLK"} {
      return {}
    }
    lappend registers $inst
  }
  return $registers
}

# Worst slack of the registers' pins over both scenes: setup at the inputs, setup at the outputs
# and hold at the inputs other than scan data and scan enable that have under 1 ns of setup to
# spare. The shift paths into the scan inputs and the other inputs get hold buffers from the
# repair after the skew, which their setup slack affords.
proc leaf_slacks {registers} {
  set data_setup 1e9
  set output_setup 1e9
  set data_hold 1e9
  foreach inst $registers {
    foreach iterm [$inst getITerms] {
      set name [[$iterm getMTerm] getName]
      if {$name eq "CLK" || [$iterm getNet] eq "NULL" || [$iterm isSpecial]} {
        continue
      }
      set pin [get_pins -quiet "[$inst getName]/$name"]
      if {$pin eq ""} {
        continue
      }
      set setup [get_property $pin slack_max]
      if {[$iterm isOutputSignal]} {
        if {[string is double -strict $setup]} {
          set output_setup [expr {min($output_setup, $setup)}]
        }
      } elseif {[$iterm isInputSignal]} {
        set hold [get_property $pin slack_min]
        if {[string is double -strict $setup]} {
          set data_setup [expr {min($data_setup, $setup)}]
        }
        if {[string is double -strict $hold] && $name ni {SCD SCE} && $setup < 1.0} {
          set data_hold [expr {min($data_hold, $hold)}]
        }
      }
    }
  }
  list $data_setup $output_setup $data_hold
}

# Take a delay buffer out again and join the leaf to its former net
proc remove_leaf_delay {buffer} {
  set input [[$buffer findITerm A] getNet]
  set output [[$buffer findITerm X] getNet]
  set loads {}
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  odb::dbInst_destroy $buffer
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $input
  }
  odb::dbNet_destroy $output
}

# Shorten the delay cells on failing setup paths
# An earlier hold repair can leave a delay cell on a path whose hold no longer needs it, since
# the later stages move the clock leaves. Each dlygate4sd3_1 or dlygate4sd2_1 whose output
# misses setup and keeps more than 0.25 ns of hold gets the next shorter delay cell. The hold
# repair that follows mends any hold that this costs.
proc shorten_delay_cells {} {
  set shorter {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd1_1}
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {![dict exists $shorter $master]} {
      continue
    }
    set pin [get_pins -quiet "[$inst getName]/X"]
    if {$pin eq ""} {
      continue
    }
    set setup [get_property $pin slack_max]
    set hold [get_property $pin slack_min]
    if {[string is double -strict $setup] && [string is double -strict $hold] && $setup < 0.0 && $hold > 0.25} {
      $inst swapMaster [[ord::get_db] findMaster [dict get $shorter $master]]
      incr count
    }
  }
  puts "\[flow\] $::stage: $count delay cells on failing setup paths shortened"
}

# Time the repaired layout with each corner's capacitance
read_corner_parasitics [repair_stage_extraction]
lassign [remaining ${stage}_before] setup_before hold_before

remove_fillers
set cells_before [cell_state]
set nets_before [net_state]
global_route -start_incremental

# Useful skew on the leaves
# A leaf qualifies while its registers miss the setup target at their data inputs and have at
# least 0.2 ns of setup to spare at their outputs and 0.15 ns of hold at their inputs. It gets a
# delay cell (about 0.5 ns at the slow corner) while it needs and can afford that much, and a
# buffer (about 0.1 ns) otherwise. A step that leaves the leaf's registers under 0.05 ns of
# output setup or input hold is taken back, and the leaf is left alone after.
# The target keeps 0.1 ns of setup at the flow's estimate. With 0.05 ns the clean rebuild of
# commit d981f01 kept +0.040 ns at sign-off, within the spread that any later change brings.
set setup_target 0.1
set coarse [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]
set fine [[ord::get_db] findMaster sg13g2_buf_2]
set leaves {}
foreach inst [$block getInsts] {
  if {[string match "sg13g2_buf_*" [[$inst getMaster] getName]] && [llength [leaf_registers $inst]]} {
    lappend leaves $inst
  }
}
proc skew_leaves {first_round} {
  global block leaves setup_target coarse fine stage
  set settled {}
  set inserted 0
  for {set round $first_round} {$round < $first_round + 16} {incr round} {
    set steps {}
    foreach leaf $leaves {
      if {[dict exists $settled [$leaf getName]]} {
        continue
      }
      lassign [leaf_slacks [leaf_registers $leaf]] data_setup output_setup data_hold
      if {$data_setup >= $setup_target} {
        continue
      }
      set need [expr {$setup_target - $data_setup}]
      if {$output_setup < 0.2 || $data_hold < 0.15} {
        dict set settled [$leaf getName] 1
        continue
      }
      set master [expr {$need > 0.4 && $output_setup > 0.7 && $data_hold > 0.4 ? $coarse : $fine}]
      set name skew_[regsub -all {[\\/]+} [$leaf getName] _]_$round
      puts [format "\[flow\] %s: %s misses %.3f ns of setup (outputs %.3f, hold %.3f), %s" $stage \
        [$leaf getName] $data_setup $output_setup $data_hold [$master getName]]
      delay_clock_pin [$leaf findITerm A] $master $name
      lappend steps $leaf [$block findInst $name]
    }
    if {$steps eq ""} {
      break
    }
    set kept 0
    foreach {leaf buffer} $steps {
      lassign [leaf_slacks [leaf_registers $leaf]] data_setup output_setup data_hold
      if {$output_setup < 0.05 || $data_hold < 0.05} {
        remove_leaf_delay $buffer
        dict set settled [$leaf getName] 1
      } else {
        incr kept
      }
    }
    incr inserted $kept
    puts [format "\[flow\] %s: round %d, %d of %d leaf delays kept, worst setup %.3f ns, worst hold %.3f ns" \
      $stage $round $kept [expr {[llength $steps] / 2}] [sta::time_sta_ui [sta::worst_slack_cmd max]] \
      [sta::time_sta_ui [sta::worst_slack_cmd min]]]
  }
  return $inserted
}
set inserted [skew_leaves 0]
puts "\[flow\] $stage: $inserted leaf delays in all"

# Strengthen the readout bus's drivers
# On the clean rebuild of commit dc2f748 the register of ro_data[1] drove 181 fF of wire with
# the single-strength scan flop (1.1 ns of slew) and the bus missed setup against ro_clk by
# 0.029 ns at sign-off. Each readout register gets the double-strength flop, and each
# single-strength cell that drives a readout pad its double-strength twin.
set readout {}
foreach inst [$block getInsts] {
  if {[string match {u_core/u_readout_serializer.ro_[dlv]*} [$inst getName]] && [[$inst getMaster] isSequential]} {
    lappend readout $inst
  }
}
set toggle [$block findInst {u_core/u_readout_serializer.ro_clk$_DFF_PN0_}]
if {$toggle eq "NULL" || [llength $readout] < 18} {
  error "$stage: cannot find the ro_clk toggle register and the readout registers"
}
set strengthened 0
foreach inst $readout {
  if {[[$inst getMaster] getName] eq "sg13g2_sdfrbpq_1"} {
    $inst swapMaster [[ord::get_db] findMaster sg13g2_sdfrbpq_2]
    incr strengthened
  }
}
foreach pad [$block getInsts] {
  if {![regexp {^u_pad_ro_(data_\d+|valid|last)$} [$pad getName]]} {
    continue
  }
  foreach iterm [[[$pad findITerm c2p] getNet] getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isOutputSignal] && [regexp {^(sg13g2_\w+)_1$} [$master getName] -> base]
        && [[ord::get_db] findMaster ${base}_2] ne "NULL"} {
      [$iterm getInst] swapMaster [[ord::get_db] findMaster ${base}_2]
      incr strengthened
    }
  }
}
puts "\[flow\] $stage: $strengthened readout registers and pad drivers strengthened"

# Delay the ro_clk toggle register
# The readout bus is timed against ro_clk, which the toggle register launches through its own
# 16 mA pad. With the readout registers and the toggle register aligned on the flow's
# estimates, the bus missed setup at sign-off by 0.069 ns on 3 pins. Buffers in front of the
# toggle register bring its clock 0.15 ns after the latest readout register at the slow corner.
# The bus's output hold against ro_clk has about 8 ns to spare. At 0.25 ns, the toggle
# register's capture-mode clock arrival stood 0.573 ns above the mean of the clk port registers
# at sign-off on the clean rebuild of commit dc2f748, over the port skew limit of 0.5 ns; each
# buffer moves it by about 0.1 ns.
for {set step 0} {$step < 8} {incr step} {
  set latest [tcl::mathfunc::max {*}[lmap inst $readout {clock_arrival $inst}]]
  set lead [expr {$latest + 0.15 - [clock_arrival $toggle]}]
  puts [format "\[flow\] %s: ro_clk toggle register %.3f ns short of 0.15 ns after the latest readout register" \
    $stage $lead]
  if {$lead < 0.03} {
    break
  }
  delay_loads [[$toggle findITerm CLK] getNet] [list [$toggle findITerm CLK]] $fine readout_toggle_delay_$step
}

# Repair what is left by shorter delay cells, sizing and pin swaps, then hold
shorten_delay_cells
protect_cells 1
set_placement_padding -global -left 1 -right 1
repair_timing -setup -setup_margin $setup_target -repair_tns 100 -skip_buffering -skip_gate_cloning \
  -skip_buffer_removal -verbose
repair_timing -hold -hold_margin 0.05 -verbose

# Legalize the new and resized cells, route the touched nets and fill the rows again
route_changes $stage $cells_before $nets_before

# Save the routed database before extraction, which drops the router's patches
save_stage $stage
write_final_views
report_design_area

# Time the result with each corner's capacitance
extract_routed $reports/$stage.spef
read_corner_parasitics $reports/$stage.spef
lassign [remaining ${stage}_after] setup hold

# Repair again on the routed result
# Routing the delay cells and the repair's changes moves the worst paths. On the rebuild of the
# front-end fix a product register that met the target on the estimate missed setup by 0.337 ns
# once routed, and after a second round a log-table register missed by 0.054 ns behind an
# o21ai_1 that drove its wire with 1.37 ns of slew. While setup fails, up to two more rounds
# buffer the slow drivers of failing paths, skew the leaves again on the new extraction, shorten
# the delay cells on failing paths and route the changes.
for {set pass 1} {$pass <= 2 && $setup < 0.0} {incr pass} {
  remove_fillers
  set cells_before [cell_state]
  set nets_before [net_state]
  global_route -start_incremental
  buffer_slow_drivers $stage
  puts "\[flow\] $stage: [skew_leaves [expr {16 * $pass}]] more leaf delays on the routed layout"
  shorten_delay_cells
  set_placement_padding -global -left 1 -right 1
  repair_timing -setup -setup_margin $setup_target -repair_tns 100 -skip_buffering -skip_gate_cloning \
    -skip_buffer_removal -verbose
  repair_timing -hold -hold_margin 0.05 -verbose
  route_changes $stage $cells_before $nets_before
  save_stage $stage
  write_final_views
  extract_routed $reports/$stage.spef
  read_corner_parasitics $reports/$stage.spef
  lassign [remaining ${stage}_after] setup hold
}

# Keep the repair stage's database if the change made it worse
if {$setup < $setup_before || $hold < min($hold_before, 0.0)} {
  puts [format "\[flow\] %s: setup %.3f ns and hold %.3f ns against %.3f and %.3f before, keeping the repair stage's database" \
    $stage $setup $hold $setup_before $hold_before]
  keep_earlier_views 7_eco $stage $::env(FLOW_BUILD)/final_eco
}

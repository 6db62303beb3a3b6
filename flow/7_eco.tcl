# Engineering change on the routed layout

source flow/common.tcl
source flow/scenes.tcl
source flow/eco.tcl
open_design 6_final
set ::clock_tree_built 1
define_scenes
set block [ord::get_db_block]
set reports $::env(FLOW_BUILD)/reports

# Find the clock drivers whose loads see a slow clock edge
# Sign-off holds every clock-tree pin to 150 ps at the typical corner, about 0.2 ns at slow.
proc slow_clock_drivers {limit} {
  set drivers {}
  foreach net [sta::find_all_clk_nets] {
    set driver ""
    set worst 0.0
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[[$inst getMaster] isPad]} {
        set driver ""
        break
      }
      if {[$iterm isOutputSignal]} {
        set driver $inst
      } else {
        set pin [get_pins -quiet "[$inst getName]/[[$iterm getMTerm] getName]"]
        if {$pin ne ""} {
          set worst [expr {max($worst, [get_property $pin slew_max])}]
        }
      }
    }
    if {$driver ne "" && $worst > $limit && [string match "sg13g2_buf_*" [[$driver getMaster] getName]]
        && [[$driver getMaster] getName] ne "sg13g2_buf_16"} {
      lappend drivers $driver
    }
  }
  return $drivers
}

# Find what is left to fix
# The final stage's extraction is read back, because extracting here would drop the router's
# patches from the database that this stage saves.
read_spef $reports/6_final.spef
lassign [remaining 7_eco_before] setup hold antennas
set markers [routing_markers $reports/5_2_detail_route.drc.rpt]
set clock_drivers [slow_clock_drivers 0.2]
puts "\[flow\] 7_eco: $markers routing markers, [llength $clock_drivers] clock drivers over 0.2 ns of slew"

# Keep the routed database as it is when there is nothing to change
if {$setup >= 0.0 && $hold >= 0.0 && $markers == 0 && $antennas == 0 && $clock_drivers eq ""} {
  puts "\[flow\] 7_eco: nothing to change"
  keep_earlier_views 6_final 7_eco $::env(FLOW_BUILD)/final_routed
  exit
}
set setup_before $setup
set hold_before $hold

remove_fillers
set cells_before [cell_state]
set nets_before [net_state]
global_route -start_incremental

# Upsize the clock drivers with slow edges
foreach driver $clock_drivers {
  replace_cell [$driver getName] sg13g2_buf_16
}
puts "\[flow\] 7_eco: [llength $clock_drivers] clock drivers upsized"

# Buffer the long wires of failing setup paths
buffer_slow_drivers 7_eco

# Repair on the extracted wires
# Slew, capacitance and fanout are left to the earlier stages. Repaired here, they put fanout
# and wire buffers on routed nets of the multiplier's critical paths, and the round lost 0.27
# to 0.30 ns of setup. Setup goes first, so that hold buffers are placed against the repaired
# paths.
protect_cells 1
set_placement_padding -global -left 1 -right 1
# Setup is repaired by sizing and pin swaps alone. Rebuffering builds its trees from the global
# routes, which failed on a routed net (RSZ-0074), and new buffers bring new wires.
if {$setup < 0.0} {
  repair_timing -setup -setup_margin 0.05 -repair_tns 100 -skip_buffering -skip_gate_cloning \
    -skip_buffer_removal -verbose
}
if {$hold < 0.0} {
  repair_timing -hold -hold_margin 0.05 -verbose
}

# Align the ADC-domain tree with clk in the scan modes
# In the scan modes the ADC-domain tree runs from clk through the clock multiplexer, which takes
# clk near the root, and its registers arrived 1.2 ns before the mean of the clk registers at
# the slow corner (port skew at sign-off in capture). Buffers in front of the multiplexer's clk
# input bring the ADC-domain registers' test-mode arrival to that mean. This session times the
# functional mode, in which that input is not selected, so the test-mode arrival is formed from
# the arrival at the input, the multiplexer's delay and the tree's own latency.
set clock_mux ""
foreach inst [$block getInsts] {
  if {[string match "*adc_clock_mux*" [$inst getName]] && [string match "sg13g2_mux2_*" [[$inst getMaster] getName]]} {
    set clock_mux $inst
  }
}
if {$clock_mux eq ""} {
  error "7_eco: no ADC clock multiplexer"
}
set adc_registers {}
set core_registers {}
foreach inst [$block getInsts] {
  set clock_pin [$inst findITerm CLK]
  if {![[$inst getMaster] isSequential] || $clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
    continue
  }
  set clock_net [[$clock_pin getNet] getName]
  if {[string match "clknet_*adc_clock" $clock_net]} {
    lappend adc_registers $inst
  } elseif {[string match "clknet_*core_clk_regs" $clock_net]} {
    lappend core_registers $inst
  }
}
set mux_name [$clock_mux getName]
set tree_latency [expr {[mean_arrival $adc_registers] - [get_property [get_pins $mux_name/X] arrival_max_rise]}]
set mux_delay [expr {[get_property [get_pins $mux_name/X] arrival_max_rise] - [get_property [get_pins $mux_name/A0] arrival_max_rise]}]
set core_mean [mean_arrival $core_registers]
# Stop on a register that the clock does not reach, which gives an infinite mean
if {!($tree_latency > -1e6 && $tree_latency < 1e6 && $core_mean > -1e6 && $core_mean < 1e6)} {
  error "7_eco: a clk or ADC-domain register has no clock arrival"
}
set test_input [$clock_mux findITerm A1]
for {set step 0} {$step < 6} {incr step} {
  set test_arrival [expr {[get_property [get_pins $mux_name/A1] arrival_max_rise] + $mux_delay + $tree_latency}]
  set gap [expr {$core_mean - $test_arrival}]
  puts [format "\[flow\] 7_eco: ADC-domain registers in test mode %.3f ns before the clk registers" $gap]
  if {$gap < 0.1} {
    break
  }
  for {set index 0} {$index < max(1, int($gap / 0.15))} {incr index} {
    delay_clock_pin $test_input [[ord::get_db] findMaster sg13g2_buf_4] test_clock_delay_${step}_$index
  }
}

# Delay the sample inputs
# With the ADC-domain tree aligned to clk in the scan modes, its registers take the sample pins
# 1.2 ns later, and in capture, where the tester changes those pins 3.0 ns after the clk edge,
# their hold failed by up to 0.67 ns. The chain heads' scan-data pins, which the scan-in pads
# reach, missed by up to 0.40 ns. Two delay cells behind each sample pad cover both. In the
# functional mode they leave the sample window 1.7 ns of setup slack and the 9 ns scan-in
# bound 0.07 ns at sign-off. A third cell in front of each chain head broke that bound by
# 0.34 ns.
set sample_pads {}
foreach inst [$block getInsts] {
  if {[regexp {^u_pad_(adc_data_\d+|push_in)$} [$inst getName]]} {
    lappend sample_pads $inst
  }
}
if {[llength $sample_pads] != 25} {
  error "7_eco: found [llength $sample_pads] sample pads, expected 25"
}
foreach pad $sample_pads {
  for {set index 0} {$index < 2} {incr index} {
    set net [[$pad findITerm p2c] getNet]
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    set delayed [delay_loads $net $loads [[ord::get_db] findMaster sg13g2_dlygate4sd3_1] \
      sample_delay_[$pad getName]_$index]
    lassign [[$pad findITerm p2c] getAvgXY] found x y
    [$block findInst sample_delay_[$pad getName]_$index] setLocation $x $y
  }
}
puts "\[flow\] 7_eco: delay cells behind [llength $sample_pads] sample pads"

# Upsize the drivers of macro pins near their slew limit
# The macros' input pins allow 0.595 ns of slew at the slow corner, and a buf_2 fanout buffer
# on the BIST address reached 0.668 ns at sign-off. Each driving buffer of a pin over 0.5 ns
# gets the next size, twice at most.
set buffer_sizes {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
for {set pass 0} {$pass < 2} {incr pass} {
  set upsized {}
  foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} {
      continue
    }
    foreach iterm [$macro getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      set slew [get_property [get_pins "[$macro getName]/[[$iterm getMTerm] getName]"] slew_max]
      if {![string is double -strict $slew] || $slew < 0.5} {
        continue
      }
      foreach driver [[$iterm getNet] getITerms] {
        set index [lsearch $buffer_sizes [[[$driver getInst] getMaster] getName]]
        if {[$driver isOutputSignal] && $index >= 0 && $index < 3 && [[$driver getInst] getName] ni $upsized} {
          replace_cell [[$driver getInst] getName] [lindex $buffer_sizes $index+1]
          lappend upsized [[$driver getInst] getName]
        }
      }
    }
  }
  puts "\[flow\] 7_eco: [llength $upsized] drivers of macro pins upsized"
  if {$upsized eq ""} {
    break
  }
}

# Legalize the new and resized cells, route the touched nets and fill the rows again
route_changes 7_eco $cells_before $nets_before

# Save the routed database before extraction, which drops the router's patches
save_stage 7_eco
write_final_views
report_design_area

# Time the result on extracted wires
extract_routed $reports/7_eco.spef
lassign [remaining 7_eco_after] setup hold antennas

# Keep the routed database if the change made it worse
if {$setup < $setup_before || $hold < min($hold_before, 0.0)} {
  puts [format "\[flow\] 7_eco: setup %.3f ns and hold %.3f ns against %.3f and %.3f before, keeping the routed database" \
    $setup $hold $setup_before $hold_before]
  keep_earlier_views 6_final 7_eco $::env(FLOW_BUILD)/final_routed
}

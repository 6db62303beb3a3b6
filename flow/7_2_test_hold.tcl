# Hold repair in the test modes on the routed layout
#
# The repair and useful-skew stages time the functional mode only. In the scan modes the
# ADC-domain tree runs from clk through the clock multiplexer, so the domain crossings become
# synchronous paths. On the clean rebuild of commit dc2f748 five of them, from the sample FIFO's
# Gray read pointer and the acknowledge line straight into the first synchronizer stages, missed
# hold at sign-off by up to 0.086 ns at the fast corner in shift and capture. This stage repairs
# hold in the capture mode with the scan enable free, which adds the shift paths into the scan
# inputs, and reports capture setup with the enable held. Each corner reads the extraction with
# its own capacitance, as in the useful-skew stage. In capture the clk period is that of the
# functional mode, so the repair's setup guard covers the clk paths of the functional mode too.

source flow/common.tcl
source flow/scenes.tcl
source flow/eco.tcl
source flow/corner_parasitics.tcl
set stage 7_2_test_hold
set reports $::env(FLOW_BUILD)/reports

# Keep the useful-skew stage's views, to return to if this stage makes things worse
file delete -force $::env(FLOW_BUILD)/final_skew
file copy $::env(FLOW_BUILD)/final $::env(FLOW_BUILD)/final_skew

open_design 7_1_useful_skew
set ::clock_tree_built 1
define_scenes scan_capture
set block [ord::get_db_block]

# The extraction that belongs to the useful-skew stage's database
# If that stage kept the repair stage's database, its extraction is the repair stage's.
proc skew_stage_extraction {} {
  set build $::env(FLOW_BUILD)
  if {![catch {exec cmp -s $build/7_1_useful_skew.odb $build/7_eco.odb}]} {
    return [repair_stage_extraction]
  }
  return $build/reports/7_1_useful_skew.spef
}

# Time setup with the scan enable held, as sign-off times capture, and hold with it free
proc capture_slacks {label} {
  set_scan_enable held
  lassign [remaining $label] setup
  set_scan_enable free
  report_scenes ${label}_free
  list $setup [sta::time_sta_ui [sta::worst_slack_cmd min]]
}

# Hold the crossings between the two trees to their functional bound
# In the scan modes the sample FIFO's crossings are paths of one clock with a whole period and
# a hold check, but the functional modes bound them to 4.8 ns. On a layout whose ADC-domain
# tree arrived 2.5 ns before clk in capture (commit 667faf7), this repair put 3.7 ns of delay
# cells on them, and the functional mode then missed that bound by 1.553 ns, which this
# stage's capture-mode timing does not see. The bound is applied here as well, so that the
# hold repair keeps within it.
set adc_registers {}
set core_registers {}
foreach clock_pin [all_registers -clock_pins] {
  set register [get_cells -of_objects $clock_pin]
  set driver [get_pins -of_objects [get_nets -of_objects $clock_pin] -filter "direction == output"]
  if {[string match "*adc_clock*" [get_full_name [get_cells -of_objects $driver]]]} {
    lappend adc_registers $register
  } else {
    lappend core_registers $register
  }
}
puts "\[flow\] [llength $adc_registers] registers on the ADC-domain tree bound to the crossing's 4.8 ns"
set_max_delay -ignore_clock_latency -from $adc_registers -to $core_registers 4.8
set_max_delay -ignore_clock_latency -from $core_registers -to $adc_registers 4.8

read_corner_parasitics [skew_stage_extraction]
lassign [capture_slacks ${stage}_before] setup_before hold_before

# Find the drivers over their capacitance limit
# A hold buffer that legalization moved away from its partner can drive a long wire. On the
# rebuild of the front-end fix a dlygate4sd3_1 drove 0.39 pF at the slow corner, over the
# Liberty limit of 0.3 pF. Each such driver gets a buf_8 beside it, which then drives the wire.
# The pads' board-facing pins are left to sign-off's pad rules.
proc capacitance_violators {} {
  set block [ord::get_db_block]
  sta::redirect_string_begin
  report_check_types -max_capacitance -violators
  set text [sta::redirect_string_end]
  set violators {}
  foreach line [split $text "\n"] {
    if {![regexp {^(\S+)/(\S+)\s+\S+\s+\S+\s+-\S+ \(VIOLATED\)} $line -> inst_name pin_name]} {
      continue
    }
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
      error "$::stage: no instance $inst_name for a capacitance violation"
    }
    if {![[$inst getMaster] isPad]} {
      lappend violators [$inst findITerm $pin_name]
    }
  }
  return $violators
}
set overloaded [capacitance_violators]
puts "\[flow\] $stage: [llength $overloaded] drivers over their capacitance limit"

# Find the register clock pins with slow edges
# Sign-off holds every register's clock pin to 150 ps of slew at the typical corner, about
# 0.2 ns at slow. On the rebuild of the front-end fix the clock balance had moved one bank
# register 580 um away from the buf_16 repeater that drives it alone, and its clock pin saw
# 0.548 ns at slow. The slow pins of each clock net get a buf_8 beside them.
set slow_clocks {}
foreach inst [$block getInsts] {
  set clock_pin [$inst findITerm CLK]
  if {![[$inst getMaster] isSequential] || $clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
    continue
  }
  set pin [get_pins -quiet "[$inst getName]/CLK"]
  if {$pin ne "" && [get_property $pin slew_max] > 0.2} {
    dict lappend slow_clocks [[$clock_pin getNet] getName] $clock_pin
  }
}
puts "\[flow\] $stage: [dict size $slow_clocks] clock nets with slow register clock pins"

# Find the drivers of macro pins with slow edges
# The macros' inputs allow 0.595 ns of slew at the slow corner. The repair stage upsizes the
# buffers that drive them, but on the rebuild of the scan tail matching a hold delay cell from
# the test-mode repair before routing drove a bank's BIST address 240 um away, with 0.70 ns at
# sign-off. Each driver of a pin over 0.5 ns that is no buf_8 or buf_16 gets a buf_8 beside it.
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
      set master [[[$driver getInst] getMaster] getName]
      if {[$driver isOutputSignal] && $master ni {sg13g2_buf_8 sg13g2_buf_16} && $driver ni $overloaded} {
        lappend overloaded $driver
        puts "\[flow\] $stage: [[$driver getInst] getName] drives [$macro getName]/[[$iterm getMTerm] getName] with [format %.3f $slew] ns of slew"
      }
    }
  }
}

# Find the scan tails and readout test multiplexers to upsize
# The stages time the readout pins only one corner at a time (read_mode_constraints), so no
# repair sees the capture-mode output setup from a chain's tail through its scan-out buffer and
# test multiplexer to the readout pad. On the rebuild of the scan tail matching, the tail of
# chain 1 drove its functional loads 330 um away as well, and a mux2_1 drove the wire to the
# pad, which missed that setup by 0.200 ns at sign-off. With each tail an sdfrbpq_2 and each
# multiplexer a mux2_2 the same extraction gave +0.337 ns.
set upsizes {}
foreach inst [$block getInsts] {
  if {![regexp {u_scan_out_\d+$} [$inst getName]]} {
    continue
  }
  foreach iterm [[[$inst findITerm A] getNet] getITerms] {
    if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] getName] eq "sg13g2_sdfrbpq_1"} {
      dict set upsizes [[$iterm getInst] getName] sg13g2_sdfrbpq_2
    }
  }
  foreach iterm [[[$inst findITerm X] getNet] getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] eq "sg13g2_mux2_1"} {
      dict set upsizes [[$iterm getInst] getName] sg13g2_mux2_2
    }
  }
}
puts "\[flow\] $stage: [dict size $upsizes] scan tails and test multiplexers to upsize"

# Keep the database as it is when hold is met with the margin
if {$hold_before >= 0.05 && $overloaded eq "" && [dict size $slow_clocks] == 0 && [dict size $upsizes] == 0} {
  puts "\[flow\] $stage: nothing to change"
  keep_earlier_views 7_1_useful_skew $stage $::env(FLOW_BUILD)/final_skew
  exit
}

remove_fillers
set cells_before [cell_state]
set nets_before [net_state]
global_route -start_incremental

# Buffer the slow clock pins
set index 0
dict for {name loads} $slow_clocks {
  delay_loads [$block findNet $name] $loads [[ord::get_db] findMaster sg13g2_buf_8] clock_split_$index
  puts "\[flow\] $stage: [llength $loads] clock pins of $name buffered"
  incr index
}

# Upsize the scan tails and test multiplexers ahead of the hold repair, which then sees them
dict for {name master} $upsizes {
  replace_cell $name $master
}

protect_cells 1
set_placement_padding -global -left 1 -right 1
repair_timing -hold -hold_margin 0.05 -verbose

# Buffer the overloaded drivers
set wire_buffer [[ord::get_db] findMaster sg13g2_buf_8]
foreach iterm $overloaded {
  set net [$iterm getNet]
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

# Legalize the new cells, route the touched nets and fill the rows again
route_changes $stage $cells_before $nets_before

# Save the routed database before extraction, which drops the router's patches
save_stage $stage
write_final_views
report_design_area

# Time the result with each corner's capacitance
extract_routed $reports/$stage.spef
read_corner_parasitics $reports/$stage.spef
lassign [capture_slacks ${stage}_after] setup hold

# Keep the useful-skew stage's database if the change made it worse
if {$hold < $hold_before || $setup < min($setup_before, 0.0)} {
  puts [format "\[flow\] %s: setup %.3f ns and hold %.3f ns against %.3f and %.3f before, keeping the useful-skew stage's database" \
    $stage $setup $hold $setup_before $hold_before]
  keep_earlier_views 7_1_useful_skew $stage $::env(FLOW_BUILD)/final_skew
}

# Flow stage setup

set flow_build $::env(FLOW_BUILD)
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sdc_file $::env(SDC_FILE)
set_thread_count $::env(NUM_CORES)

# Read the timing views of the corners
proc read_corners {{corners {slow fast}}} {
  set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
  set views {slow sg13g2_stdcell_slow_1p08V_125C.lib fast sg13g2_stdcell_fast_1p32V_m40C.lib}
  define_corners {*}$corners
  foreach corner $corners {
    read_liberty -corner $corner $platform_dir/lib/[dict get $views $corner]
    foreach lib $::env(ADDITIONAL_[string toupper $corner]_LIBS) {
      read_liberty -corner $corner $lib
    }
  }
}

# Set the session's layer settings, which the database does not keep
proc set_layer_settings {} {
  set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
  source $platform_dir/setRC.tcl
  set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

  # Reserve Metal2 for pin access and the lower layers for the standard cells, as the
  # detailed router needs on this kit at size.
  set_global_routing_layer_adjustment Metal2 0.65
  set_global_routing_layer_adjustment Metal3 0.5
  set_global_routing_layer_adjustment Metal4 0.15
  set_global_routing_layer_adjustment Metal5 0.15
  set_dont_use $::env(DONT_USE_CELLS)
  # Repair must not drive routed wires with the weakest buffer: after the ECO's reroute such
  # fanout buffers gave up to 4.3 ns of slew on the scan enable's tree.
  set_dont_use sg13g2_buf_1
}

# Mark or clear dont_touch on the kept scan-out buffers, and on the pads if asked
# remove_buffers takes input pads for buffers, while the resizer cannot buffer a net into a
# dont_touch pin and global_connect refuses dont_touch instances, so pads are marked only
# around remove_buffers.
proc protect_cells {value {pads 0}} {
  foreach inst [[ord::get_db_block] getInsts] {
    set pad [string match "sg13g2_IOPad*" [[$inst getMaster] getName]]
    if {($pads && $pad) || [string match "*u_scan_out*" [$inst getName]]} {
      $inst setDoNotTouch $value
    }
  }
}

# Open the previous stage's database, with the constraints for the timing stages
proc open_stage {name {corners {slow fast}} {constraints 1}} {
  read_corners $corners
  read_db $::env(FLOW_BUILD)/$name.odb
  if {$constraints} {
    read_sdc $::env(SDC_FILE)
  }
  set_layer_settings
}

# Model the forwarded clock before the tree
# With ideal clocks ro_clk arrives at its pin without the toggle register and pad delay that
# the readout data carry, which would fail every readout port by that delay. Until the tree is
# built, give ro_clk that delay as source latency, measured as data arrival at its pad.
proc model_forwarded_clock {} {
  if {[get_clocks -quiet ro_clk] eq ""} {
    return
  }
  set pad_pin [get_pins u_pad_ro_clk/pad]
  set latency [expr {max([get_property $pad_pin arrival_max_rise], [get_property $pad_pin arrival_max_fall])}]
  set_clock_latency -source $latency [get_clocks ro_clk]
  puts [format "\[flow\] ro_clk source latency before the tree: %.3f ns" $latency]
}

# Save this stage's database
proc save_stage {name} {
  write_db $::env(FLOW_BUILD)/$name.odb
  puts "\[flow\] wrote $name.odb"
}

# Report the stage's slack and write its timing report
proc report_stage_timing {name} {
  set report $::env(FLOW_BUILD)/reports/$name.timing.rpt
  report_checks -path_delay max -group_path_count 5 -format end > $report
  report_checks -path_delay max -fields {slew cap input fanout} -digits 3 >> $report
  report_checks -path_delay min -digits 3 >> $report
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
  set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
  set tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
  puts [format "\[flow\] %s: setup WNS %.3f ns, TNS %.2f ns, hold WNS %.3f ns" $name $setup $tns $hold]
}

# Legalize with a reach across the blocked gap between strip pairs
# The gap, the two strips and their halos leave a band of about 510 um with no free row, and
# repair can put a buffer in it on a wire that crosses it. The default reach of 100 rows
# (378 um) cannot bring such a cell out.
proc legalize {} {
  detailed_placement -max_displacement {500 600}
}

# Take out chains of repair buffers
# repair_timing can string a dozen or more buffers in series on one net and then fail on it
# (-2.6 ns on a multiplier slice). Each repair buffer whose only load is another repair buffer
# is removed and its loads are joined to its input net, so that the next repair starts from
# the plain net.
proc remove_buffer_chains {} {
  set block [ord::get_db_block]
  set removed 0
  set changed 1
  while {$changed} {
    set changed 0
    foreach inst [$block getInsts] {
      if {![string match "*rebuffer*" [$inst getName]] || [$inst isDoNotTouch]} {
        continue
      }
      set input [[$inst findITerm A] getNet]
      set output [[$inst findITerm X] getNet]
      if {$input eq "NULL" || $output eq "NULL" || [llength [$output getBTerms]] > 0} {
        continue
      }
      set loads {}
      foreach iterm [$output getITerms] {
        if {[$iterm isInputSignal]} {
          lappend loads $iterm
        }
      }
      if {[llength $loads] != 1 || ![string match "*rebuffer*" [[[lindex $loads 0] getInst] getName]]} {
        continue
      }
      set load [lindex $loads 0]
      $load disconnect
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output
      $load connect $input
      incr removed
      set changed 1
    }
  }
  puts "\[flow\] $removed chained repair buffers removed"
  return $removed
}

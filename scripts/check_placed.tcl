# Placed database check

source flow/common.tcl
set mode $::env(SIGNOFF_MODE)
set failures 0
proc fail {message} {
  global failures
  incr failures
  puts "  FAIL $message"
}
puts "check_placed: $::env(DATABASE), mode $mode"

# Read the constraints and count the objects that match nothing
read_corners
read_db $::env(DATABASE)
set ::clock_tree_built 1
with_output_to_variable sdc_log {
  if {[catch {read_sdc $::env(SDC_FILE)} message]} {
    puts "read_sdc error: $message"
  }
}
set unmatched [regexp -all -line {^(?:\[WARNING STA-\d+\]|read_sdc error).*$} $sdc_log]
if {$unmatched} {
  fail "$unmatched messages while reading the constraints:"
  foreach line [regexp -all -inline -line {^(?:\[WARNING STA-\d+\]|read_sdc error).*$} $sdc_log] {
    puts "       $line"
  }
} else {
  puts "  ok   constraints read without a warning"
}

# Count unconstrained endpoints
# Scan inputs stay open until the chains are stitched, so open pins are counted apart. An output
# port that a generated clock is defined on (the forwarded ro_clk) is timed as that clock's
# source, not as a data endpoint, so it is counted apart too.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
with_output_to_variable setup_log {
  check_setup -unconstrained_endpoints -no_clock -generated_clocks -verbose
}
set unstitched 0
set endpoints {}
set in_list 0
foreach line [split $setup_log "\n"] {
  if {[regexp {^Warning: There (?:is|are) \d+ (.*)\.$} $line -> kind]} {
    set in_list [expr {$kind eq "unconstrained endpoints"}]
    if {!$in_list} {
      fail $line
    }
    continue
  }
  set name [string trim $line]
  if {!$in_list || $name eq ""} {
    continue
  }
  set iterm [[ord::get_db_block] findITerm [string map {[ \\[ ] \\]} $name]]
  if {$iterm ne "NULL" && [$iterm getNet] eq "NULL"} {
    incr unstitched
  } elseif {$name in $clock_ports} {
    puts "  ok   $name is the source of a generated clock"
  } else {
    lappend endpoints $name
  }
}
if {[llength $endpoints]} {
  fail "[llength $endpoints] unconstrained endpoints, e.g. [lrange $endpoints 0 4]"
} else {
  puts "  ok   check_setup is clean ($unstitched open scan inputs not yet stitched)"
}

# Check the macros
set block [ord::get_db_block]
set core [$block getCoreArea]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {![$inst isBlock]} {
    continue
  }
  lappend macros $inst
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "$name: placement status [$inst getPlacementStatus]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "$name lies outside the core"
  }
  lassign [$inst getLocation] x y
  if {$x % $grid || $y % $grid} {
    fail "$name is off the manufacturing grid"
  }
  if {[$inst getOrient] ni {R0 MX}} {
    fail "$name has orientation [$inst getOrient]"
  }
}
foreach first $macros {
  foreach second $macros {
    if {[$first getId] >= [$second getId]} {
      continue
    }
    set a [$first getBBox]
    set b [$second getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      fail "[$first getName] overlaps [$second getName]"
    }
  }
}
puts "  ok   [llength $macros] macros checked"

# Check the supply pins
set open_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr open_pins
      if {$open_pins <= 5} {
        puts "       [$inst getName]/[[$iterm getMTerm] getName] has no net"
      }
    }
  }
}
if {$open_pins} {
  fail "$open_pins supply pins without a net"
} else {
  puts "  ok   every supply pin is on a net"
}
# Cells are on their rows only after detailed placement, so a database from global placement
# has its grid checked without the cells.
set legal [expr {![catch {check_placement} message]}]
set grid_options [expr {$legal ? {} : {-floorplanning}}]
foreach net {VDD VSS} {
  set status [catch {
    with_output_to_variable grid_log {
      check_power_grid -net $::net {*}$::grid_options
    }
  } message]
  if {$status || [regexp {WARNING PSM|ERROR PSM} $grid_log] || ![regexp {All shapes on net \S+ are connected} $grid_log]} {
    fail "$net grid: [string trim [string range "$message $grid_log" 0 400]]"
  } else {
    puts "  ok   $net grid is connected[expr {$legal ? ", cells included" : " (cells not yet on their rows)"}]"
  }
}

if {$failures} {
  puts "check_placed: $failures failed in mode $mode"
  exit 1
}
puts "check_placed: mode $mode clean"

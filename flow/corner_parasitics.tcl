# Parasitics of the engineering-change stages: each corner's capacitance, and the extraction
# that belongs to each stage's database

# Read an extraction with each corner's capacitance
# The SPEF's capacitance unit carries the factor, so the file is otherwise read as written.
proc read_corner_parasitics {spef} {
  foreach {corner factor} {slow 1.12 fast 0.88} {
    set input [open $spef]
    set text [read $input]
    close $input
    if {![regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $factor PF" text]} {
      error "read_corner_parasitics: no *C_UNIT 1 PF line in $spef"
    }
    set scaled [file rootname $spef].$corner.spef
    set output [open $scaled w]
    puts -nonewline $output $text
    close $output
    read_spef -corner ${::SIGNOFF_MODE}_$corner $scaled
  }
}

# The extraction that belongs to the repair stage's database
# If the repair stage kept the routed database, its views are those of the final stage.
proc repair_stage_extraction {} {
  set build $::env(FLOW_BUILD)
  if {![catch {exec cmp -s $build/7_eco.odb $build/6_final.odb}]} {
    return $build/reports/6_final.spef
  }
  return $build/reports/7_eco.spef
}

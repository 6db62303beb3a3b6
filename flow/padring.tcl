# Pad ring

source flow/common.tcl
open_stage 2_1_floorplan {slow fast} 0
set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die dx]]
set die_height [ord::dbu_to_microns [$die dy]]

# Connect the pad supplies
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground

# Create the pad rows
# The bond pad (70 um) and the seal ring (70 um) lie outside the pad cells.
set pad_pitch 100.0
set pad_offset 140.0
make_fake_io_site -name IOLibSite -width 1 -height 180
make_fake_io_site -name IOLibCSite -width 180 -height 180
make_io_sites -horizontal_site IOLibSite -vertical_site IOLibSite -corner_site IOLibCSite \
  -offset $pad_offset

# Pad order on each side
# West and east run south to north, north and south run west to east. A dash leaves a slot
# free. The sample pads are centred on adc_clk and the readout pads on ro_clk, both at
# mid-height. North and south carry their core supply pairs on the western half, because the
# west edge has no core supply.
set west [list u_pad_iovss_west0 u_pad_push_in]
for {set bit 0} {$bit < 12} {incr bit} {
  lappend west u_pad_adc_data_$bit
}
lappend west u_pad_adc_clk
for {set bit 12} {$bit < 24} {incr bit} {
  lappend west u_pad_adc_data_$bit
}
lappend west u_pad_iovdd_west0

set east [list u_pad_vss_east0 u_pad_vdd_east0 u_pad_iovss_east0 u_pad_ro_last]
for {set bit 0} {$bit < 8} {incr bit} {
  lappend east u_pad_ro_data_$bit
}
lappend east u_pad_ro_clk
for {set bit 8} {$bit < 16} {incr bit} {
  lappend east u_pad_ro_data_$bit
}
lappend east u_pad_ro_valid u_pad_iovdd_east0 u_pad_vdd_east1 u_pad_vss_east1

set north [list u_pad_vdd_north0 u_pad_vss_north0 - - u_pad_vdd_north1 u_pad_vss_north1 - - \
  u_pad_iovdd_north0 u_pad_clk u_pad_rst_n u_pad_spi_sclk u_pad_spi_cs_n u_pad_spi_mosi \
  u_pad_spi_miso u_pad_iovss_north0]

set south [list u_pad_vdd_south0 u_pad_vss_south0 - - u_pad_vdd_south1 u_pad_vss_south1 - - \
  u_pad_iovdd_south0 u_pad_tck u_pad_tms u_pad_tdi u_pad_trst_n u_pad_test_mode u_pad_tdo \
  u_pad_irq u_pad_iovss_south0]

# Place the pads
# Positions are pad centres. place_pad takes the pad's lower edge along its row.
proc place_side {row pads first pitch} {
  set half_width 40.0
  set position $first
  foreach pad $pads {
    if {$pad ne "-"} {
      if {[[ord::get_db_block] findInst $pad] eq "NULL"} {
        error "padring: no pad instance $pad"
      }
      place_pad -row $row -location [expr {$position - $half_width}] $pad
    }
    set position [expr {$position + $pitch}]
  }
}
set west_first [expr {$die_height / 2.0 - [lsearch $west u_pad_adc_clk] * $pad_pitch}]
set east_first [expr {$die_height / 2.0 - [lsearch $east u_pad_ro_clk] * $pad_pitch}]
set north_first 400.0
place_side IO_WEST $west $west_first $pad_pitch
place_side IO_EAST $east $east_first $pad_pitch
place_side IO_NORTH $north $north_first $pad_pitch
place_side IO_SOUTH $south $north_first $pad_pitch

# Check that every pad is placed
foreach inst [$block getInsts] {
  if {[string match "sg13g2_IOPad*" [[$inst getMaster] getName]] && ![$inst isFixed]} {
    error "padring: [$inst getName] has no slot in the pad order"
  }
}

# Fill the ring
# Fillers also separate supply pads from their neighbours, which the kit's rules need.
place_corners sg13g2_Corner
set fillers {sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 sg13g2_Filler1000
  sg13g2_Filler400 sg13g2_Filler200}
foreach row {IO_NORTH IO_EAST IO_SOUTH IO_WEST} {
  place_io_fill -row $row {*}$fillers
}
connect_by_abutment

# Place the bond pads
place_bondpad -bond bondpad_70x70 u_pad_* -offset {5.0 -70.0}
remove_io_rows
protect_cells 0 1
global_connect

save_stage 2_2_padring

# Darlingtonia-HIST constraints, all modes

if {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} else {
  set mode func
}
if {$mode ni {func scan_shift scan_capture bist}} {
  error "darlingtonia.sdc: unknown mode $mode"
}
if {![info exists ::clock_tree_built]} {
  set ::clock_tree_built 0
}
set functional [expr {$mode in {func bist}}]

# Core clock
if {$mode eq "scan_shift"} {
  create_clock -name clk -period 50.0 [get_ports clk]
} else {
  create_clock -name clk -period 9.708 [get_ports clk]
}

# ADC clock
if {$functional} {
  create_clock -name adc_clk -period 10.0 [get_ports adc_clk]
}

# JTAG clock
create_clock -name tck -period 100.0 [get_ports tck]

# Readout clock
# The toggle register drives the ro_clk pad directly, so the divided clock is defined on the
# port that the FPGA sees.
if {$functional} {
  create_generated_clock -name ro_clk -source [get_ports clk] -divide_by 2 [get_ports ro_clk]
}

# Clock quality
set_clock_uncertainty -setup 0.3 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Test control
# The raw test_mode pad selects the test muxes (ADC clock, reset bypass, scan-out), so each mode
# holds it: 0 in func and bist, 1 in both scan modes.
set_case_analysis [expr {$functional ? 0 : 1}] [get_ports test_mode]

# The scan enable is a TAP register bit gated by test_mode, held for the mode: 1 only while
# the chains shift.
set scan_enable_pin [get_pins -of_objects [get_cells -hierarchical *u_scan_enable] -filter "direction == output"]
set_case_analysis [expr {$mode eq "scan_shift" ? 1 : 0}] $scan_enable_pin

# Scan data pins
# The kit's scan flops check setup on their scan-data pin whatever the scan enable is, and case
# analysis cannot remove those checks. Outside scan shift the scan enable is held at 0 (it is the
# TAP's request ANDed with the test_mode pad), so the flops never select scan data, and sign-off's
# equivalence check proves the netlist with test_mode at 0 equal to the RTL, which has no scan
# paths. An assertion in test_control checks in every bench run that the scan enable is low
# whenever test_mode is. Hold on these pins stays checked in every mode.
# Only paths within one clock are cut, so the scan paths that cross between the clk and ADC
# trees through a lockup latch keep the crossing's bound below.
if {$mode ne "scan_shift"} {
  set_false_path -setup -from [get_clocks clk] \
    -to [get_pins -of_objects [all_registers -clock clk -edge_triggered] -filter "name == SCD"]
  if {$functional} {
    set_false_path -setup -from [get_clocks adc_clk] \
      -to [get_pins -of_objects [all_registers -clock adc_clk -edge_triggered] -filter "name == SCD"]

    # Bound the scan-in pins at the chain heads. They are sample pins timed against adc_clk here,
    # so the 4.8 ns crossing bound would count the sample window and the input pad against a
    # path that the scan enable holds off.
    set_max_delay -ignore_clock_latency -from [get_ports {adc_data[*]}] \
      -to [get_pins -of_objects [all_registers -clock clk -edge_triggered] -filter "name == SCD"] 9.0
  }
}

# Board
set board_inputs [all_inputs]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X -input_transition_rise 1.0 \
  -input_transition_fall 1.0 $board_inputs
set_load 5.0 [all_outputs]
set_max_fanout 8 [current_design]

# Output pads
# The board load exceeds the pad cells' own capacitance limits, while their delay tables
# reach 10 pF (4 mA) and 15 pF (16 mA), so their pad pins are held to the tables' range.
set_max_capacitance 15.0 [get_pins -of_objects [get_cells u_pad_ro_*] -filter "name == pad"]
set_max_capacitance 10.0 [get_pins -of_objects [get_cells {u_pad_spi_miso u_pad_irq u_pad_tdo}] -filter "name == pad"]

# Samples and push marker
set sample_ports [get_ports {adc_data[*] push_in}]
if {$functional} {
  set_input_delay -clock adc_clk -max 4.5 $sample_ports
  set_input_delay -clock adc_clk -min 1.0 $sample_ports
} elseif {$mode eq "scan_shift"} {
  # Tester budget in shift: inputs change 5 to 10 ns after the clk edge at its pin.
  set_input_delay -clock clk -max 10.0 $sample_ports
  set_input_delay -clock clk -min 5.0 $sample_ports
} else {
  # Tester budget in capture: inputs change 3.0 to 4.5 ns after the clk edge at its pin.
  set_input_delay -clock clk -max 4.5 $sample_ports
  set_input_delay -clock clk -min 3.0 $sample_ports
}

# Readout bus
set readout_ports [get_ports {ro_data[*] ro_valid ro_last}]
if {$functional} {
  set_output_delay -clock ro_clk -max 8.0 $readout_ports
  set_output_delay -clock ro_clk -min 0.0 $readout_ports

  # The readout output registers load only on the clk edge on which ro_clk falls, but the timer
  # also launches them on the edge where ro_clk rises and checks a zero-cycle hold there. Move
  # the hold check one clk period on; the testbench asserts that these ports change only when
  # ro_clk falls.
  set_multicycle_path -hold 1 -from [get_clocks clk] -to $readout_ports

} else {
  # Tester budget: scan-out on ro_data[7:0] and the other readout pins are strobed 10 ns
  # before the next clk edge in shift. In capture the tester compares them 1.5 ns after the next
  # clk edge at the pin, because the pin follows the whole clk tree and the 16 mA pad into 5 pF;
  # a value launched on that edge reaches the pin about 3 ns after it at the fast corner.
  set strobe [expr {$mode eq "scan_shift" ? 10.0 : -1.5}]
  set hold_strobe [expr {$mode eq "scan_shift" ? 0.0 : -1.5}]
  set_output_delay -clock clk -max $strobe [get_ports {ro_data[*] ro_valid ro_last ro_clk}]
  set_output_delay -clock clk -min $hold_strobe [get_ports {ro_data[*] ro_valid ro_last ro_clk}]
}

# JTAG
set_input_delay -clock tck -max 40.0 [get_ports {tdi tms}]
set_input_delay -clock tck -min 0.0 [get_ports {tdi tms}]
set_output_delay -clock tck -max 40.0 [get_ports tdo]
set_output_delay -clock tck -min 0.0 [get_ports tdo]

# Asynchronous inputs
# SPI is oversampled by clk through two-stage synchronizers. Bound the pad-to-first-stage delay
# to half a core period so that the three lines keep their order.
set spi_ports [get_ports {spi_sclk spi_cs_n spi_mosi}]
set reset_ports [get_ports {rst_n trst_n}]
# The timer bounds an input only from a clocked arrival, so each starts at its pin at 0 against
# the clock that samples it.
set_input_delay -clock clk 0.0 [concat $spi_ports [get_ports rst_n]]
set_input_delay -clock tck 0.0 [get_ports trst_n]
set_max_delay -ignore_clock_latency -from $spi_ports 4.8
# The SPI lines have no clock at the board, so they have no hold check.
set_false_path -hold -from $spi_ports

# The resets assert asynchronously and are released through synchronizers. Bound their spread
# from the pad to every reset pin that they reach directly.
set_max_delay -ignore_clock_latency -from $reset_ports 8.0
# The reset pads have no clock at the board, so they have no hold check.
set_false_path -hold -from $reset_ports

# Slow status outputs
# spi_miso changes only after a falling SCLK edge seen through the synchronizers and irq is a
# level, so both are bounded from their registers to the pad and have no board clock.
set status_ports [get_ports {spi_miso irq}]
set_output_delay -clock clk 0.0 $status_ports
set_max_delay -ignore_clock_latency -to $status_ports 8.0
# No board clock samples these outputs, so they have no hold check.
set_false_path -hold -to $status_ports

# Clock domain crossings
if {$functional} {
  # The sample FIFO passes Gray pointers through synchronizers and holds each word until its
  # pointer has crossed. Bound each crossing to half a clk period, so that the bits of a pointer
  # arrive well within one period of each other.
  set_max_delay -ignore_clock_latency -from [get_clocks adc_clk] -to [get_clocks clk] 4.8
  set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks adc_clk] 4.8
  # The FIFO's crossings are resampled, so they have no hold check.
  set_false_path -hold -from [get_clocks adc_clk] -to [get_clocks clk]
  set_false_path -hold -from [get_clocks clk] -to [get_clocks adc_clk]
}

# The BIST request and acknowledge, and BIST done, cross between tck and clk through
# synchronizers, and the BIST status bits are captured only once done has crossed. Bound them
# to half a core period.
set_max_delay -ignore_clock_latency -from [get_clocks tck] -to [get_clocks clk] 4.8
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks tck] 4.8
# The TAP crossings are resampled, so they have no hold check.
set_false_path -hold -from [get_clocks tck] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks tck]

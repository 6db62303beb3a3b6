include = "signoff/darlingtonia.limits.toml"
design = "design.json"

# Flow build folder (signoff run ... -D layout=NAME for another one under build/)
[vars]
layout = "flow"

[files]
synth = "build/$layout/synth/darlingtonia.v"
odb = "build/$layout/final/darlingtonia.odb"
gds = "build/$layout/final/darlingtonia.gds"

# Pad cells have their own Liberty at each corner
[[corner]]
name = "slow_1p08V_125C"
role = "slow"
extra_lib = ["$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
role = "typical"
extra_lib = ["$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
extra_lib = ["$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

[[mode]]
name = "func"
sdc = ["constraints/darlingtonia.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/darlingtonia.sdc"]

[[mode]]
name = "scan_capture"
sdc = ["constraints/darlingtonia.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/darlingtonia.sdc"]

# Design-rule decks: the kit's main rules and density. The extra-rule decks are left out, as at a
# release of over 10,000 cells: on this 9.3 mm2 die two of them (the maximal rules and the
# latch-up rules) had no result after 65 and after 99 minutes, while the other four were clean.
[decks]
extra_rules = false

# Power over the sustained accumulation only, from the launch of the first record's
# first word to the launch of the end-of-accumulation marker
[power]
workload = "test=workload"
from_ns = "sustained_start_ns"
to_ns = "sustained_end_ns"

# Board model: drive and load of every pin
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 5000

# Tester budgets for scan-in and scan-out, against clk at the pins
[[timing.port]]
name = ["adc_data*", "push_in"]
modes = ["scan_shift"]
input_ns = [5.0, 10.0]

[[timing.port]]
name = ["adc_data*", "push_in"]
modes = ["scan_capture"]
input_ns = [3.0, 4.5]

[[timing.port]]
name = ["ro_data*", "ro_valid", "ro_last", "ro_clk"]
modes = ["scan_shift"]
output_ns = [0.0, 10.0]

[[timing.port]]
name = ["ro_data*", "ro_valid", "ro_last", "ro_clk"]
modes = ["scan_capture"]
output_ns = [-1.5, -1.5]

# Output pads drive the board
[[timing.macro_pin]]
name = ["u_pad_ro_*/pad", "u_pad_spi_miso/pad", "u_pad_irq/pad", "u_pad_tdo/pad"]
reason = "the board's 5 pF exceeds the pad cells' own capacitance limits (0.66 and 2.1 pF), while their delay tables reach 10 pF (4 mA) and 15 pF (16 mA)"

# Scan flops, chains and lockup latches are added in the layout flow
[[inserted]]
hold = { test_mode = 0, "sg13g2_slgcp_1/SCE" = 0 }
stage = "layout"
reason = "scan replacement and chain stitching are done on the placed database; with test_mode at 0 the scan enable, the clock gates' test pins and the scan-out multiplexers are in functional mode"

# Lockup latches where a chain passes between the clk and ADC-domain trees
[[allow]]
what = "latch"
names = ["u_core/u_scan_lockup_*"]
reason = "each lockup latch holds the last flop of one clock tree's segment for half a cycle, so that shift hold is met where a chain passes to the other tree"

# Clock-domain crossings

# Resets
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core.u_test_control.u_reset_core.u_sync.stage", "u_core.u_test_control.u_reset_adc.u_sync.stage"]
modes = ["func", "bist"]
reason = "rst_n asserts every clk and ADC-domain register asynchronously and is released through a two-stage synchronizer in each of the two domains"

[[crossing]]
scheme = "reset"
from = ["trst_n"]
to = ["u_core.u_test_control.u_reset_tap.u_sync.stage"]
modes = ["func", "bist"]
reason = "trst_n asserts the TAP asynchronously, as IEEE 1149.1 allows, and is released through a two-stage synchronizer on tck"

# Resets in scan capture
[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["scan_capture"]
reason = "with test_mode at 1 the reset synchronizers are bypassed, so the rst_n pad reaches every clk and ADC-domain reset pin and, through the clock-gate enables, the gates' latches. Scan patterns must hold rst_n steady across the capture pulses and change it only while clk is stopped."

[[crossing]]
scheme = "other"
from = ["trst_n"]
modes = ["scan_capture"]
reason = "with test_mode at 1 the TAP's reset synchronizer is bypassed too, so trst_n reaches the TAP registers directly. The TAP switches the scan enable between shift and capture, so scan patterns must release trst_n before they load the SCAN instruction and keep it high until test_mode falls."

# SPI port
[[crossing]]
scheme = "synchroniser"
from = ["spi_sclk"]
to = ["u_core.u_spi_slave.u_sclk_sync.stage"]
reason = "SCLK is oversampled by clk through a two-stage synchronizer, and the frame logic acts only on the edges of the synchronized copy"

[[crossing]]
scheme = "synchroniser"
from = ["spi_cs_n"]
to = ["u_core.u_spi_slave.u_cs_n_sync.stage"]
reason = "chip select passes a two-stage synchronizer that resets to 1 (deselected), and frames start and end on its synchronized edges"

[[crossing]]
scheme = "synchroniser"
from = ["spi_mosi"]
to = ["u_core.u_spi_slave.u_mosi_sync.stage"]
reason = "MOSI passes a two-stage synchronizer matched to the one on SCLK. The host changes it on the falling SCLK edge, so it has been steady for at least 45 ns when the synchronized rising edge takes it."

# Sample pads
[[crossing]]
scheme = "other"
from = ["adc_data"]
to = ["u_core.u_sample_fifo.entry"]
modes = ["func", "bist"]
reason = "the samples are source-synchronous with adc_clk and timed against it by their input delays. The only maximum delay from these pins bounds the scan-in paths to the chain heads, which the scan enable holds off in this mode, and that bound alone marks the pins as asynchronous."

# Sample FIFO
[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_adc_capture.write_pointer_gray"]
to = ["u_core.u_sample_fifo.g_write_pointer_sync*.u_sync.stage"]
reason = "the write pointer crosses to clk in Gray code, one bit changing per adc_clk edge, through a two-stage synchronizer a bit. The SDC bounds each bit to half a clk period, so the bits arrive well within one period of each other."

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_sample_fifo.read_pointer_gray"]
to = ["u_core.u_adc_capture.g_read_pointer_sync*.u_sync.stage"]
reason = "the read pointer crosses to the ADC domain in Gray code, one bit changing per clk edge, through a two-stage synchronizer a bit. The SDC bounds each bit to half a clk period, so the bits arrive well within one period of each other."

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_adc_capture.overflow_request"]
to = ["u_core.u_sample_fifo.u_overflow_sync.stage"]
reason = "the overflow request is a level held until its acknowledge returns (four-phase handshake), synchronized into clk in two stages, so no overflow is lost"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_sample_fifo.u_overflow_sync.stage"]
to = ["u_core.u_adc_capture.u_acknowledge_sync.stage"]
reason = "the overflow acknowledge is the synchronized request level, returned to the ADC domain through a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_sample_fifo.entry"]
to = ["u_core.u_sample_fifo.word_data"]
reason = "an entry is written on the adc_clk edge that advances the write pointer, and word_data loads it only while the synchronized write pointer shows the FIFO not empty, two clk edges or more after the write"

# BIST handshake and status
[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_jtag_tap.bist_request"]
to = ["u_core.u_test_control.u_bist_request_sync.stage"]
reason = "the start request is a tck level held until its acknowledge returns, brought into clk by a two-stage synchronizer that resets to 1. A start is its rising edge, so a reset of either side alone starts nothing."

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_test_control.u_bist_request_sync.stage"]
to = ["u_core.u_jtag_tap.u_acknowledge_sync.stage"]
reason = "the acknowledge is the synchronized request level, returned to tck through a two-stage synchronizer that resets to 1"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_mbist_controller.bist_done"]
to = ["u_core.u_jtag_tap.u_done_sync.stage"]
reason = "done crosses to tck through a two-stage synchronizer. It is set two clk cycles after the last change of pass, refused and the fail bits."

[[crossing]]
scheme = "qualified"
from = ["u_core.u_mbist_controller.bist_pass", "u_core.u_mbist_controller.bist_refused", "u_core.u_mbist_controller.bist_fail"]
to = ["u_core.u_jtag_tap.status_shift"]
reason = "pass, refused and the fail bits hold still while done is 1, and Capture-DR of BIST_STATUS loads them only while the synchronized done is 1 and no start request is in flight, else it loads 0"

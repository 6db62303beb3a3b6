Darlingtonia-HIST interface
===========================

Darlingtonia-HIST sits between a 400 MS/s 6-bit ADC on its west side and the acquisition FPGA on its east side. You configure it over SPI, start an accumulation, and after the programmed number of pushes it sends every bin of the spectrum, corrected for dead time, to the FPGA. This document gives what you see at the pins and in the registers, in enough detail to write a testbench from it.

Pins
----

The pad numbers, supply pads and bond-pad positions are in the pinout (``doc/pinout.rst``), which is generated from the final layout. All signal pins are 3.3 V I/O cells of the kit. Inputs use sg13g2_IOPadIn, the readout bus sg13g2_IOPadOut16mA, ``spi_miso`` and ``irq`` sg13g2_IOPadOut4mA and ``tdo`` sg13g2_IOPadTriOut4mA.

.. list-table::
   :header-rows: 1

   * - Pin
     - Side
     - Direction
     - Clock
     - Function
   * - ``adc_data[23:0]``
     - west
     - in
     - ``adc_clk``
     - four 6-bit samples a word, lane ``k`` on ``adc_data[6k+5:6k]``, lane 0 earliest; ``adc_data[7:0]`` are scan-in of chains 0 to 7 in test mode
   * - ``push_in``
     - west
     - in
     - ``adc_clk``
     - push marker, sampled with the word
   * - ``adc_clk``
     - west
     - in
     - 
     - 100 MHz ADC clock, forwarded with the samples
   * - ``ro_data[15:0]``
     - east
     - out
     - ``ro_clk``
     - readout words; ``ro_data[7:0]`` are scan-out of chains 0 to 7 in test mode
   * - ``ro_clk``
     - east
     - out
     - 
     - ``clk`` divided by 2, forwarded with the data
   * - ``ro_valid``
     - east
     - out
     - ``ro_clk``
     - a readout word is on ``ro_data``
   * - ``ro_last``
     - east
     - out
     - ``ro_clk``
     - the last word of the last bin
   * - ``clk``
     - north
     - in
     - 
     - 103 MHz core clock (20 MHz during scan shift)
   * - ``rst_n``
     - north
     - in
     - async
     - core reset, active low
   * - ``spi_sclk``, ``spi_cs_n``, ``spi_mosi``
     - north
     - in
     - async
     - SPI mode 0 register port, up to 10 MHz
   * - ``spi_miso``
     - north
     - out
     - ``clk``
     - SPI read data
   * - ``tck``, ``tms``, ``tdi``
     - south
     - in
     - ``tck``
     - IEEE 1149.1 test access port, TCK up to 10 MHz
   * - ``trst_n``
     - south
     - in
     - async
     - TAP reset, active low
   * - ``tdo``
     - south
     - out (tri-state)
     - ``tck``
     - TAP data out, driven in Shift-IR and Shift-DR
   * - ``test_mode``
     - south
     - in
     - static
     - 1 selects scan and test clocking; 0 in normal operation and BIST
   * - ``irq``
     - south
     - out
     - ``clk``
     - interrupt, active high

Supplies are ``VDD`` and ``VSS`` for the core (six pads each, on the east, north and south sides) and ``IOVDD`` and ``IOVSS`` for the I/O ring (one pair on each side).

Clocks and resets
-----------------

``clk`` runs at 103 MHz (9.708 ns). ``adc_clk`` runs at 100 MHz and is asynchronous to ``clk``. Because ``clk`` is faster, the sample FIFO never fills in normal operation. ``tck`` is asynchronous to both. ``ro_clk`` is ``clk`` divided by 2 and runs without a break whenever the core is out of reset, also between readouts, so a PLL on the FPGA side keeps its lock.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum low time
     - What it does
   * - ``rst_n``
     - 40 ns (four ``adc_clk`` periods)
     - Resets every ``clk`` and ADC-domain register, aborts accumulation, readout and BIST, clears the BIST result, empties the FIFO and returns all registers to their reset values. ``ro_clk`` is low while it is asserted. After release the banks are cleared (1,024 cycles, state clearing) and the part goes idle.
   * - ``trst_n``
     - 100 ns (one TCK period)
     - Puts the TAP in Test-Logic-Reset with IDCODE selected, clears the scan enable and a pending BIST request. A running BIST continues, and its result stays readable.

Test-Logic-Reset entered through TMS has the same effect as ``trst_n``. The release of ``trst_n`` is synchronized to TCK, so the TAP stays in Test-Logic-Reset for the first two rising edges of TCK after ``trst_n`` rises. Hold TMS at 1 for those two edges, as IEEE 1149.1 recommends around the release, and the TAP then follows TMS from the third edge. Both resets are asserted asynchronously and released through synchronizers. While a reset is asserted, the logic behind it accepts nothing. A frame whose ``spi_cs_n`` falls while ``rst_n`` is low is ignored, one whose ``spi_cs_n`` falls within four ``clk`` cycles after the release may be ignored, and a later one is taken. TAP shifts are ignored while ``trst_n`` is low, and samples are dropped.

The front end holds each word until the next one arrives, so ``adc_clk`` must keep running until the word after the end-of-accumulation marker has been captured.

SPI register port
-----------------

The port is SPI mode 0 (CPOL = 0, CPHA = 0). ``spi_sclk``, ``spi_cs_n`` and ``spi_mosi`` are oversampled by ``clk``, so SCLK high and low times must each be at least 45 ns, and ``spi_cs_n`` must stay high for at least 100 ns between frames. ``spi_cs_n`` must fall at least 25 ns before the first rising edge of SCLK and rise at least 25 ns after the last.

A frame is 40 bits, MSB first, sampled on the rising edge of SCLK while ``spi_cs_n`` is low.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 39
     - 1 for a read, 0 for a write
   * - 38:32
     - register address
   * - 31:0
     - write data (ignored in a read)

A write takes effect when the 40th bit has been received. A frame that ends with fewer than 40 bits is discarded, and bits after the 40th are ignored. In a read, the register is captured when the last address bit has been received, and ``spi_miso`` presents data bit 31 after the next falling edge of SCLK, so you sample bit 31 on the 9th rising edge and the remaining bits on the following rising edges. ``spi_miso`` is 0 outside the data phase of a read. Reads have no side effects.

``spi_miso`` changes at most three ``clk`` periods plus 12.8 ns (41.9 ns) after the falling edge of SCLK at the pin. In a read, keep SCLK low for that time plus your board's delay and your input setup time.

Registers
---------

All registers are 32 bits wide. Unused bits read 0 and ignore writes. An unknown address reads 0 and ignores writes.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - ID
     - RO
     - 0xD47A_01NN
     - [31:16] 0xD47A, [15:8] version 0x01, [7:0] number of banks
   * - 0x01
     - CONTROL
     - WO, reads 0
     - 
     - [0] START, [1] ABORT; write 1 to act, ABORT wins if both are 1
   * - 0x02
     - STATUS
     - RO
     - 1 after reset
     - [1:0] state (0 idle, 1 clearing, 2 accumulating, 3 readout), [2] reciprocal busy, [3] BIST running, [4] configuration locked, [5] armed (accumulating and the first push seen)
   * - 0x03
     - EVENTS
     - R/W1C
     - 0
     - [0] readout done, [1] write to a locked register refused, [2] P = 0 refused, [3] START refused, [4] FIFO overflow
   * - 0x04
     - IRQ_ENABLE
     - RW
     - 0
     - bit ``k`` enables EVENTS bit ``k`` onto ``irq``
   * - 0x05
     - PUSHES
     - RW, locked
     - 1
     - [20:0] P, the number of pushes to accumulate, 1 to 2,097,151
   * - 0x06
     - START_DELAY
     - RW, locked
     - 0
     - [15:0] samples after the push marker before bin 0
   * - 0x07
     - BIN_WIDTH
     - RW, locked
     - 0
     - [1:0] 0, 1, 2 or 3 for 1, 2, 4 or 8 samples a bin
   * - 0x08
     - BASELINE
     - RW, locked
     - 0
     - [5:0] subtracted from every sample
   * - 0x09
     - THRESHOLD
     - RW, locked
     - 0
     - [5:0] an arrival must exceed it
   * - 0x0A
     - RECORDS
     - RO
     - 0
     - [20:0] records counted in the current or last accumulation
   * - 0x0B
     - DROPPED
     - RO
     - 0
     - [31:0] arrivals found from the end-of-accumulation marker's word until the readout ends, saturating
   * - 0x0C
     - RECIPROCAL
     - RO
     - 0xFFFF_FFFF
     - [31:0] R, the reciprocal of P
   * - 0x0D
     - RECIP_SHIFT
     - RO
     - 1
     - [4:0] s, the bit length of P

``irq`` is the registered OR of EVENTS[k] AND IRQ_ENABLE[k] over all bits. Clear an event by writing 1 to its EVENTS bit.

Normal operation
----------------

1. Write PUSHES, START_DELAY, BIN_WIDTH, BASELINE and THRESHOLD. Each write of PUSHES forms the reciprocal of P in about 34 cycles, with STATUS[2] set meanwhile.
2. Write CONTROL with START. The part clears RECORDS, DROPPED and EVENTS[0], locks the configuration, clears all banks (1,024 cycles, state clearing) and starts accumulating.
3. The first push marker after the clear opens record 1. Pushes 1 to P open records 1 to P. Push P + 1 is the end-of-accumulation marker.
4. The readout follows at once. Every bin is sent in order, corrected for dead time, and left at 0.
5. After the last word, EVENTS[0] is set, the configuration is unlocked and the part is idle. Set IRQ_ENABLE[0] to be told by ``irq``.

Samples, arrivals and bins
--------------------------

Each rising edge of ``adc_clk`` captures one word of four samples and the push marker, the word that the ADC launched on the rising edge before. The core reads the words in order, and a cycle in which the FIFO is empty contributes no sample. The rules below are those of the reference model (``model/histogram.py``).

1. Baseline: ``v = max(sample - BASELINE, 0)``.
2. Arrival: sample ``i`` of the stream is an arrival when ``v(i) > THRESHOLD``, ``v(i) > v(i+1)`` and the last change of value up to sample ``i`` was a rise (the nearest ``j <= i`` with ``v(j) != v(j-1)`` has ``v(j) > v(j-1)``). The neighbours of lanes 0 and 3 are taken from the previous and next words, and the trend is carried across words, FIFO-empty cycles and records. After a reset the stream starts as if preceded by a 0 with no rise. A plateau that a rise reaches and a fall leaves therefore gives one arrival, on its last sample, and a flat step on a rising edge gives none.
3. Push: a word with ``push_in`` = 1 whose previous word had ``push_in`` = 0. Lane 0 of that word is sample index 0 of the record.
4. Bin: with ``j`` the sample index within the record (saturating at 2^18 - 1), an arrival with ``j`` < START_DELAY drops, otherwise its bin is ``(j - START_DELAY) >> BIN_WIDTH``, and a bin at or above the number of bins (1,024 times the number of banks) drops.
5. Merge: arrivals of one word in one bin give one count. Within a record, an arrival whose bin is not above the highest bin already counted in that record drops. Each bin therefore gets at most one count a record, and no count exceeds P.
6. Arrivals before the first push, in the end-of-accumulation marker's word and after it are not counted. Those from the marker's word until the readout ends are counted in DROPPED. A push marker during readout opens no record.

Readout
-------

The readout starts when the end-of-accumulation marker has passed the bank steering, so every earlier arrival is counted. Bins leave in order from bin 0, one every four ``clk`` cycles, as two 16-bit words.

.. list-table::
   :header-rows: 1

   * - Word
     - ``ro_data``
     - ``ro_valid``
     - ``ro_last``
   * - first of bin ``b``
     - result[31:16]
     - 1
     - 0
   * - second of bin ``b``
     - result[15:0]
     - 1
     - 1 for the last bin only

The words change only on the ``clk`` edge on which ``ro_clk`` falls, so you sample them on the rising edge of ``ro_clk``. Between readouts ``ro_valid`` and ``ro_data`` are 0 and ``ro_clk`` keeps running.

The result is 24.8 fixed point (unsigned, 24 integer bits and 8 fraction bits) of the corrected count ``-P ln(1 - n/P)`` for a raw count ``n``:

.. list-table::
   :header-rows: 1

   * - Raw count
     - Result
   * - ``n`` = 0
     - 0
   * - 0 < ``n`` < P
     - the correction, within the accuracy that the specification states, saturated at 0xFFFF_FFFF
   * - ``n`` >= P
     - 0xFFFF_FFFF

The first corrected bin reaches the east pins at most 32 ``clk`` cycles after the end-of-accumulation marker's word leaves the ADC (the span is defined in the specification).

Test access port
----------------

The TAP follows IEEE 1149.1 with a 4-bit instruction register. Capture-IR loads 0001. TDO changes on the falling edge of TCK.

.. list-table::
   :header-rows: 1

   * - IR
     - Instruction
     - Data register
   * - 0001
     - IDCODE (selected after reset)
     - 32 bits, 0x10D4_7001 (version 1, part 0x0D47, manufacturer 0)
   * - 0010
     - SCAN
     - 1 bit, the scan enable, effective only while ``test_mode`` = 1. Capture-DR loads the scan enable request
   * - 0011
     - BIST_CTRL
     - 1 bit, Update-DR with 1 requests a BIST start. Capture-DR loads 1 while a request is pending or ``rst_n`` is low. Around the edges of ``rst_n`` the value can lag by up to three TCK cycles
   * - 0100
     - BIST_STATUS
     - number of banks + 3 bits, bit 0 shifted out first
   * - 1111 and all others
     - BYPASS
     - 1 bit

BIST_STATUS bits are [0] done, [1] pass, [2] refused, and [3 + k] fail of bank ``k``. The bits are captured in Capture-DR. Pass, refused and the fail bits read 0 until done reads 1.

Memory BIST
-----------

BIST runs March C- on every bank at once: write 0 everywhere, then ascending read 0 and write 1, ascending read 1 and write 0, descending read 0 and write 1, descending read 1 and write 0, and a final read 0. Done is set 10,260 ``clk`` cycles after the request has passed its two-stage synchronizer on ``clk``, which is at most 10,263 cycles after Update-DR.

1. Make sure the part is idle (STATUS[1:0] = 0) and ``test_mode`` = 0.
2. Select BIST_CTRL and shift in 1. Update-DR requests the start.
3. Select BIST_STATUS and shift until done reads 1. Pass = 1 means every bank passed; otherwise the fail bits name the failing banks.

A request while the part is not idle is refused: done reads 1, refused reads 1 and pass reads 0. A request while BIST runs is ignored. A request is taken once, and neither reset alone starts BIST again. ``rst_n`` aborts a running BIST and clears its result. Done reaches TCK through a two-stage synchronizer, so for up to two TCK edges after ``rst_n`` a capture of BIST_STATUS can still read done = 1 with pass and every fail bit 0. Wait two TCK cycles after a reset before you read the status. The banks hold zeros after a BIST that passes, and every START clears them in any case.

Scan test
---------

With ``test_mode`` = 1 the ADC-domain logic runs from ``clk``, the reset synchronizers pass ``rst_n`` straight through, and clock gates are held open while the scan enable is set. Load IR SCAN and shift in 1 to set the scan enable, then shift the eight chains at up to 20 MHz on ``clk``, with scan-in on ``adc_data[7:0]`` and scan-out on ``ro_data[7:0]``. Shift 0 into SCAN for the capture cycles, which may run at 103 MHz.

The scan enable passes from the TCK domain to ``clk`` without a synchronizer, so ``clk`` must be stopped while the TAP updates SCAN. Hold ``rst_n`` steady through the capture pulses and ``trst_n`` high for the whole pattern set, because in test mode both reach their registers directly. The tester strobes scan-out 10 ns before the next ``clk`` edge at the pin in shift. In capture it changes the inputs 3.0 to 4.5 ns after a ``clk`` edge and compares the outputs 1.5 ns after the next ``clk`` edge at the pin, because an output follows the whole clock tree and the 16 mA pad into the board's 5 pF; the value that the next edge launches does not reach a pin sooner than that.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - write of PUSHES, START_DELAY, BIN_WIDTH, BASELINE or THRESHOLD from START until the readout ends or an ABORT
     - refused, value kept, EVENTS[1] set
   * - write of PUSHES = 0
     - refused, value kept, EVENTS[2] set; while locked, only EVENTS[1] is set
   * - write of PUSHES while the reciprocal forms
     - accepted, the reciprocal restarts with the new value
   * - START while the reciprocal forms, while not idle or while BIST runs
     - refused, EVENTS[3] set
   * - START and ABORT in one write
     - ABORT
   * - ABORT while idle, BIST running or not
     - ignored
   * - ABORT while clearing, accumulating or in readout
     - the accumulation or readout stops, the banks are cleared and the part goes idle. EVENTS[0] is not set, ``ro_last`` is not sent and the configuration is unlocked at once. The readout stops within a few cycles after the write takes effect and can stop after the upper word of a bin
   * - ABORT taking effect on the second ``clk`` edge before ``ro_clk`` rises for the word with ``ro_last``, or later
     - ignored, because that word can no longer be withdrawn. The readout ends, EVENTS[0] is set and the part goes idle
   * - BIST request while the sequencer is not idle
     - refused (done = 1, refused = 1)
   * - push marker during readout
     - ignored, its arrivals counted in DROPPED
   * - two arrivals of one word in one bin
     - one count
   * - SPI read of STATUS and TAP capture of BIST_STATUS at the same time
     - both are served; STATUS[3] and done come through different synchronizers, so they may disagree for up to three cycles of either clock, in either order
   * - FIFO full (only with ``clk`` slower than ``adc_clk``)
     - the word is dropped and EVENTS[4] is set

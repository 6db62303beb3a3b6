Darlingtonia-HIST integration notes
===================================

Darlingtonia-HIST is an ion-counting histogrammer for orthogonal time-of-flight mass spectrometers, built as one chip in IHP SG13G2. It takes four 6-bit samples from a 400 MS/s ADC on its west side in every 103 MHz core cycle, counts one arrival per ion into 9,216 time bins held in nine 1024x32 two-port SRAMs, and after the programmed number of pushes sends every bin, corrected for dead time, to the acquisition FPGA on its east side. You program it over SPI, and you test it through an IEEE 1149.1 TAP with full scan and a March C- memory BIST.

What you see at the pins and in the registers is specified in ``doc/interface.rst``, and the structure and budgets behind it in ``doc/specification.rst``.

Supplies and pads
-----------------

The die is 2,400 x 3,860 um with 78 pads, 58 for signals and 20 for supplies. Each side has its own I/O supply pair. The six core supply pairs sit two each on the east, north and south sides, and the west edge has none.

.. list-table::
   :header-rows: 1

   * - Side
     - Signals
     - Core pairs (``VDD``, ``VSS``)
     - I/O pairs (``IOVDD``, ``IOVSS``)
     - Pads
   * - West
     - ``adc_data[23:0]``, ``adc_clk``, ``push_in``
     - none
     - 1
     - 28
   * - East
     - ``ro_data[15:0]``, ``ro_clk``, ``ro_valid``, ``ro_last``
     - 2
     - 1
     - 25
   * - North
     - ``clk``, ``rst_n``, ``spi_sclk``, ``spi_cs_n``, ``spi_mosi``, ``spi_miso``
     - 2
     - 1
     - 12
   * - South
     - ``tck``, ``tms``, ``tdi``, ``trst_n``, ``test_mode``, ``tdo``, ``irq``
     - 2
     - 1
     - 13

The sign-off corners give the supply range that the design was timed over.

.. list-table::
   :header-rows: 1

   * - Corner
     - ``VDD`` (core)
     - ``IOVDD`` (pad ring)
     - Temperature
   * - slow
     - 1.08 V
     - 3.0 V
     - 125 C
   * - typical
     - 1.20 V
     - 3.3 V
     - 25 C
   * - fast
     - 1.32 V
     - 3.6 V
     - -40 C

All pad cells are the kit's 3.3 V I/O cells.

.. list-table::
   :header-rows: 1

   * - Pad cell
     - Used for
   * - sg13g2_IOPadIn
     - every input
   * - sg13g2_IOPadOut16mA
     - ``ro_data[15:0]``, ``ro_clk``, ``ro_valid``, ``ro_last``
   * - sg13g2_IOPadOut4mA
     - ``spi_miso``, ``irq``
   * - sg13g2_IOPadTriOut4mA
     - ``tdo``, driven only in Shift-IR and Shift-DR
   * - sg13g2_IOPadVdd, sg13g2_IOPadVss
     - core supply
   * - sg13g2_IOPadIOVdd, sg13g2_IOPadIOVss
     - I/O supply
   * - sg13g2_Corner, sg13g2_Filler10000 to sg13g2_Filler200
     - ring corners and fill

The pads stand at a 100 um pitch. A bond-pad cell (bondpad_70x70) is placed at the outer edge of each pad cell, and the pad cells sit 140 um inside the die edge, which leaves room for the bond pad and the seal ring. The sample pads are centred on ``adc_clk`` at mid-height of the west edge, and the readout pads on ``ro_clk`` at mid-height of the east edge. The north and south core pairs are on the western half of their edges. The pad ring is built by ``flow/padring.tcl``.

The pinout, with every pad's number, net, cell and bond-pad position, is ``doc/pinout.rst``. It is generated from the final database, so take pad positions from there and not from this document.

Power and IR drop
-----------------

The figures below are those of the run of record at commit d287aa2 (``runs/macro_diodes.rst``). Sign-off computes power in the ``func`` mode at the typical corner (1.20 V, 25 C). The activity comes from the testbench's workload run (``+test=workload``) on the final netlist, taken over its sustained accumulation at the highest arrival rate that the front end produces, from the launch of the first record's first word to the launch of the end-of-accumulation marker (89,050 to 273,370 ns of the run). Loads are the SDC's 5 pF on every output, and the parasitics are extracted from the layout.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Run
   * - Power at the workload
     - 45.80 mW
     - ``runs/macro_diodes.rst``
   * - Static IR drop, limit 1.6% per rail at that power
     - passes on both rails
     - ``runs/macro_diodes.rst``
   * - Static IR drop on ``VDD``
     - 3.61 mV (0.30%)
     - ``runs/macro_diodes.rst``
   * - Static IR drop on ``VSS``
     - 3.56 mV (0.30%)
     - ``runs/macro_diodes.rst``
   * - Current density at 1.25 times the load
     - 46.1% of the LEF limit at worst (a ``VSS`` Metal1 rail), 34.1% on ``VDD``
     - ``runs/macro_diodes.rst``

Of the 45.80 mW, the clock trees take 21.06 mW, the pads 3.72 mW and the macros 4.87 mW. The limit of 1.6% at the workload's power is the requirement of 2% at 1.25 times that power, because static drop is linear in current. The drop leaves out the pads' own current.

The nine macros enter these figures through the kit's own views of RM_IHPSG13_2P_1024x32_c2_bm_bist. Their power comes from the kit's Liberty of the typical corner, and the grid reaches them at the Metal4 supply stripes (``VDD!``, ``VDDARRAY!``, ``VSS!``) of the kit's LEF abstract. The drop inside a macro is therefore not part of the IR figures, so treat the IR drop at the macros as an estimate. The SRAM timing does not rest on a typical-only model, because the kit gives the macro's Liberty at the slow, typical and fast corners. The kit's fast view of the macro is characterized at -55 C, while the cells and pads are timed at -40 C in the fast corner, so hold at the macro pins in that corner rests on the colder view.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Pin
     - Comes from
     - Period
     - Modes
   * - ``clk``
     - north, in
     - the board (the tester in production test)
     - 9.708 ns (103 MHz), 50 ns (20 MHz) in scan shift
     - all
   * - ``adc_clk``
     - west, in
     - the ADC, forwarded with the samples
     - 10.0 ns (100 MHz)
     - ``func``, ``bist``
   * - ``tck``
     - south, in
     - the JTAG master or the tester
     - 100 ns or longer (10 MHz at most)
     - all
   * - ``ro_clk``
     - east, out
     - the chip, ``clk`` divided by 2
     - 19.416 ns (51.5 MHz)
     - ``func``, ``bist``

``clk``, ``adc_clk`` and ``tck`` are asynchronous to each other. ``clk`` must run faster than ``adc_clk``, so that the sample FIFO never fills. With ``clk`` slower the FIFO can fill, and then a word is dropped and EVENTS[4] is set. In test mode the ADC-domain logic runs from ``clk`` through a clock multiplexer, so ``adc_clk`` is not used in the scan modes.

``ro_clk`` is driven straight from a toggle register on the ungated ``clk`` tree. It runs whenever the core is out of reset, also between readouts, so a PLL on the FPGA side keeps its lock. It is low while ``rst_n`` is asserted.

Timing was signed off in every mode at the slow, typical and fast corners, with 0.3 ns of setup and 0.05 ns of hold uncertainty on every clock and a 5% derate on cell and net delays (OCV).

Timing at the pins
------------------

Every input is modelled as driven by an sg13g2_buf_4 with a 1.0 ns transition, and every output as loaded with 5 pF. The 5 pF exceed the output pad cells' own capacitance limits (0.66 and 2.1 pF), while their delay tables reach 10 pF for the 4 mA cells and 15 pF for the 16 mA cells, so sign-off holds the pad pins to the tables' range. A board load above 5 pF has not been timed.

The budgets below are given at the pins, against the named clock at its own pin. An input delay gives the window after the clock edge at the pin in which the board's data may change, and an output delay gives the time that the board needs before its capturing edge.

.. list-table:: Functional modes (``func``, ``bist``)
   :header-rows: 1

   * - Pins
     - Clock
     - Budget
   * - ``adc_data[23:0]``, ``push_in``
     - ``adc_clk``
     - input delay 1.0 ns minimum, 4.5 ns maximum
   * - ``ro_data[15:0]``, ``ro_valid``, ``ro_last``
     - ``ro_clk``
     - output delay 8.0 ns maximum, 0.0 ns minimum
   * - ``tdi``, ``tms``
     - ``tck``
     - input delay 0 to 40 ns
   * - ``tdo``
     - ``tck``
     - output delay 0 to 40 ns
   * - ``spi_sclk``, ``spi_cs_n``, ``spi_mosi``
     - none (synchronized)
     - pad to first synchronizer stage at most 4.8 ns, no hold check
   * - ``rst_n``, ``trst_n``
     - none (synchronized)
     - pad to every reset pin that it reaches directly at most 8.0 ns, no hold check
   * - ``spi_miso``, ``irq``
     - none (slow status)
     - register to pin at most 8.0 ns into 5 pF, no hold check
   * - ``test_mode``
     - static
     - held by case analysis in every mode

The FPGA samples the readout bus on the rising edge of ``ro_clk``. The words change only on the ``clk`` edge on which ``ro_clk`` falls, so at the pins they are valid at least 8 ns before the rising edge and change again only around the next falling edge. Of the 9.708 ns from a falling to the next rising ``ro_clk`` edge, 1.4 ns remain after uncertainty for the skew between data and ``ro_clk`` through their pads. The timer also launches the readout registers on the edge where ``ro_clk`` rises and would check a zero-cycle hold there, so the SDC moves that hold check one ``clk`` period on, and the testbench asserts that the ports change only when ``ro_clk`` falls. Sign-off holds the clock arrival at every port register, the ``ro_clk`` toggle register included, within 0.5 ns of the mean of its clock's port registers.

The SPI lines are oversampled by ``clk``. Keep ``spi_sclk`` high and low for at least 45 ns each (10 MHz at most), keep ``spi_cs_n`` high for at least 100 ns between frames, and change ``spi_mosi`` on the falling edge of ``spi_sclk``. In a read, SCLK must stay low longer than 45 ns, because ``spi_miso`` changes up to 41.9 ns after the falling edge. The frame format, the ``spi_miso`` timing and the chip-select setup and hold are in the interface (SPI register port). TDO changes on the falling edge of ``tck``, and the testbench changes TMS and TDI on the falling edge too.

``spi_miso`` and ``irq`` use 4 mA pads, which spend most of their 8 ns bound driving the board's 5 pF. In the run of record the worst setup path of the scan shift mode at the slow corner is the one to ``irq``, which meets the bound by 0.896 ns (``runs/macro_diodes.rst``).

The run of record met setup, recovery and output setup in every mode and corner, with the readout bus against ``ro_clk`` and the capture-mode strobe at the readout pins. Its worst slacks are +0.064 ns of setup and +0.050 ns of hold, and it passes the port skew limit in every mode (``runs/macro_diodes.rst``, ``README.md``).

The scan modes have their own tester budgets, which are given under production test.

Resets
------

Both resets are active low, asserted asynchronously and released through two-stage synchronizers.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum low time
     - Released through
     - What it does
   * - ``rst_n``
     - 40 ns (four ``adc_clk`` periods)
     - one synchronizer on ``clk`` and one on ``adc_clk``
     - resets every ``clk`` and ADC-domain register, aborts accumulation, readout and BIST, clears the BIST result and empties the FIFO, then clears the banks
   * - ``trst_n``
     - 100 ns (one TCK period)
     - one synchronizer on ``tck``
     - puts the TAP in Test-Logic-Reset with IDCODE selected, clears the scan enable and a pending BIST request, and leaves a running BIST and its result alone

The minimum length of ``rst_n`` assumes that ``clk`` and ``adc_clk`` run while it is low, so that both synchronizers see it on at least two edges each. The two resets are independent, and the specification gives what each does alone (``doc/specification.rst``, Resets). At power-on the testbench holds both low for 200 ns, releases ``trst_n``, and releases ``rst_n`` 17 ns later.

A frame whose ``spi_cs_n`` falls while ``rst_n`` is low is ignored, one whose ``spi_cs_n`` falls within four ``clk`` cycles after the release may be ignored, and a later one is taken. After ``rst_n`` rises the banks are cleared for 1,024 cycles, during which STATUS reads state 1 (clearing). After ``trst_n`` rises, the TAP stays in Test-Logic-Reset for the first two rising edges of ``tck``. Hold TMS at 1 for those two edges, and the TAP follows TMS from the third.

``spi_sclk``, ``spi_cs_n`` and ``spi_mosi`` each pass a two-stage synchronizer on ``clk``. No functional logic reads ``test_mode``. The pad drives only the test multiplexers. ``test_mode`` is a static pin. Hold it at 0 in normal operation and BIST, and at 1 for scan.

Bring-up
--------

You program the part over SPI mode 0 with 40-bit frames (read bit, 7-bit address, 32-bit data). The frame format is in ``doc/interface.rst`` (SPI register port) and the register map in ``doc/interface.rst`` (Registers). The testbench drives SCLK at 10 MHz (50 ns high and low) and keeps ``spi_cs_n`` high for 150 ns between frames.

1. With ``test_mode`` at 0 and ``clk`` and ``adc_clk`` running, assert ``rst_n`` and ``trst_n`` for their minimum lengths and release them.
2. Take the TAP through Test-Logic-Reset (TMS at 1 for five ``tck`` edges, then 0). Shift DR with IDCODE selected and check 0x10D4_7001.
3. Read ID over SPI. At nine banks it reads 0xD47A_0109 (bits [7:0] give the number of banks).
4. Poll STATUS until bits [1:0] read 0 (idle), which follows the 1,024-cycle bank clear.
5. Write PUSHES, START_DELAY, BIN_WIDTH, BASELINE and THRESHOLD. Each write of PUSHES forms the reciprocal of P in about 34 cycles, with STATUS[2] set meanwhile. You can read P's reciprocal back from RECIPROCAL and RECIP_SHIFT.
6. Write IRQ_ENABLE[0] to be told of the end of a readout on ``irq``.
7. Write CONTROL with START (bit 0). The part clears the banks again (1,024 cycles), locks the configuration and accumulates.
8. Send push markers on ``push_in``. The first marker after the clear opens record 1, and the marker after the P-th record ends the accumulation.
9. Receive the readout on the east pins. Clear EVENTS[0] by writing 1 to it.

The readout starts on its own after the end-of-accumulation marker. Bins leave in order from bin 0, one every four ``clk`` cycles, as two 16-bit words of a 24.8 fixed-point result, upper word first. ``ro_last`` marks the second word of the last bin, and a full readout of 9,216 bins takes 36,864 ``clk`` cycles. The first corrected bin reaches the east pins at most 32 ``clk`` cycles after the ADC launches the marker's word. The testbench measured 30 cycles, against 31 in the specification's worst case (``runs/signoff.csv``, written by the release run). The word format and the result for each raw count are in ``doc/interface.rst`` (Readout).

``irq`` is active high and a level. It is the registered OR of every EVENTS bit that IRQ_ENABLE enables, and it stays high until you clear the event. The events are readout done, a refused write to a locked register, a refused P = 0, a refused START and a FIFO overflow. What happens when requests meet, for example a START during BIST or a write during accumulation, is in ``doc/interface.rst`` (Where requests meet).

Production test
---------------

Scan
~~~~

Full scan runs in eight chains. Chain ``k`` takes its scan-in from ``adc_data[k]`` and gives its scan-out on ``ro_data[k]``, for ``k`` from 0 to 7. The scan enable is a bit of the TAP, written with the SCAN instruction and ANDed with the ``test_mode`` pad, so scan needs both the pad and the TAP.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Run
   * - Chains
     - 8
     - ``runs/macro_diodes.rst``
   * - Flops per chain
     - 460 to 461
     - ``runs/macro_diodes.rst``
   * - Lockup latches
     - 4, where a chain passes between the ``clk`` and ADC-domain trees
     - ``runs/macro_diodes.rst``
   * - Shift simulation of the final netlist
     - every chain returns its pattern after exactly as many shift cycles as it has flops
     - ``runs/macro_diodes.rst``

1. Set ``test_mode`` to 1. The ADC-domain logic then runs from ``clk``, the reset synchronizers pass ``rst_n`` straight through, and the clock gates are held open while the scan enable is set.
2. Release ``trst_n`` before you load the SCAN instruction, and keep it high until ``test_mode`` falls, because in test mode it reaches the TAP registers directly.
3. With ``clk`` stopped, load IR 0010 (SCAN) and shift 1 into its one-bit data register. Update-DR sets the scan enable.
4. Shift the chains on ``clk`` at 20 MHz, with scan-in on ``adc_data[7:0]`` and scan-out on ``ro_data[7:0]``.
5. With ``clk`` stopped, shift 0 into SCAN, then give one or two capture pulses on ``clk`` at up to 103 MHz. Hold ``rst_n`` steady across the capture pulses and change it only while ``clk`` is stopped.
6. Set the scan enable again, with ``clk`` stopped, and shift the result out.

``clk`` must be stopped whenever the TAP updates SCAN, because the scan enable passes from ``tck`` to ``clk`` without a synchronizer. The lockup latches add no shift cycle.

The tester budgets are set against ``clk`` at its pin. ``adc_clk`` and ``ro_clk`` are not defined in the scan modes.

.. list-table::
   :header-rows: 1

   * - Mode
     - ``clk``
     - Inputs (``adc_data[*]``, ``push_in``)
     - Outputs (``ro_data[*]``, ``ro_valid``, ``ro_last``, ``ro_clk``)
   * - ``scan_shift``
     - 50 ns
     - change 5.0 to 10.0 ns after the ``clk`` edge
     - strobed 10 ns before the next ``clk`` edge
   * - ``scan_capture``
     - 9.708 ns
     - change 3.0 to 4.5 ns after the ``clk`` edge
     - compared 1.5 ns after the next ``clk`` edge

In capture the outputs are compared after the next edge rather than before it, because an output follows the whole ``clk`` tree and the 16 mA pad into the board's 5 pF, so the value that the next edge launches does not reach the pin sooner.

The shift simulation (``scripts/scan_shift_sim.py``) shows the sequence on the final netlist. It holds ``test_mode`` at 1, releases both resets, loads SCAN with 1 through the TAP, stops ``tck`` and shifts a pseudo-random stream into each chain at 50 ns per cycle for 64 cycles beyond the longest chain.

Memory BIST
~~~~~~~~~~~

BIST runs March C- on all nine macros at once through their BIST ports. It runs on ``clk`` in the ``bist`` mode, with ``test_mode`` at 0, and sets done 10,260 ``clk`` cycles (99.6 us at 103 MHz) after the request has passed its synchronizer, at most 10,263 cycles after Update-DR. A request while BIST runs is ignored. You start it and read it through the TAP.

.. list-table::
   :header-rows: 1

   * - IR
     - Instruction
     - Data register
   * - 0001
     - IDCODE (after reset)
     - 32 bits, 0x10D4_7001
   * - 0010
     - SCAN
     - 1 bit, the scan enable, effective only while ``test_mode`` is 1. Capture-DR loads the scan enable request
   * - 0011
     - BIST_CTRL
     - 1 bit, Update-DR with 1 requests a start. Capture-DR loads 1 while a request is pending or ``rst_n`` is low. Around the edges of ``rst_n`` the value can lag by up to three TCK cycles
   * - 0100
     - BIST_STATUS
     - 12 bits at nine banks, bit 0 shifted out first
   * - 1111 and all others
     - BYPASS
     - 1 bit

.. list-table:: BIST_STATUS
   :header-rows: 1

   * - Bit
     - Field
   * - 0
     - done
   * - 1
     - pass, every bank passed
   * - 2
     - refused, the part was not idle
   * - 3 + ``k``
     - fail of bank ``k`` (bits 3 to 11 for banks 0 to 8)

1. Make sure that the part is idle (STATUS[1:0] = 0) and ``test_mode`` is 0. After a reset, wait for the bank clear.
2. Load IR 0011 (BIST_CTRL) and shift in 1. Update-DR requests the start.
3. Load IR 0100 (BIST_STATUS) and shift 12 bits until done reads 1. Pass, refused and the fail bits read 0 until done reads 1.

.. list-table::
   :header-rows: 1

   * - Outcome
     - BIST_STATUS (bit 11 to bit 0)
   * - good part
     - 0x003 (done, pass)
   * - bank ``k`` faulty
     - done set, pass clear, fail bit 3 + ``k`` set (0x041 for bank 3)
   * - request while the part is not idle
     - 0x005 (done, refused)

A request is taken once, and neither reset alone starts BIST again. ``rst_n`` aborts a running BIST and clears its result. ``trst_n`` or Test-Logic-Reset leaves a running BIST and its result alone. Done reaches ``tck`` through a synchronizer, so wait two ``tck`` cycles after a reset before you read the status. A START over SPI while BIST runs is refused and sets EVENTS[3]. The banks hold zeros after a BIST that passes.

The BIST simulation of the final netlist (``scripts/bist_netlist.py``) follows the same sequence. It releases both resets, waits 1,200 ``clk`` cycles for the bank clear, takes the TAP through Test-Logic-Reset, loads BIST_CTRL with 1 and polls BIST_STATUS until done. In the release run it passed with good macros, and in nine more runs side by side, each with one cell stuck in one bank, it named exactly that bank (``runs/release_1_0.rst``).

Hand-off views
--------------

``make handoff`` builds the hand-off views from the final database that ``make signoff`` checked, into ``build/flow/handoff/``. It fails when a view is missing or empty.

.. list-table::
   :header-rows: 1

   * - View
     - Contents
   * - GDS
     - the final layout with seal ring and fill
   * - Netlist
     - the final netlist
   * - SDC
     - one file for each mode: ``func``, ``scan_shift``, ``scan_capture`` and ``bist``
   * - SPEF
     - sign-off's extracted parasitics at the slow and at the fast corner
   * - Liberty
     - a timing model of the chip in the ``func`` mode at the slow and at the fast corner
   * - LEF
     - an abstract of the chip
   * - Pinout
     - the pinout as CSV, from the final database
   * - Simulation reports
     - the BIST and scan shift simulations of the final netlist

To rebuild the database behind these views, run ``make signoff`` with an empty build folder. It rebuilds every stage from synthesis to the GDS, runs the sign-off command on the layout and then the project's own checks, and fails if either fails. ``make handoff`` takes the parasitics and the simulation reports from that run, so run ``make signoff`` first. The release run ran that way in a fresh clone and took 2 hours 18 minutes to the GDS and 58 minutes of sign-off (``runs/release_1_0.rst``). The run of record was built from an empty build folder with three stops, each resumed from the stage that changed, and its sign-off took 39 minutes (``runs/macro_diodes.rst``). You need the tools listed in ``README.md`` (Running it).

Open items and estimates
------------------------

The design is not signed off. Sign-off of the run of record ends ``SIGNOFF OPEN`` with 28 checks passed and one item open, the routing check's ``top_layer`` row (``runs/macro_diodes.rst``). That row is a fault of the command. Each signal pad's bond pad is a kit cell (bondpad_70x70) on TopMetal2 at the outer edge of its pad cell, and the command counts all 58 as signals above Metal5. The project's floorplan check (``scripts/check_floorplan.py``, layers section) stands in for it by holding every routed signal wire to Metal2 to Metal5.

The following were not run on this layout, rest on an estimate or miss a target.

* The project's strict antenna check (``make check-antenna``), which counts each driver and diode only from the metal that joins it, fails on one net: the four sample-FIFO cells driven from the delay cell behind the ``adc_data[22]`` pad reach 202 and 200 on Metal2 against the kit's limit of 200. The router's and sign-off's antenna checks pass it. Each SRAM input and each gate that an SRAM drives has a diode beside it, and no net into or out of an SRAM is over the limit (``runs/macro_diodes.rst``).
* The kit's maximal-rule and latch-up DRC decks have no result. In a run of their own on the layout of release 1.0, the other four extra-rule decks found nothing and those two were stopped after about 145 minutes (``runs/release_1_0.rst``). Sign-off leaves the six extra-rule decks out for a design of over 10,000 cells, as at a release, and runs the main and density rules, which pass.
* The back-end deck marks the recommended 7 um metal exit at every pad (Pad.fR). Sign-off notes it for the kit's bond pad against its I/O cell and does not count it.
* The IR drop inside the macros is not modelled, because sign-off sees them through the kit's LEF abstract. Treat the IR figures at the macros as an estimate.
* ``make route-margin`` was not run on this layout. On the global route of release 1.0 the margin run, with one routable track less per layer over the gaps and mouths, ended with overflow at the west mouth of the gap between the strips N2 and S2 and at the east mouths of channels A and B (``runs/routing_margin.rst``).
* The clock-slew check had no limit to measure and reads N/A.
* The test-mode repair before routing (``4_2_test_hold``) still repairs setup with the scan enable free. With the enable held there, a scratch run's setup at global route went from -0.470 to -1.516 ns, which has not been diagnosed. Sign-off times the test modes with the enable held, and they pass.
* Only the shift of the scan chains was simulated. The hand-off holds no capture patterns and no fault coverage.
* The margins at sign-off are thin, +0.064 ns of setup and +0.050 ns of hold. The worst paths of each mode are in ``runs/macro_diodes.rst``, and the next step on the setup path in ``runs/clean_rebuild_43a5ac6.rst``.
* ``irq`` keeps 0.896 ns against its 8 ns bound in scan shift. Placing its register beside its pad would give margin, and so would a 16 mA pad, which changes the pinout and needs the board's agreement.

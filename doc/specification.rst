Darlingtonia-HIST specification
===============================

Darlingtonia-HIST is an ion-counting histogrammer for orthogonal time-of-flight mass spectrometers. It takes four 6-bit ADC samples in every core clock cycle, finds one arrival per ion, adds one count to the arrival's time bin in one of ``NUM_BANKS`` SRAM banks, and after P pushes sends every bin through a dead-time correction to the acquisition FPGA. The chip is built in IHP SG13G2 as one flat level, ``darlingtonia``, whose top module holds the pad ring and the core ``hist_core``. It has 78 pads, nine RM_IHPSG13_2P_1024x32_c2_bm_bist two-port SRAMs (one a bank, as the section on size explains) and about 32,000 standard cells.

What you see at the pins and registers is given in the interface document (``doc/interface.rst``). This document gives the structure, clocking, floorplan and budgets behind it.

Data flow
---------

.. list-table::
   :header-rows: 1

   * - Unit
     - Clock
     - Function
   * - ``adc_capture``
     - ``adc_clk``
     - writes each sample word and its marker from the pads straight into a FIFO entry
   * - ``sample_fifo``
     - ``adc_clk`` to ``clk``
     - 8 words of 25 bits, Gray-coded pointers through two-stage synchronizers
   * - ``front_end``
     - ``clk``
     - baseline subtraction, threshold, local maximum across lanes and words
   * - ``bin_mapper``
     - ``clk``
     - sample index since the push marker, start delay, bin width, range check, bank and row, push counting and the end-of-accumulation decision, cross-word merge
   * - ``bank_steering``
     - ``clk``
     - merges arrivals of one word in one bin and routes up to four arrivals to the banks
   * - ``bank_update``
     - ``clk``
     - one per bank: read, forward and increment, write back, read-and-clear, clear, BIST compare
   * - ``sram_bank``
     - ``clk``
     - wrapper of the macro, ``A_DLY`` and ``B_DLY`` tied to 1
   * - ``readout_mux``
     - ``clk``
     - one registered level selecting the read count and forming P - n
   * - ``dead_time_corrector``
     - ``clk`` (gated)
     - (P - n) x (1/P), normalization, piecewise-linear ln table, x P, rounding and saturation to 24.8
   * - ``reciprocal``
     - ``clk``
     - sequential division forming 1/P when P is written
   * - ``readout_serializer``
     - ``clk``
     - two 16-bit words a bin, ``ro_clk``, ``ro_valid``, ``ro_last``
   * - ``spi_slave``, ``register_file``
     - ``clk``
     - SPI mode 0 oversampled by ``clk``, configuration and status
   * - ``sequencer``
     - ``clk``
     - clear, accumulate and readout states, register lock, interrupt events
   * - ``jtag_tap``
     - ``tck``
     - TAP controller, instruction register, IDCODE, BYPASS, SCAN and BIST registers
   * - ``mbist_controller``
     - ``clk`` (gated)
     - March C- on every bank at once, a fail flag per bank
   * - ``test_control``
     - mixed
     - scan enable, test-mode synchronization

The wrappers ``clock_gate`` (sg13g2_slgcp_1), ``synchronizer``, ``reset_sync`` and ``clock_mux`` hold every kit cell that the RTL names, apart from the SRAM in ``sram_bank``.

Bin ``b`` lives in bank ``b mod NUM_BANKS`` at row ``b div NUM_BANKS``. With four lanes and at least six banks, the bins of one word fall in distinct banks, so each bank takes at most one update a cycle. ``NUM_BANKS`` is a parameter of ``hist_core`` (6 to 10) whose value is set from the first synthesis, as the section on size explains.

Bank pipeline
~~~~~~~~~~~~~

Each bank takes at most one operation a cycle. Port A reads and port B writes. The row of an operation is registered at edge t and sampled by the macro at edge t+1, the macro's data is registered at the macro at edge t+2, the forwarded and incremented count is registered at edge t+3 and written by the macro at edge t+4. The macro's ports have no conflict handling, so forwarding covers every read that the macro samples before the previous write to that row has landed, including a read in the same cycle as the write. The loop from the read-data register through the forwarding multiplexer and the incrementer back to the forwarding register closes in one cycle at the macro's pin edge. Counts saturate at 2^32 - 1.

The bank-update registers are not clock-gated, because the read-data register's margin (see Budgets) allows no extra insertion delay.

Sequencer
~~~~~~~~~

After every release of ``rst_n``, at every START, and at every ABORT while clearing, accumulating or in readout, the sequencer clears all banks in parallel, writing 0 to one row a cycle through port B for 1,024 cycles. Gate-level simulation starts the macros at random or all-ones contents, and an asynchronous reset can cut a write short, so no accumulation may start on uncleared banks. An accumulation counts records only from the first push marker after the clear. The configuration is locked from START until the readout ends or an ABORT. P = 0 is refused. An ABORT is ignored while the sequencer is idle, and from the cycle in which the last bin's lower word is pending in the serializer until the readout ends, because that word can then no longer be withdrawn.

The mapper counts push markers. The marker that follows the P-th record ends the accumulation. The mapper drops that marker's word and everything after it and passes the marker on to the steering's output, so every earlier arrival is ahead of it in the bank pipelines. As the marker leaves the steering, the sequencer issues the read-and-clear of bin 0 into bank 0's pipeline, whose forwarding returns the count with every pending update in it. One read-and-clear follows every four cycles, bins 0 to ``NUM_BANKS * 1024 - 1`` in order.

Dead-time correction
~~~~~~~~~~~~~~~~~~~~

The corrector forms y = 1 - n/P as (P - n) x (1/P) from the exact integer difference. Forming n/P first would cancel near n = P and lose the saturated peaks that the correction exists for. y is normalized to m x 2^-e with m in [1, 2), and the result is P x (e ln 2 - ln m), with ln m from a piecewise-linear table over [1, 2). Every n >= P, and every result above the 24.8 range, saturates to 0xFFFF_FFFF, so P ln P fits up to P of about 1.2 million.

.. include:: correction.rst

Size
----

The requirement plans about 32,000 cells and accepts six to ten banks after a trial synthesis. The RTL was synthesized once for each bank count with the flow's own settings (``scripts/trial_synthesis.sh``), and nine banks gave 31,967 logic cells (pads, macros, buffers and tie cells left out), the nearest to 32,000 (``runs/trial_synthesis.rst``). ``NUM_BANKS`` is therefore 9 and the spectrum has 9,216 bins. The corrector holds about half of the cells, because the 512-segment table and the 32-bit widths that the stated accuracy needs are about twice the plan's estimate. The sign-off ceiling ``cells`` is 64,000.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - func
     - scan_shift
     - scan_capture
     - bist
   * - ``clk``
     - pad ``clk``
     - 9.708 ns
     - 50.0 ns
     - 9.708 ns
     - 9.708 ns
   * - ``adc_clk``
     - pad ``adc_clk``
     - 10.0 ns
     - not defined
     - not defined
     - 10.0 ns
   * - ``tck``
     - pad ``tck``
     - 100 ns
     - 100 ns
     - 100 ns
     - 100 ns
   * - ``ro_clk``
     - output port ``ro_clk``, ``clk`` divided by 2
     - 19.416 ns
     - not defined
     - not defined
     - 19.416 ns

``adc_clk``, ``tck`` and ``clk`` are asynchronous to each other. Uncertainty is 0.3 ns for setup and 0.05 ns for hold on every clock. The readout logic runs on ``clk`` with an enable every other cycle. Only the ``ro_clk`` toggle register and the output pad carry the divided clock, so there is no second core tree. The toggle register sits on the ungated ``clk`` tree and runs whenever the core is out of reset, so ``ro_clk`` does not stop between readouts and a PLL on the FPGA side keeps its lock.

.. list-table::
   :header-rows: 1

   * - Mode
     - ``test_mode``
     - scan enable
     - What runs
   * - ``func``
     - 0
     - 0
     - accumulation and readout
   * - ``scan_shift``
     - 1
     - 1
     - chains shift at 20 MHz from the ``clk`` pad
   * - ``scan_capture``
     - 1
     - 0
     - one or two capture pulses at 103 MHz
   * - ``bist``
     - 0
     - 0
     - March C- on every macro through its BIST ports

The ``clk`` tree is built by OpenROAD's tree builder with leaves of at most eight sinks, as the kit's fanout limit requires, and the builder keeps its branch points off the macros. Each macro's four clock pins hang on one buffer of their own, driven from the branch that drives the leaves of the macro's read-data registers. Clock wires longer than 450 um get repeaters along a path through the free corridors between and beside the macro strips, because Metal2 and Metal4 are blocked over the macros. The flow then balances the tree twice, on the estimated wires after the tree and on the global routes before any hold repair. It aligns the corrector's gated tree with the ungated registers at its root, moves late leaves to an earlier branch within 400 um and delays early leaves to the median. The readout registers behind their clock gate are brought to the mean arrival of the ungated registers, and the ``ro_clk`` toggle register to the latest readout register, so that the readout bus keeps its margin against ``ro_clk``.

On the routed layout a repair stage (``7_eco``) sizes cells on failing paths, and each driver on a failing path that gives its wire more than 0.8 ns of slew gets a ``buf_8`` beside it, which then drives the wire. A last stage (``7_1_useful_skew``) then uses skew on purpose. The corrector spreads over the channels east of the banks, so its multiplier and table paths cross the strips on long wires, and at the slow corner some of their capture registers' leaves arrived early and some operand leaves late. Each leaf whose registers have less than 0.1 ns of setup at their inputs, and keep more than 0.2 ns of setup at their outputs and more than 0.15 ns of hold at the inputs that cannot take a hold buffer, gets a delay cell or a buffer at its input until its registers reach 0.1 ns, and sizing then repairs the rest to the same margin, so that the layout keeps a guard band against the spread between the flow's timing and sign-off's. Routing the delay cells moves the worst paths, so while setup still fails on the new extraction, up to two more rounds buffer the slow drivers, skew the leaves and route the changes again. The readout registers then get the double-strength scan flop, and single-strength cells that drive a readout pad their double-strength twins, and the ``ro_clk`` toggle register is brought 0.15 ns after the latest readout register, which keeps its capture-mode arrival within the 0.5 ns port skew limit. The stage times each corner with its own capacitance (1.12 times the extraction at slow, 0.88 at fast), as sign-off does. Since it times the functional mode only, a further stage (``7_2_test_hold``) repairs hold in the capture mode, where the domain crossings are synchronous paths from ``clk``, with the same parasitics. Hold is repaired with the scan enable free, which adds the shift paths into the scan inputs, while capture setup is reported with the enable held at 0, as sign-off times it, because a free enable opens setup paths that no mode has. That stage also gives each driver over its Liberty capacitance limit, and the register clock pins of each clock net with more than 0.2 ns of slew at the slow corner, a ``buf_8`` beside them, because a hold buffer that legalization moved away from its partner, or a register that the clock balance hung on a distant repeater, can leave a long wire.

In test mode a clock multiplexer feeds the ADC-domain tree from ``clk``, the reset synchronizers are bypassed by the ``rst_n`` pad and clock gates are held open by the scan enable. The raw ``test_mode`` pad drives only these test multiplexers and is held by case analysis in every mode. No functional logic reads ``test_mode``. The scan enable is a TCK-domain register written through the TAP's SCAN instruction and gated by the ``test_mode`` pad, so it is 0 whenever ``test_mode`` is 0. The TAP controller and its registers stay off the scan chains because they hold the test configuration while the chains shift.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Domains
     - Minimum low time
     - Derivation
   * - ``rst_n``
     - ``clk`` and ADC domain, through their own synchronizers
     - 40 ns
     - Assertion is asynchronous, so any pulse resets every register. The minimum covers four ``adc_clk`` periods, so both synchronizers see the reset on at least two edges each and the FIFO pointers of both sides are held at zero together.
   * - ``trst_n``
     - ``tck``
     - 100 ns
     - One TCK period, so the TAP's release synchronizer sees it on an edge.

A reset of one domain alone:

* ``rst_n`` alone aborts accumulation, readout and BIST, clears the BIST result and the bank contents (by the clear that follows), and leaves the TAP as it was. A BIST request pending in the TAP is not taken again, because the ``clk``-side synchronizer of the request and its edge history reset to 1, so the release produces no rising edge.
* ``trst_n`` alone resets the TAP, the scan enable and the BIST request. The BIST engine and its result are untouched, and a request level that falls is not a start.

No port accepts a transfer while the logic behind it is in reset. A frame whose ``spi_cs_n`` falls while ``rst_n`` is low is ignored, one whose ``spi_cs_n`` falls within four ``clk`` cycles after the release may be ignored, and a later one is taken, the TAP stays in Test-Logic-Reset while ``trst_n`` is low, and samples are dropped while the ADC domain is in reset.

The core reset reaches its registers from the synchronizer, or in test mode from the ``rst_n`` pad through the bypass, over a tree of buf_8 cells with eight loads each, built by location at the clock tree stage. The constraints bound the pad's path to every reset pin to 8 ns, which the tree meets in the scan modes.

Latency
-------

The end-of-accumulation latency runs from the ``adc_clk`` edge on which the ADC launches the marker's word to the ``ro_clk`` edge on which the FPGA samples the second word of bin 0, in ``clk`` periods, worst case. Because ``clk`` is 3% faster than ``adc_clk``, the FIFO is empty about one cycle in 34, and every stage from the front end on advances on valid words.

.. list-table::
   :header-rows: 1

   * - Stage
     - Cycles
     - Running total
   * - ADC launch to the sampling edge, which writes the FIFO entry
     - 1.03
     - 1.03
   * - pointer synchronizer (first edge up to a cycle away), FIFO read register
     - 3
     - 4.03
   * - one FIFO-empty cycle while the marker is in the valid-word stages
     - 1
     - 5.03
   * - front end: baseline and threshold, local maximum with the next word
     - 2
     - 7.03
   * - mapper and steering (3 for a bank count that is not a power of two, as at nine banks)
     - 3
     - 10.03
   * - the sequencer's registered issue of the read-and-clear of bin 0
     - 1
     - 11.03
   * - bank: row to macro, registered read data, forwarding register
     - 3
     - 14.03
   * - readout mux with P - n
     - 1
     - 15.03
   * - corrector, ten stages as the correction section gives them
     - 10
     - 25.03
   * - output register, wait for the ``ro_clk`` falling phase
     - 2
     - 27.03
   * - half an ``ro_clk`` period to the sampling edge, pad and tree delay
     - 1.1
     - 28.13
   * - second word of bin 0
     - 2
     - 30.13

The worst case is 31 cycles at nine banks (30 for a bank count that is a power of two) against the FPGA's limit of 32. The plan's table gave 27. The sequencer's registered issue, the corrector's ninth stage, which was added for timing margin, and its tenth, which splits the table read after the routed layout missed the clock there, cost one cycle each. Any stage added later must be paid for in this table. The bench measures the span as ``eoa_latency_cycles`` over 32 phases of the marker against ``clk`` and finds 30 at nine banks.

The best case is one ``adc_clk`` period and 26 cycles (27.03), when the synchronizer's first edge follows the sampling edge at once, no FIFO-empty cycle follows the marker and bin 0 meets the ``ro_clk`` falling phase. The bench holds every readout to this bound, because a shorter span means that the marker's word was taken before its sampling edge.

Throughput
----------

During accumulation the core takes four samples in every cycle in which the FIFO holds a word, which is every ``adc_clk`` period, so 400 MS/s are accepted without loss. The banks take one update a cycle each and every stage is fully pipelined. Readout issues one read-and-clear every four cycles, which the serializer sends as two words over two ``ro_clk`` periods. The bench measures ``accepted_msps`` (at least 400) and ``readout_cycles_per_bin`` (at most 4).

Pads and floorplan
------------------

.. list-table::
   :header-rows: 1

   * - Side
     - Signals
     - Supplies
     - Pads
   * - West
     - ``adc_data[23:0]``, ``adc_clk``, ``push_in``
     - 1 I/O pair
     - 28
   * - East
     - ``ro_data[15:0]``, ``ro_clk``, ``ro_valid``, ``ro_last``
     - 2 core pairs, 1 I/O pair
     - 25
   * - North
     - ``clk``, ``rst_n``, ``spi_sclk``, ``spi_cs_n``, ``spi_mosi``, ``spi_miso``
     - 2 core pairs, 1 I/O pair
     - 12
   * - South
     - ``tck``, ``tms``, ``tdi``, ``trst_n``, ``test_mode``, ``tdo``, ``irq``
     - 2 core pairs, 1 I/O pair
     - 13

The board fixes the data flow: the ADC is on the west and the FPGA on the east. The die is a rectangle taller than it is wide, with the pad cells 140 um inside the die edge (bond pad and seal ring) and the core 350 um inside it. The outline was set at RTL freeze from 53% utilization, where utilization is the area of the synthesized standard cells and the macros over the core area. The synthesized netlist of the frozen RTL holds 465,473 um2 of standard cells and nine macros of 685.49 x 385.37 um (2,377,506 um2), so 53% needs 5.36 mm2 of core. The strip stack fixes the core's width at 1,700 um (two macros and their 60 um gap take 1,431 um, with 190 um to the west and 79 um to the east), and the height follows as 3,160 um. The core is therefore 1,700 x 3,160 um (52.9%), and the die is 2,400 x 3,860 um, or 9,264,000 um2. A pad cell is 80 um wide, so the west edge needs 28 x 80 = 2,240 um of the 3,860 - 2 x 320 = 3,220 um between the corner cells, and the 16 and 17 slots of the north and south pad orders at a 100 um pitch fit in the 1,760 um between theirs. Repair, the clock trees and scan flops raise the placed utilization above the synthesized figure (``runs/runs.csv``).

The macros stand in horizontal strips of two, with their pin edges facing. At nine banks there are five strips. From north to south they are N1 (banks 0 and 1, pins down, R0), channel A, N2 (banks 2 and 3, pins up, MX), a 100 um gap, S2 (banks 4 and 5, pins down), channel B, S1 (banks 6 and 7, pins up), and bank 8 alone, pins up, below a channel of its own. The stack is 5 x 385.37 + 3 x 200 + 100 = 2,627 um high, which leaves bands of 265 um north and south of it for the control units. Each channel is 200 um high and holds the ``bank_update`` logic of its banks along the pin edges. A 200 um channel has about 830 horizontal tracks on Metal1 to Metal5 against about 200 nets. The two macros of a strip stand 60 um apart, and that gap carries clock buffers, the BIST broadcast and vertical power, with a partial blockage that lets logic take a fifth of it.

The 100 um gap between the two strip pairs lies between the backs of N2 and S2, away from every pin edge. Its rows are covered by fixed filler cells until the clock tree stage, so that the placers put no logic there, because a cell there would be a strip's height from its macro's pins. The tree's buffers and the timing repairs may then use the gap, which keeps a branch point between N2 and S2 from being moved past one of them. The pocket west and south of bank 8, the lone macro of the lowest strip, is kept free in the same way, because it reaches the rest of the core only around that macro. Without it the placer put most of the corrector's ln table there, split from the rest of the corrector by the macro (``runs/routing_outline_53.rst``).

The west column holds ``adc_capture`` and ``sample_fifo`` at mid-height, then ``front_end``, ``bin_mapper`` and ``bank_steering``, feeding the channels from their west ends. The readout serializer sits next to the readout pads on the east edge. The corrector and the last level of ``readout_mux`` are left to the placer, which spreads them over the channels and bands east of the banks. ``spi_slave`` and ``register_file`` sit in the north band near the SPI pads, and ``jtag_tap``, ``mbist_controller`` and ``test_control`` in the south band near the JTAG pads. The north and south core supply pairs are placed on the western half of their edges, because the west edge has no core pads.

For 6, 7, 8 or 10 banks the same script places strips of two from the macros that it finds, pairs facing strips across shared channels, and gives a lone strip a channel of its own.

Signals route on Metal1 to Metal5. The macros block Metal1 to Metal4, so every west-to-east bus runs in a channel or around the strips.

Each macro input has an antenna diode (``sg13g2_antennanp``) beside its pin, and so has each gate that a macro output drives. The router's antenna check takes a macro pin's gate and metal areas from the macro's LEF, and sees none of the wires and gates inside the macro. In the GDS those join the pin on their own layers, and a driver or diode protects a gate only from the layer that joins it, so a net into a macro can break the kit's antenna rule while the router's check passes. The macro's own Metal2 alone gives a ratio of up to 82 against the limit of 200 (``A_ADDR[7]``: 16.38 um2 of metal over 0.20 um2 of gate in the LEF). Before the first global route, the diode of each pin takes the free row site nearest to its pin in the four rows past the macro's 10 um halo and is fixed there, and the legalizer moves the logic cells that it covers. The diodes of the gates are legalized beside them. A later repair that moves a pin or gate onto a new net takes its diode along, and the flow stops if a pin or gate has no diode within 40 um. The project's antenna check (``scripts/antenna_strict.py``) runs the kit's antenna rules on the whole GDS, macros included, with each driver and diode counted only from the metal that joins it.

Power
-----

The core ring and mesh use TopMetal1 (vertical) and TopMetal2 (horizontal), fed from the six VDD and six VSS pads. Metal5 straps cross each macro's Metal4 ``VDD!``, ``VDDARRAY!`` and ``VSS!`` stripes and join TopMetal1. Cell rails on Metal1 join the mesh through via stacks. TopMetal2 lines wider than 5 um keep 5 um from a parallel neighbour over 50 um (the kit's TM2.bR), rings included. No decap cells are used, because they break M1.b.

The power workload is the bench's sustained run at the highest arrival rate that the front end produces. Sign-off takes its activity from the launch of the first record's first word to the launch of the end-of-accumulation marker, so the readout and the later short accumulations of the run do not dilute it. Static drop is linear in current, so the requirement of 2% drop per rail at 1.25 times that power equals 2% / 1.25 = 1.6% at that power, which is the limit in sign-off. Current density is checked at 1.25 times the load against 70% of the technology LEF's DCCURRENTDENSITY by the project's own script. In the run of record (``runs/macro_diodes.rst``) the power at that load is 45.80 mW, the static drop 3.61 mV (0.30%) on VDD and 3.56 mV (0.30%) on VSS, and the current density at 1.25 times the load 46.1% of the limit at worst, so every target is met.

Test
----

Full scan runs in eight chains of equal length within 8 flops, stitched in placement order by the project's own odb script, with a lockup latch (sg13g2_dllrq_1, reset tied high) wherever a chain passes between the ``clk`` tree and the ADC-domain tree. Scan flops replace the plain ones before the power grid is built. A synchronizer's first stage is followed on its chain by its own second stage, so its output reaches no other flop, and no chain ends on a first stage. Each chain ends on a ``clk`` flop next to its scan-out buffer, because in capture that flop is timed to the readout pad as a port register. The stitch matches tails to buffers after global placement: the reach is the smallest distance at which every chain gets a flop of its own, but at least 120 um, and within it each chain prefers the flop whose output net, with the buffer, is shortest. The project's scan check holds each tail within 200 um of its buffer in the final layout. The last routed stage makes each tail an ``sdfrbpq_2`` and each readout test multiplexer a ``mux2_2``, because the flow's repairs do not time the readout pins in capture. In the scan modes the ADC-domain tree runs from ``clk`` through the clock multiplexer, and buffers in front of the multiplexer's ``clk`` input bring its registers to the mean arrival of the ``clk`` registers, so that the port registers of both trees stay within the skew limit. Because the tester changes the inputs 3.0 ns after the ``clk`` edge while the registers' clock arrives about 4.3 ns after it at the slow corner, each sample pad is followed by two delay cells, which also cover the chain heads' scan-data pins. With them the functional sample window keeps 1.7 ns of setup slack at sign-off, and the 9 ns bound on the scan-in pins in the functional modes 0.07 ns. Scan-in uses ``adc_data[7:0]`` and scan-out ``ro_data[7:0]``. In the scan modes ``adc_clk`` and ``ro_clk`` are not defined, and scan-in and scan-out are timed against ``clk`` at the pins with a tester budget of 10 ns in and 10 ns out of the 50 ns shift period. In capture the inputs change 3.0 to 4.5 ns after the ``clk`` edge and the outputs are compared 1.5 ns after the next ``clk`` edge at the pin, which output hold in capture checks at every corner.

The BIST engine runs on ``clk`` and drives all macros' BIST ports at once, with each macro's BIST clock pins on the same ungated net as its functional clock pins. The engine holds the functional and the BIST memory enables low for one cycle on each side of every BIST_EN edge, as the macro's datasheet requires. The start is a level request in the TCK domain, set by Update-DR of BIST_CTRL and cleared by the returned acknowledge or by a TAP reset. In the ``clk`` domain a start is the rising edge of the synchronized request, and both the synchronizer and the edge history reset to 1, so a reset of either side alone cannot produce a start. BIST starts only when the sequencer is idle, and the sequencer refuses a START while BIST runs. Done is set two cycles after the last status change, and only done crosses to TCK through a synchronizer, so the other status bits are a qualified crossing.

Budgets
-------

.. list-table::
   :header-rows: 1

   * - Item
     - Budget
   * - Macro read, slow corner
     - Clock to ``A_DOUT`` is 7.41 to 7.71 ns. With 5% late derate (8.10 ns), 0.3 ns uncertainty and the register's setup (about 0.1 ns), 9.708 ns leaves 1.1 to 1.3 ns. The read-data register therefore sits at the pins with no logic in front of it, and the macro clock must not arrive late against it.
   * - Placed slow-corner slack at the trial netlist
     - within 5% of the period (-0.49 ns)
   * - ADC input window
     - 10.0 ns period, 1.0 ns minimum and 4.5 ns maximum input delay against ``adc_clk`` at its pin, so the capture registers have 5.5 ns less pad and tree delay for setup
   * - Readout output
     - 8 ns output delay against ``ro_clk`` out of the 9.708 ns from the falling to the next rising ``ro_clk`` edge, leaving 1.4 ns after uncertainty for the skew between data and ``ro_clk`` through their pads
   * - Cells
     - 32,000 planned; the sign-off ceiling ``cells`` is 64,000
   * - Hold buffers
     - under 8% of cell area
   * - Scan
     - chains within 8 flops of each other, scan wiring under 5% of signal wirelength
   * - End of accumulation to first bin
     - 32 cycles, 31 worst case at nine banks, 30 measured
   * - Throughput
     - 400 MS/s accepted without loss with ``adc_clk`` at 10 ns, one bin every 4 cycles in readout
   * - Static IR drop
     - 1.6% per rail at the workload's power

Verification
------------

The self-checking testbench ``tb/darlingtonia_tb.sv`` drives the chip through its pins as the board does. It launches sample words and push markers on ``adc_clk``, sends SPI frames as a mode-0 master and shifts JTAG scans as a TAP master. It checks every readout word against its own model of the mapper and the correction, watches the readout, SPI, interrupt and TDO pins in every cycle, and ends each run with ``BENCH PASS`` or ``BENCH FAIL``. You select a run with ``+test=NAME``, and ``design.json`` lists the ten runs that sign-off uses. Each run takes a few seconds.

.. list-table::
   :header-rows: 1

   * - Run
     - What it covers
   * - ``workload``
     - The sustained workload. Eight records fill all 9,216 bins at the highest arrival rate that the front end produces, then the marker is launched at 32 phases of ``adc_clk`` against ``clk``. It prints ``accepted_msps``, ``readout_cycles_per_bin`` and ``eoa_latency_cycles``, and the launches of the first record's first word and of the marker (``sustained_start_ns``, ``sustained_end_ns``), between which its activity gives the power for the IR-drop check.
   * - ``registers``
     - Reset values, field widths, locked and refused writes, events and ``irq``, FIFO overflow, ABORT swept over the last cycles of a readout, the TAP instructions, and an accumulation in scan capture mode
   * - ``bins``
     - Steps and flat tops on a pulse's edges, across words, a push and FIFO-empty cycles, bin widths 1 to 8 behind start delays, merges in a word and across words, bins at n = P, P - 1 and P - 2, and counts that reach every segment of the ln table
   * - ``replay``
     - A case from the Python model, compared bin by bin, from random register and memory contents
   * - ``resets``
     - ``rst_n`` and ``trst_n`` alone and together in traffic at their minimum lengths, and ``rst_n`` swept over a word crossing the FIFO
   * - ``bist``
     - BIST pass, a start refused while accumulating, and both resets around a running BIST and over the start handshake
   * - ``random`` (seeds 1 and 2)
     - Sixteen accumulations over a pairwise array of bin width, start delay, baseline, threshold and P, with weighted samples and occasional aborts
   * - ``large``
     - P = 150,001 in records of two and three words, which brings updates of one bin inside the forwarding window
   * - ``test_access``
     - Capture of the SCAN register, ``test_mode`` with the scan request high, and a BIST start in each cycle around the end of the clear sweep

Sign-off runs the bench on the RTL and on the synthesized and final netlists. Its coverage check requires all runs together to reach 90% of the RTL's lines and of its branches. Its mutation check inverts or sticks one bit of the RTL at a time, and a mutant is caught when a run fails or hangs. Of 30 mutants drawn over all modules the bench must catch 26, and of 20 more drawn in the control logic it must catch 14.

Some behaviour never reaches a pin, such as a clock gate that opens too often or a hold that guards a condition which cannot occur. Two checker modules in ``tb/internal_checks.sv`` cover it. They are bound by module name into ``hist_core`` and ``bank_update`` and watch the clock gates, the BIST hold and the bank requests. Because sign-off's bench must not reach inside the design, the checkers are not part of it. ``make test-internal`` (``scripts/bench_internal.py``) builds the same bench with them and runs every entry of ``design.json``, and it fails when a run fails or the checkers are not bound. It is part of ``make test``. The checkers guard the RTL in those runs but cannot catch a mutant in sign-off's mutation check, which sees only the pins. The step of ``test_access`` that raises ``test_mode`` with the SCAN request runs only with the checkers, because on a netlist it shifts the scan chains and without the checkers nothing observes it.

The mutation check catches 26 of the 30 mutants drawn over all modules and 18 of the 20 drawn in the control logic. It leaves the six mutants below. None of them changes a pin, so each one survives, and the table gives the check that now covers it and the reason that no pin can show it.

.. list-table::
   :header-rows: 1

   * - Mutant and place
     - Mutation
     - What it changes
     - Check that covers it
   * - 14, ``rtl/test_control.sv`` line 52
     - The scan request is stuck at 0 at pin A of ``u_scan_enable``.
     - The scan enable never rises, so in scan shift the clock gates close whenever their units are idle. In the RTL the scan enable reaches only the gates' test pins, because the chains are added in the layout, and every gated register has an enable of its own, so no pin changes.
     - ``test_access`` raises ``test_mode`` with the SCAN request high under ``make test-internal``, and the core checker fails if a gated clock misses a ``clk`` edge. The scan shift simulation covers the netlist by loading SCAN through the TAP and shifting every chain.
   * - 16, ``rtl/hist_core.sv`` line 315
     - ``readout_active | corrector_busy`` is stuck at 1 in the corrector's clock-gate enable.
     - The corrector's clock runs in every cycle. Its valid bits stay 0 while it is idle and the serializer loads only valid results, so only power changes.
     - The core checker fails if the corrector's clock pulses while no bin is in readout or in flight. Every run has idle spans.
   * - 27, ``rtl/bank_update.sv`` line 82, bank 0
     - ``functional_hold`` is stuck at 0 in the read enable.
     - A read could reach the macro while BIST holds the banks. It cannot occur, because updates and read-and-clears are issued only in accumulation and readout, BIST starts only while the sequencer is idle, and the sequencer refuses START until BIST has ended, which is after the hold falls.
     - The core checker fails if any bank request is issued while the hold is high, and the bank checker if a functional enable reaches a macro then. Neither has fired in any run.
   * - 28, ``rtl/bank_update.sv`` line 147, bank 8
     - Bit 1 of the count forwarded from the count stage is stuck at 0.
     - An increment of a row in the cycle after an increment of the same row would lose bit 1. In bank 4 and above this cannot occur. The mapper counts a bin once per record, and a word with a push marker holds samples 0 to 3 only, so only bins 0 to 3 are taken in two consecutive words.
     - The core checker fails if a row of bank 4 or above is taken in the cycle after its update.
   * - 92, ``rtl/jtag_tap.sv`` line 162
     - ``scan_control_shift`` loses its reset.
     - None at the pins. The bit reaches TDO only while the pad is driven, in Shift-IR and Shift-DR, and every Shift-DR and Update-DR of SCAN follows a Capture-DR that loads the scan request.
     - ``test_access`` leaves the shift bit at 1 and checks that SCAN captures 0 after Test-Logic-Reset and after ``trst_n``, and that TDO does not read 1 in Run-Test/Idle while the shift bit holds 1. Every TAP step checks that TDO never reads 1 outside the shift states.
   * - 98, ``rtl/bank_update.sv`` line 158, bank 8
     - ``functional_hold`` is stuck at 0 in the write enable.
     - A BIST start in the first cycles after the clear sweep meets the sweep's last clear writes. The hold keeps them from the macro, and the mutant writes zeros to the last rows of bank 8, which BIST's first March element overwrites, so no pin changes.
     - ``test_access`` releases ``rst_n`` so that the BIST start falls in each cycle around the end of the clear sweep. It requires a start that meets held clear writes, and the bank checker fails if a functional enable reaches a macro while the hold is high. The BIST started there must pass.

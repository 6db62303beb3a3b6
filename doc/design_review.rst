Design review
=============

The plan was reviewed before design work by reviewers who had only the requirements and the plan, and who worked concrete cases through it. A second set of cases was raised later by reading the plan. Each row gives the failing case, its severity, the fix taken into the specification, and the test or run that covers it. A test named here is a run of the top-level testbench (``tb/darlingtonia_tb.sv``, by its ``+test=`` name), a model test under ``tests/model/``, or a flow or sign-off run recorded under ``runs/``.

.. list-table::
   :header-rows: 1
   :widths: 4 22 8 30 20

   * - #
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - 1
     - Banks are never cleared. After power-up (gate simulation starts macros at all ones or at random) or an ``rst_n`` in mid-readout, bins hold old words, so n exceeds P and the correction leaves its range. An asynchronous reset can also cut a write short.
     - serious
     - After every ``rst_n`` release, at every START, and at every ABORT while clearing, accumulating or in readout, the sequencer clears all banks in parallel through port B (1,024 cycles) with a status bit, and accumulation waits for it.
     - ``test=replay`` from all-ones memory and sign-off ``gatesim`` (every run from three random starts and all ones); ``test=resets``: ``rst_n`` in mid-readout, then a clean spectrum
   * - 2
     - n <= P is not guaranteed. Arrivals before the first push, a record begun during readout, P rewritten mid-accumulation, P = 0 and the end-of-accumulation marker's own word all give n > P or a divide by zero.
     - serious
     - Records count only from the first push after the clear. The configuration is locked from START until the readout ends or an ABORT, and writes are refused and flagged. P = 0 is refused. The mapper drops the marker's word and all after it. Every n >= P saturates.
     - ``test=bins``: arrivals before the first push, an arrival in the marker's word, P = 1 with n = P, locked writes during accumulation and readout; ``test=registers``: P = 0 refused, the lock from START
   * - 3
     - Forming n x (1/P) first cancels in 1 - x (P = 100,000, n = 99,999 gives 8% low), and a table indexed by x cannot cover its last segment.
     - serious
     - y = (P - n) x (1/P) from the exact difference, normalized to m x 2^-e, result P x (e ln 2 - ln m) with ln m from a piecewise-linear table over [1, 2). The specification derives the reciprocal width and the table size for a stated error.
     - ``tests/model/test_correction.py`` over P and n including n = P - 1 up to P = 2,097,151 (worst case 0.47 of the bound); ``test=bins`` at n = P - 1 and P - 2 for P = 300, ``test=large`` at n = P - 1 for P = 150,001
   * - 4
     - The end-of-accumulation latency table added up to 30 to 33 cycles, not 27, because it left out a FIFO-empty cycle, the forwarding register, the wait for the ``ro_clk`` phase and the second word of bin 0.
     - serious
     - The span is defined from the ADC launch of the marker's word to the ``ro_clk`` edge that samples bin 0's second word, and stages were recovered (pad sampling writes the FIFO, end-of-accumulation in the mapper, one readout mux level, rounding in the output register). Worst case 27, 28 with a bank count that is not a power of two.
     - ``test=workload``: FIGURE ``eoa_latency_cycles`` over the marker at 32 phases of ``adc_clk`` against ``clk``, which includes a FIFO-empty cycle at the marker (30 at nine banks with the ten-stage corrector), held to 32 by the limits
   * - 5
     - A level start bit in the TCK domain restarts March C- after any later ``rst_n``. Functional accesses next to a BIST_EN edge break the datasheet's rule. A BIST clock from a gated net is timed from the wrong edge.
     - serious
     - Start is a one-shot request with an acknowledge (see row 11 for its final form). The engine holds both memory enables low one cycle either side of each BIST_EN edge. BIST and accumulation exclude each other. BIST clock pins share the ungated functional clock net.
     - ``test=bist``: ``rst_n`` or ``trst_n`` alone after a finished BIST starts nothing, START during BIST and BIST during accumulation are refused, both resets swept over the request crossing; RTL assertion ``quiet_bist_edge`` in ``sram_bank``; ``scripts/bist_netlist.py`` on a netlist
   * - 6
     - A Capture-DR in the cycle where done rises can read done = 1 with an old pass or fail bit.
     - minor
     - Done is set two cycles after the last status change, and only done is synchronized. The other bits are a qualified crossing.
     - sign-off ``crossings`` with the qualified entry (not yet run on a layout); ``test=bist`` reads BIST_STATUS until done and judges the other bits in that capture
   * - 7
     - The timer launches the readout registers on every ``clk`` edge, so the edge where ``ro_clk`` rises gives a zero-cycle hold that fails by the pad skew. In scan shift the same pins carry scan-out that changes on every edge, and scan-in has no clock for its delays.
     - serious
     - A multicycle hold from the readout output registers to the ``ro_*`` ports in ``func`` and ``bist``, resting on a bench assertion that they change only on the edge where ``ro_clk`` falls. In the scan modes ``adc_clk`` and ``ro_clk`` are not defined and the scan ports are timed against ``clk`` at the pins.
     - sign-off timing in all four modes (not yet run on a layout); the bench's check at the ports in every run and the RTL assertion in ``readout_serializer``
   * - 8
     - The sizing rule picks ten banks at the estimate of 22,000 cells, which means ten macros, five strips, a divide by ten in the mapper and a larger core.
     - serious
     - The rule stands. The floorplan script, the outline and the latency table carry the ten-bank case, and the planned cell count is corrected to the synthesis at the chosen count.
     - ``runs/trial_synthesis.rst``: nine banks give 31,967 logic cells, the nearest to 32,000; ``runs/placement_9_banks.rst`` places the nine-bank floorplan
   * - 9
     - With ``cells`` = 64,000 the sign-off ceiling allows 96,000 synthesized cells.
     - minor
     - No change. The ceiling is twice the estimate on purpose, because synthesis settings alone move the count by half. The real count is reported.
     - sign-off ``size`` check and the README's cell figure
   * - 10
     - Gating the idle serializer stops the forwarded ``ro_clk`` after the last word, so the FPGA's second register stage never stores it, and a PLL on ``ro_clk`` loses lock between readouts.
     - serious
     - The ``ro_clk`` toggle register sits on the ungated ``clk`` tree and runs whenever the core is out of reset. The interface states it.
     - the bench checks at the ports that ``ro_clk`` toggles between readouts
   * - 11
     - With a toggle request, one BIST run leaves the TCK toggle at 1 and the ``clk``-side acknowledge at 1. An ``rst_n`` alone returns the ``clk`` side to 0, so its release sees a new change and starts BIST again. A ``trst_n`` alone turns the toggle from 1 to 0, which is also a change. After an even number of runs neither shows.
     - serious
     - A level request, cleared by the acknowledge or by a TAP reset. A start is only the rising edge of the synchronized request, and the ``clk``-side synchronizer and edge history reset to 1, so neither reset alone makes a rising edge.
     - ``test=bist``: BIST run once and twice, then ``rst_n`` alone and ``trst_n`` alone, with no restart and START accepted afterwards
   * - 12
     - The ln table read in one cycle misses the clock after routing (-1.1 to -1.8 ns at slow on extracted wires), because its decode spreads over 0.5 mm, and an extra stage spends a cycle of the latency budget, whose worst case was 30 of 32.
     - serious
     - The table is read as four quarters into registers and the quarter is selected in the next stage. The worst case becomes 31 cycles, which leaves one spare, and the latency table carries it. Placement keeps the table out of the pocket beside the lone macro, where it had been split from the rest of the corrector.
     - ``test=workload``: FIGURE ``eoa_latency_cycles`` (30 measured, at most 32); sign-off ``slack`` on the routed layout

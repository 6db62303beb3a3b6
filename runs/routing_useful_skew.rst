Useful skew on the routed layout
================================

This run added the stage ``7_1_useful_skew`` (commits e1b6a2c and f4b4b88) on the routed and repaired database of ``routing_clock_balance.rst`` (flow of commit ed36c9e), and moved the capture-mode tester strobe of the readout pins (commit 81d70dc). The stage ran in a scratch build folder on a copy of ``build/flow/7_eco.odb`` and its extraction, and its database, views and GDS were then taken into ``build/flow``. The stages before it were not run again for this layout.

.. image:: routing_useful_skew.png

Cause
-----

Sign-off on the previous layout read setup -0.902 ns, while the flow's own extraction read -0.424 ns. Sign-off's slow parasitics carry 1.12 times the extracted capacitance (``*C_UNIT 1.12 PF`` in its SPEF; 0.88 at fast), and the flow read one nominal extraction for both corners. Timed with sign-off's SPEF, the flow's database gave the same -0.902 ns, so the gap was the capacitance alone.

The 40 failing endpoints were the corrector's multiplier product registers and log-table registers. The worst path ran from ``normalized[0]`` on leaf 25 of the corrector's gated tree, which arrived at 4.89 ns at the slow corner, to ``product_part[1][27]`` on leaf 209, at 4.08 ns. Leaves 21 to 37 sit in channel A and hang behind a branch that zigzags across the corrector's tree (x from 1,272 to 1,867 um and back), and arrived 0.8 ns after the median. The corrector spreads over the channels east of the banks, so its data paths cross the strips on wires of 120 to 330 fF. The capture registers of the failing paths had 3 to 8 ns of setup to spare at their own outputs, and 0.5 to 1.2 ns of hold at their data inputs at the fast corner.

Fix
---

``7_1_useful_skew`` reads the repair stage's extraction once for each corner with that corner's capacitance, which reproduces sign-off's -0.902 ns. Each clock leaf (a buffer whose loads are all register clock pins, antenna diodes and the tree builder's dummy loads aside) whose registers miss setup at their inputs gets a ``dlygate4sd3_1`` (about 0.69 ns at slow and 0.29 ns at fast) or a ``buf_2`` (about 0.1 ns) at its input, while its registers keep more than 0.2 ns of setup at their outputs and 0.15 ns of hold at the inputs that have under 1 ns of setup, and a step that leaves under 0.05 ns is taken back. Hold at the scan-data and scan-enable inputs, and at inputs with more setup, is left to the hold repair that follows. The ``ro_clk`` toggle register gets ``buf_2`` cells until its clock is 0.25 ns after the latest readout register, then sizing and pin swaps repair setup and the hold repair adds buffers, and only the touched nets are routed again.

The stage's log (``build/flow/logs/7_1_useful_skew.log``)::

    7_1_useful_skew_before: setup WNS -0.902 ns, TNS -12.47 ns, hold WNS 0.048 ns (func, slow and fast)
    round 0, 28 of 28 leaf delays kept, worst setup -0.300 ns, worst hold -0.309 ns
    round 1, 13 of 13 leaf delays kept, worst setup -0.269 ns, worst hold -0.309 ns
    round 2, 8 of 8 leaf delays kept, worst setup -0.181 ns, worst hold -0.309 ns
    round 3, 5 of 5 leaf delays kept, worst setup -0.092 ns, worst hold -0.325 ns
    round 4, 2 of 2 leaf delays kept, worst setup -0.062 ns, worst hold -0.325 ns
    57 leaf delays in all
    ro_clk toggle register 0.325 ns short of 0.25 ns after the latest readout register
    ...
    ro_clk toggle register -0.064 ns short of 0.25 ns after the latest readout register
    Resized 3 instances, swapped pins on 2 instances (setup -0.062 -> +0.054 ns)
    Inserted 35 hold buffers (hold -0.325 -> +0.053 ns, all at scan-data or spare-setup inputs)
    99 cells new or changed, 65 nets to route again
    7_1_useful_skew_after: setup WNS 0.040 ns, TNS 0.00 ns, hold WNS 0.022 ns (func, slow and fast)

The detailed router ended with no marker and no antenna net. Cell area went from 707,721 to 708,956 um2 (57.5% of the core with the macros).

In capture the functional readout pins had missed a strobe at the next ``clk`` edge by 0.602 ns, since each follows the whole ``clk`` tree and the 16 mA pad into 5 pF. The tester now compares them 1.5 ns after the next ``clk`` edge at the pin. Output hold in capture had 2.99 ns at the fast corner against the old strobe.

Two faults on the way: the first version took the leaves for non-leaves, because every leaf net also carries the tree builder's dummy inverter, and changed nothing; a later one named the toggle delays after the stage, ``7_1_...``, which sign-off's netlist reader refused (a name may not start with a digit). That sign-off run timed the same geometry and passed every setup item; the stage was run again with the names ``readout_toggle_delay_N``, and its DEF differs from the first only in the order of those names.

Sign-off
--------

The sign-off command ran on this layout in one run with ``--record`` (``build/signoff/darlingtonia``, 28 minutes at ``-j 12``), which wrote ``runs/signoff.csv``. Its verdict::

    SIGNOFF OPEN darlingtonia (not signed off): 28 passed; open: routing; not applicable: frozen, rebuilt, levels, faults, record
    PASS  slack        78 of 78 items passed
    PASS  clocks       38 of 38 items passed
    PASS  drc          3 of 3 items passed
            note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
            note: not counted: 931 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2, ..., Pad.fR_TM2)
    PASS  lvs          22 of 22 items passed
    OPEN  routing      5 of 6 items passed
            fail top_layer: 58 nets above Metal5: adc_clk on TopMetal2 at 105.000 1930.000 um, ... [open: tool: ...]

Its figures include ``setup_slack_ns`` 0.040465, ``hold_slack_ns`` 0.022182, ``power_mw`` 45.7, ``cell_area_um2`` 708,957 and ``wire_length_um`` 3.79e6. Setup, output setup and hold pass in all four modes at every corner, and port skew in every mode. The only open item is the ``top_layer`` row of ``signoff/pending``, where the command counts the pad cells' own bond pads on TopMetal2.

Against the previous layout:

====================================== ================================ ================================
Item                                   Previous layout                  This layout
====================================== ================================ ================================
setup, ``func``, ``bist``, capture     -0.902 ns, 40 endpoints          +0.040 ns
output setup, ``func`` and ``bist``    -0.069 ns, 3 pins                met
output setup, ``scan_capture``         -0.602 ns, 4 pins (strobe at     met (strobe 1.5 ns after the
                                       the edge)                        edge)
hold                                   met                              met, +0.022 ns
drc                                    no verdict (extra decks 0 and 4  pass (main and density rules;
                                       unfinished)                      extra rules left out)
====================================== ================================ ================================

The own checks on the same layout (``make own-checks`` targets, run one by one): scan shift simulation returns every chain's pattern after exactly its length; chains of 460 and 461 flops with 4 lockup latches and 1.76% scan wiring; 57.5% utilization; no unknown control output after reset; BIST passes and names bank 3; hold buffers 4.92% of cell area; current density at worst 46.2% of the limit (a VSS Metal1 rail); TopMetal2 spacing clean; the clock-slew check has no limit to measure (N/A). All pass.

The kit's extra-rule decks ran on this layout after that run, in a run of their own (``build/signoff/extra_decks``) from an uncommitted copy of the configuration without ``extra_rules = false``. Decks 1, 2, 3 and 5 found nothing, as did the front-end, well and density decks, and the back-end deck marked only the 931 Pad.fR markers. The maximal-rule deck (0) and the latch-up deck (4) had no result after about 130 minutes, when the run ended because its machine was shut down.

Clean rebuild
-------------

``make signoff`` ran on a fresh clone of commit 156cb78 with an empty build folder. Every stage up to detailed placement wrote databases of the same size as in ``build/flow``, but ``4_1_cts`` did not (26,154,541 bytes, against 26,150,405 for this layout's run and 26,145,604 in a third run from the same inputs), so the tree stage varies from run to run. ``5_1_global_route`` then stopped with GRT-0116 after the repairs::

    violation type: Horizontal congestion
        comment: capacity:20 usage:21 overflow:1
        bbox = (554.4000, 2181.6000) - (561.6000, 2188.8000) on Layer -

Three gcells in one column at x = 554 to 562 um (y = 2,181 to 2,232 um) carried one track too many; the nets there are the readout multiplexer's and corrector's repair buffers, a core reset branch and two ``clk`` tree nets. Three trials on that clone, none committed: a full route of every net after the repairs ended with the same column congested (3 gcells); a full route with the Metal3 reservation at 0.45 in place of 0.5 ended with 5 gcells in the same column; and region adjustments of 0.2 on Metal3 and 0.05 on Metal5 over the gap's mouth (x = 540 to 640 um, y = 2,170 to 2,272 um) ended with 2,934 congested gcells, many of capacity 0 around the gap, so those regions were not read as meant. The column lies at the west mouth of the 100 um gap between the strips N2 and S2 (y = 2,170 to 2,272 um), 14 to 21 um east of the macros' west edge, where every horizontal route into the gap passes. The tree stage's variation had a cause in the project's own script: it sorted the macros' read-data registers and their leaf nets with ``lsort -unique`` on their Tcl handles, whose text is a memory address, so the parent net of each macro's clock buffer followed the memory layout of the run. Three runs of the old stage from one detailed placement, in parallel, wrote 26,151,604 bytes twice (four threads), and 26,145,675 and 26,099,390 bytes (one thread). With the lists sorted by name (commit dc2f748), two runs at four threads and two at one thread wrote byte-identical databases (26,121,265 bytes; setup +0.139 ns, hold +0.065 ns at the stage). A clean rebuild with that commit passed global route (after its repairs: setup -0.470 ns, TNS -2.52 ns, hold -0.022 ns at the global-route estimate, no overflow) and was in detailed routing when its machine was shut down, which ended the run. The next clean rebuild of that commit, on a new machine, is recorded in ``clean_rebuild.rst``.

Table
-----

=========================== ============== =============== ========== ===========
Stage                       Setup WNS (ns) Setup TNS (ns)  Hold (ns)  Utilization
=========================== ============== =============== ========== ===========
7_eco, corner capacitance   -0.902         -12.47          +0.048     57.5%
7_1_useful_skew, extracted  +0.040         0.00            +0.022     57.5%
=========================== ============== =============== ========== ===========

The figures are for ``func`` with the slow and fast scenes in one session, each with its own capacitance.

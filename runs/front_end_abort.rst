Front-end and ABORT fix: rebuild and sign-off
=============================================

Two faults found by tests at the pins changed the RTL after freeze. The front end counted a
flat step on a pulse's rising edge as a second arrival, and an ABORT accepted in the last few
cycles of a readout left ``ro_last`` sent but EVENTS[0] unset. Commits 09a9d08 and 0a3ba62 mend
both in the RTL, the reference model and the interface. b35a7c8 adds the pin-level checks to
the bench and takes sign-off's power over the sustained accumulation only. The layout was
rebuilt and signed off as described below.

.. image:: front_end_abort.png

The picture colours the cells by unit group as in ``release_1_0.rst``.

Bench checks
------------

Both new checks failed on the RTL of a6b76cd and pass on the mended RTL (``signoff run
--only bench``: 15 of 15 items, 24 s)::

    a6b76cd, test=bins:      ERROR bin 5: read ffffffff, expected 00000000 (n = 0, P = 1)
    a6b76cd, test=registers: ERROR ABORT at the last word minus 2 cycles: ro_last sent 1, EVENTS 00000000
    mended,  test=registers: ABORT at the last word minus 1 to 6 cycles: readout completed, EVENTS 00000001
    mended,  test=registers: ABORT at the last word minus 7 and 8 cycles: readout cut, EVENTS 00000000

On a6b76cd offsets 2 to 5 failed, and the step-shape record also counted bins 5, 19, 25, 34, 42
and 59 and missed 0, 27, 36 and 61. The front end alone was also compared with the model on six
random streams of 4,000 samples with FIFO-empty cycles (a scratch Icarus bench, not committed):
no mismatch on the mended RTL, 229 on the old one. The workload's sawtooth records give the same
36,802 arrivals under both rules, so the sustained rate is unchanged.

Layout
------

The flow ran from an empty build folder on the mended RTL (the build inputs of 0a3ba62) with
the routed-stage scripts of release 1.0, through ``7_2_test_hold`` (setup -0.619 ns), and was
stopped in the GDS. The RTL change moved the
corrector's placement, and timing closed worse than on release 1.0::

    5_1_global_route: setup WNS -1.242 ns, TNS -5.81 ns, hold WNS -0.139 ns (func, slow and fast)
    6_final: setup WNS -1.445 ns, TNS -2.47 ns, hold WNS -0.154 ns (func, slow and fast)
    7_eco_after: setup WNS -1.376 ns, TNS -2.21 ns, hold WNS -0.154 ns (func, slow and fast)
    7_1_useful_skew_after: setup WNS -0.618 ns, TNS -1.07 ns, hold WNS 0.042 ns (func, slow and fast)

Global routing ended with no overflow, and detailed routing with no marker and no antenna violation.
At 6_final a ``nand2_2`` drove 0.37 pF across a macro strip into ``product_part[1][28]``, with
1.8 ns of slew at the register, which also raised its setup time to 0.70 ns::

     1    0.371    1.814    1.252   13.456 v u_core/u_dead_time_corrector/_23354_/Y (sg13g2_nand2_2)
                   1.870    0.266   13.723 v u_core/u_dead_time_corrector/product_part[1][28]$_DFF_P_/D
                           -0.702   12.278   library setup time
                                    -1.445   slack (VIOLATED)

The repair stage sizes cells and swaps pins only, so it could not recover that. The routed
stages were changed, each change judged by rerunning from ``6_final.odb`` in a scratch clone:

.. list-table::
   :header-rows: 1

   * - Change
     - 7_eco setup
     - 7_1 setup
     - Kept
   * - none (release 1.0 scripts)
     - -1.376
     - -0.618
     - 
   * - buf_8 beside each driver with negative slack and over 0.8 ns of slew (8 nets)
     - -0.365
     - -0.337
     - yes (e7dcf2e)
   * - the same with a 0.5 ns slack margin, and a buf_8 halfway along each wire with over
       0.2 ns of delay (25 drivers, 18 repeaters)
     - -0.730
     - not run
     - no: a repeater placed before an existing wire buffer added 0.589 ns
   * - up to two more rounds of slow-driver buffering, leaf skew and routing in 7_1 while
       setup fails
     - -0.331
     - +0.106
     - yes (e7dcf2e)

After the first skew round, ``product_part[1][26]`` missed by 0.337 ns once routed, although
its leaf met the target on the estimate. The second round delayed that leaf (clock leaf 208),
and the third buffered an ``o21ai_1`` and a ``nand4_1`` of the ln table's decode that drove their
wires with up to 1.37 ns of slew.

A scratch sign-off of the layout after one extra round, before the third buffered the decode's
drivers, ended ``SIGNOFF FAIL`` with 24 checks passed. Slack failed by 0.053 ns on that decode,
as the flow had estimated, and two further faults showed that the flow's own timing does not
report::

    fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_core/hold8483/X 391.7 fF (at most 300)
    fail slew/func/typ_1p20V_25C: 459.14 ps (at most 150), u_core/g_bank[2].u_update/read_register[28]$_DFF_P_/CLK; 1 of 3772 pins over

The first is a hold buffer that drove a long wire to its partner, the second a bank register
that the clock balance had hung alone on a ``buf_16`` repeater 580 um away. Commits 229cc52
and 642eecb make the last routed stage give each such driver, and the slow clock pins of each
clock net, a ``buf_8`` beside them. With them the flow ends at::

    7_2_test_hold_after: setup WNS 0.106 ns, TNS 0.00 ns, hold WNS 0.054 ns (scan_capture, slow and fast)

Sign-off
--------

``make signoff SIGNOFF_ARGS=--record`` then ran at commit 642eecb in the project's checkout,
with ``build/`` pointing at the second clone's build folder. Its stages up to ``6_final`` are
those of the run from empty above, and ``7_eco`` to the GDS were built with the scripts of
642eecb. ``make`` found every stage up to date by content and went straight to the sign-off
command, which took 39 minutes at ``-j 8``::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  bench        15 of 15 items passed, 69 s
    PASS  coverage     3 of 3 items passed, 228 s
    PASS  gatesim      20 of 20 items passed, 486 s
    PASS  power        5 of 5 items passed, 539 s
            note: activity is counted from 89050 to 273370 ns of the run's 2.74039e+06
    PASS  electrical   37 of 37 items passed, 582 s
    PASS  slack        78 of 78 items passed, 583 s
    PASS  clocks       38 of 38 items passed, 750 s
    PASS  ir           2 of 2 items passed, 836 s
    OPEN  routing      5 of 6 items passed, 969 s
            fail top_layer: 58 nets above Metal5: adc_clk on TopMetal2 at 105.000 1930.000 um, ...
    PASS  mutants      2 of 2 items passed, 1084 s
    PASS  drc          3 of 3 items passed, 1708 s
    PASS  lvs          22 of 22 items passed, 2320 s
    PASS  goals        4 of 4 items passed, 0 s
    figures: synth_cells=34317 die_area_um2=9.264e+06 cell_area_um2=7.0886e+05
             wire_length_um=3.8046e+06 power_mw=45.98 setup_slack_ns=0.10621 hold_slack_ns=0.054212
    SIGNOFF OPEN darlingtonia (not signed off): 28 passed; open: routing; not applicable: frozen, rebuilt, levels, faults, record

The only open item is the ``top_layer`` row that ``signoff/pending`` marks as a fault of the
command, tried again here with the same result. ``--record`` wrote ``runs/signoff.csv``.
Coverage reads 99.93% of lines and 98.91% of branches, and the mutation check catches 26 of 30
and 18 of 20, with the six survivors named in ``doc/specification.rst`` (Verification).

Power and IR drop over the sustained accumulation
-------------------------------------------------

Sign-off now takes the workload's activity from the launch of the first record's first word to
the launch of the end-of-accumulation marker, 184.3 us of the run's 2,740 us. Before, it took
the whole run, most of which is the readout and the latency sweep with the sample path almost
idle.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0, whole run
     - This run, sustained accumulation
   * - Power at the workload (``func``, typical corner)
     - 44.93 mW
     - 45.98 mW
   * - of which clock, pads, macros
     - 21.71, 5.21, 3.81 mW
     - 21.35, 3.72, 4.87 mW
   * - Static IR drop, VDD and VSS (limit 1.6%)
     - 0.28%, 0.30%
     - 0.30% (3.61 mV), 0.30% (3.63 mV)
   * - Current density at 1.25 times the load (limit 70%)
     - 49.1%
     - 28.9% (VDD Metal1 rail), 22.4% on VSS

The clock trees, which run in every cycle, are about half the power in both windows, so the
sustained window adds only 2%. The pads take less because the readout bus is idle during the
accumulation, and the macros more because every bank is read and written.

Own checks
----------

``make own-checks`` ran after sign-off. Every check passed except one item of the scan
checks::

    scan: PASS every chain returns its pattern after exactly its length
      PASS lengths 460 to 461, spread 1 (limit 8)
      PASS 4 domain changes, 4 lockup latches, each transparent on the launching clock's low phase
      FAIL tail flops over 200 um from their scan-out buffer: chain 3 tail 231 um, chain 5 tail 206 um
      PASS routed scan wiring 72393 um of 3826915 um signal wiring, 1.89% (limit 5.0%)
      ok   standard cells 708864 um2, macros 2377506 um2, core 5363185 um2: utilization 57.5%
    fourstate: 9806 samples, 808 with tdo enabled, 628 with ro_valid, 0 unknown, ended at 43812.6 ns
    bist: PASS BIST passes with good macros and names each faulty bank alone (0, 1, 2, 3, 4, 5, 6, 7, 8)
    hold_buffers: share 4.38% of cell area, limit 8%
    current_density:   Metal1     worst   28.9% (0.07526 of 0.26 mA, 0.26 um wide)   (VDD)
    current_density:   Metal1     worst   22.4% (0.05824 of 0.26 mA, 0.26 um wide)   (VSS)
    tm2_spacing: PASS no TopMetal2 line wider than 5 um is within 5 um of a neighbour over 50 um
    clock_tree_slew: PASS (not applicable)
    [checks] FAIL: check-scan-final

The two tails are corrector registers (``scaled_part[3][17]`` and ``scaled_part[3][16]``). The
stitch after global placement picks each chain's tail beside its scan-out buffer, and these two
ended farther away in the final layout. Why they moved has not been diagnosed. The limit guards
the capture-mode output setup and port skew at the readout pads, which pass at sign-off in every
corner. The item stands in ``signoff/pending`` as ``scan_tail_distance``, so ``make signoff``
fails on it.

Hand-off
--------

``make handoff`` then wrote the 14 views from this layout::

    pinout: doc/pinout.rst matches the final database
    [handoff] PASS: 14 views in /work/main/build/flow/handoff

Worst paths at sign-off
-----------------------

``scripts/worst_paths.py`` on the sign-off reports::

    func, bist and scan_capture setup, slow: +0.106 ns, mantissa[26] to u_ln_table/quarter_held[142]
    func, bist, scan_shift and scan_capture hold, fast: +0.054 ns, u_ln_table/quarter_held[58] to quarter_held[113]
    scan_shift setup, slow: +0.878 ns, u_register_file/irq to the irq pin

The setup path is the ln table's decode, as on release 1.0. The next step there is the one of
``clean_rebuild_43a5ac6.rst``: place the table's decode beside its quarter registers.

Not run
-------

A rebuild of 642eecb from an empty build folder in one run. One was started at e7dcf2e, whose
stages up to ``6_final`` have the build inputs of 642eecb, and stopped in ``5_0_clock_balance``
to free the machine for sign-off. Its databases ``2_1_floorplan`` to ``4_2_test_hold`` are byte
for byte those of the run of record, and its synthesized netlist differs only in the source
paths of its attributes. The figures of this record therefore rest on stages built in two
clones with the same build inputs, which that partial rebuild repeats as far as it went.
``make route-margin``, the extra-rule decks, the stricter antenna deck and the rare-node
analysis were not run on this layout. The scratch clones' scripts that were not kept are not
committed.

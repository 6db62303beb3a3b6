Scan tail matching: rebuild from empty and sign-off
===================================================

The run of record at 642eecb (``front_end_abort.rst``) passed sign-off up to the
``top_layer`` tool row, but one own check failed: the tails of scan chains 3 and 5 ended
231 um and 206 um from their scan-out buffers, over the 200 um limit of
``scripts/scan_checks.py``. Commit 805d9b2 changes how the stitch picks the tails, and
79d0ac0 mends two faults that the first sign-off of the rebuilt layout found. The layout was
rebuilt from an empty build folder and signed off as described below.

.. image:: scan_tail_matching.png

The picture colours the cells by unit group as in ``release_1_0.rst``.

Cause
-----

The tails did not move after the stitch. The stitch log of 642eecb already put them 235 um and
215 um from their buffers::

    [scan] chain 5 tail u_core/u_dead_time_corrector/scaled_part\[3\]\[16\]$_DFF_P_, 215 um from its scan-out buffer, 219 um output net
    [scan] chain 3 tail u_core/u_dead_time_corrector/scaled_part\[3\]\[17\]$_DFF_P_, 235 um from its scan-out buffer, 238 um output net

After global placement, the scan-out buffers of chains 1 to 7 stand within 10 um of x = 2,033 um,
between y = 2,520 and 2,635 um, beside the corrector. Few ``clk`` flops lie
there, and all are the corrector's. The stitch offered each chain its eight cheapest flops by
the half-perimeter of the flop's output net with the buffer added. It then gave the tails in
one pass over all offers in order of cost, so that the chains with the cheapest offers took
the near flops and chains 3 and 5 were left with far ones. Within 186 um of chain 3's buffer there are ten candidates.

Change
------

805d9b2 picks the tails as a matching. The reach is the smallest distance at which every
chain gets a flop of its own, but at least 120 um. Within it each chain tries its flops in
order of output-net cost, and a chain whose flop is taken moves to another within reach. On
the global placement of this run every tail lies within 120 um::

    [scan] tails matched within 120 um of their scan-out buffers
    [scan] chain 0 tail ...scaled_part\[2\]\[11\]..., 51 um from its scan-out buffer, 58 um output net
    [scan] chain 1 tail ...scaled_part\[2\]\[25\]..., 100 um from its scan-out buffer, 327 um output net
    [scan] chain 2 tail ...scaled_part\[3\]\[14\]..., 116 um from its scan-out buffer, 116 um output net
    [scan] chain 3 tail ...scaled_part\[2\]\[26\]..., 70 um from its scan-out buffer, 279 um output net
    [scan] chain 4 tail ...scaled_part\[3\]\[12\]..., 56 um from its scan-out buffer, 56 um output net
    [scan] chain 5 tail ...scaled_part\[3\]\[11\]..., 120 um from its scan-out buffer, 204 um output net
    [scan] chain 6 tail ...rounded\[12\]..., 113 um from its scan-out buffer, 196 um output net
    [scan] chain 7 tail ...scaled_part\[3\]\[13\]..., 53 um from its scan-out buffer, 53 um output net

``make check-scan`` on the detailed placement of a scratch clone then measured 42 to 113 um.

Layout
------

``make signoff SIGNOFF_ARGS=--record`` ran at 805d9b2 in the project's checkout, with an empty
build folder. It was stopped once by mistake in ``7_eco`` and started again. ``make`` then
found every stage up to ``6_final`` up to date by content and ran ``7_eco`` again from the
saved ``6_final.odb``. The flow's figures, at the slow and fast corners::

    3_2_detail_place: setup WNS 0.259 ns, TNS 0.00 ns, hold WNS -0.414 ns
    4_2_test_hold: setup WNS 0.178 ns, TNS 0.00 ns, hold WNS 0.088 ns (scan_capture)
    5_1_global_route: setup WNS -1.179 ns, TNS -12.74 ns, hold WNS -0.203 ns (func)
    6_final: setup WNS -1.359 ns, TNS -5.45 ns, hold WNS -0.180 ns (func)
    7_eco_after: setup WNS -0.060 ns, TNS -0.15 ns, hold WNS 0.043 ns (func)
    7_1_useful_skew_after: setup WNS 0.024 ns, TNS 0.00 ns, hold WNS 0.052 ns (func)
    7_2_test_hold_after: setup WNS 0.024 ns, TNS 0.00 ns, hold WNS 0.052 ns (scan_capture)

Detailed routing ended with no violation. The useful-skew stage took one extra round of leaf
delays and routing.

First sign-off
--------------

The sign-off command ran on that layout and failed two items. It was stopped during LVS,
so LVS and the own checks have no result on it::

    FAIL  electrical   33 of 37 items passed
            fail slew/func/slow_1p08V_125C: 4 pins over; worst u_core/g_bank[6].u_sram/u_macro/B_BIST_ADDR[0] 0.7019 ns (at most 0.5952), ...B_BIST_ADDR[3] 0.6718 ns ...
    FAIL  slack        77 of 78 items passed
            fail output_setup/scan_capture/slow_1p08V_125C: -0.20004 ns (at least 0), u_core/u_dead_time_corrector/scaled_part[2][25]$_DFF_P_/Q to ro_data[1]

Bank 6's two BIST address pins were driven by hold delay cells (``dlygate4sd3_1``) from the
test-mode repair before routing, placed 240 um from the macro pin. The repair stage upsizes
buffers that drive macro pins, but no delay cell. The second item is the capture-mode output
from chain 1's new tail, which also drives its functional loads 330 um away, through its
scan-out buffer and a ``mux2_1`` that drives the wire to the pad::

     3   79.8239    0.5116    0.6665    5.9856 ^ u_core/u_dead_time_corrector/scaled_part[2][25]$_DFF_P_/Q (sg13g2_sdfrbpq_1)
     1    3.1004    0.0546    0.2559    6.2415 ^ u_core/u_scan_out_1/X (sg13g2_buf_1)
     1  134.2976    0.8525    0.7371    6.9785 ^ u_core/_228_/X (sg13g2_mux2_1)
     1  188.2207    0.1159    0.4249    7.4035 ^ wire5898/X (sg13g2_buf_16)
     2 5000.0000    2.0841    3.7046   11.1080 ^ u_pad_ro_data_1/pad (sg13g2_IOPadOut16mA)
                                      -0.2000   slack (VIOLATED)

The flow's stages time the readout pins only one corner at a time, so no repair saw that path.
On sign-off's slow extraction, a scratch session that made each tail an ``sdfrbpq_2`` and each
readout test multiplexer a ``mux2_2`` read +0.337 ns on ``ro_data[1]``.

79d0ac0 makes the last routed stage do both: a ``buf_8`` beside each driver of a macro pin
over 0.5 ns of slew that is no ``buf_8`` or ``buf_16``, and the two upsizes ahead of its hold
repair. ``make signoff SIGNOFF_ARGS=--record`` then ran at 79d0ac0 on the same build folder,
and ``make`` ran ``7_2_test_hold`` and the GDS again::

    7_2_test_hold: u_core/g_bank\[6\].u_sram/hold8407 drives u_core/g_bank\[6\].u_sram/u_macro/B_BIST_ADDR[0] with 0.702 ns of slew
    7_2_test_hold: ... (9 drivers of macro pins in all)
    7_2_test_hold: 11 scan tails and test multiplexers to upsize
    7_2_test_hold_after: setup WNS 0.024 ns, TNS 0.00 ns, hold WNS 0.030 ns (scan_capture, slow and fast)

Five of the eight readout test multiplexers were a ``mux2_2`` already.

Sign-off
--------

``make signoff SIGNOFF_ARGS=--record`` at 79d0ac0 ran the sign-off command on the rebuilt
layout in 38 minutes at ``-j 8``::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  bench        15 of 15 items passed, 43 s
    PASS  coverage     3 of 3 items passed, 68 s
    PASS  antenna      1 of 1 items passed, 540 s
    PASS  power        5 of 5 items passed, 633 s
            note: activity is counted from 89050 to 273370 ns of the run's 2.74039e+06
    PASS  gatesim      20 of 20 items passed, 638 s
    PASS  electrical   37 of 37 items passed, 719 s
    PASS  slack        78 of 78 items passed, 721 s
    PASS  ir           2 of 2 items passed, 1081 s
    OPEN  routing      5 of 6 items passed, 1113 s
            fail top_layer: 58 nets above Metal5: adc_clk on TopMetal2 at 105.000 1930.000 um, ...
    PASS  clocks       38 of 38 items passed, 1122 s
    PASS  mutants      2 of 2 items passed, 1256 s
    PASS  drc          3 of 3 items passed, 1696 s
    PASS  lvs          22 of 22 items passed, 2299 s
    PASS  goals        4 of 4 items passed, 0 s
    figures: synth_cells=34317 die_area_um2=9.264e+06 cell_area_um2=7.1826e+05
             wire_length_um=3.8239e+06 power_mw=45.732 setup_slack_ns=0.024382 hold_slack_ns=0.029772
    SIGNOFF OPEN darlingtonia (not signed off): 28 passed; open: routing; not applicable: frozen, rebuilt, levels, faults, record

The only open item is the ``top_layer`` row that ``signoff/pending`` marks as a fault of the
command, tried again here with the same result. ``--record`` wrote ``runs/signoff.csv``.
Coverage reads 99.93% of lines and 98.91% of branches, and the mutation check catches 26 of 30
and 18 of 20, with the same six survivors as before.

.. list-table:: Power and IR drop over the sustained accumulation
   :header-rows: 1

   * - Figure
     - Run of 642eecb
     - This run
   * - Power at the workload (``func``, typical corner)
     - 45.98 mW
     - 45.73 mW
   * - of which clock, pads, macros
     - 21.35, 3.72, 4.87 mW
     - 20.96, 3.72, 4.87 mW
   * - Static IR drop, VDD and VSS (limit 1.6%)
     - 0.30% (3.61 mV), 0.30% (3.63 mV)
     - 0.31% (3.78 mV), 0.32% (3.84 mV)
   * - Current density at 1.25 times the load (limit 70%)
     - 28.9% (VDD), 22.4% (VSS)
     - 33.2% (VDD), 43.0% (VSS), both on Metal1 rails

Own checks
----------

``make own-checks`` ran after sign-off in the same ``make signoff``, and every check
passed::

    scan: PASS every chain returns its pattern after exactly its length
      PASS lengths 460 to 461, spread 1 (limit 8)
      PASS 4 domain changes, 4 lockup latches, each transparent on the launching clock's low phase
      chain 0 to 7 tails: 42, 89, 106, 57, 45, 113, 103 and 49 um from their scan-out buffers
      PASS every tail flop within 200 um of its scan-out buffer
      PASS routed scan wiring 73288 um of 3846432 um signal wiring, 1.91% (limit 5.0%)
      ok   standard cells 718265 um2, macros 2377506 um2, core 5363185 um2: utilization 57.7%
    fourstate: 9806 samples, 808 with tdo enabled, 628 with ro_valid, 0 unknown, ended at 43812.6 ns
    bist: PASS BIST passes with good macros and names each faulty bank alone (0, 1, 2, 3, 4, 5, 6, 7, 8)
    hold_buffers: share 5.51% of cell area, limit 8%
    current_density:   Metal1     worst   33.2% (0.08627 of 0.26 mA, 0.26 um wide)   (VDD)
    current_density:   Metal1     worst   43.0% (0.1119 of 0.26 mA, 0.26 um wide)    (VSS)
    tm2_spacing: PASS no TopMetal2 line wider than 5 um is within 5 um of a neighbour over 50 um
    clock_tree_slew: PASS (not applicable)
    [checks] PASS

``signoff/pending`` no longer lists the tail distance.

Hand-off
--------

``make handoff`` then wrote the 14 views from this layout::

    pinout: doc/pinout.rst matches the final database
    [handoff] PASS: 14 views in /work/main/build/flow/handoff

Worst paths at sign-off
-----------------------

``scripts/worst_paths.py`` on the sign-off reports::

    func, bist and scan_capture setup, slow: +0.024 ns, mantissa[26] to u_ln_table/quarter_held[198]
    func, bist, scan_shift and scan_capture hold, fast: +0.030 ns, u_mbist_controller/bist_address[9] to bank 2's macro
    scan_shift setup, slow: +1.057 ns, u_register_file/irq to the irq pin

The setup path is the ln table's decode, as in the earlier runs. ``mantissa[26]`` drives 172 fF
with 1.08 ns of slew. With sign-off's slow extraction, a scratch session read the capture-mode
output setup of ``ro_data[1]`` at +0.320 ns, the worst of the eight scan-out pins.

Not run
-------

LVS and the own checks on the layout of the first sign-off. ``make route-margin``, the
extra-rule decks, the stricter antenna deck and the rare-node analysis on this layout. The
scratch sessions' scripts are not committed.

Antenna diodes at the SRAM pins: rebuild and sign-off
=====================================================

The layout of 56f4fa2, rebuilt from empty, has two nets into SRAM pins that break the kit's
antenna rule once each driver and diode counts only from the metal that joins it. Neither the
router's check nor sign-off's ``antenna`` item sees them, since both take a macro pin's gate and
metal areas from the LEF and see none of the wires and gates inside the macro. Commit f4a61aa
adds that check (``make check-antenna``), and d287aa2 puts a diode beside each SRAM input and
each gate that an SRAM drives. The layout was rebuilt with the build inputs of d287aa2 and signed
off as described below.

.. image:: macro_diodes.png

The picture colours the cells by unit group as in ``release_1_0.rst``. The diodes are the thin
dark grey bands along the SRAMs' pin edges.

Cause
-----

``make gds`` ran at 56f4fa2 on an empty build folder, in a scratch clone whose stages up to
``4_2_test_hold`` came from this run's build folder (their inputs are the same). It gave a GDS
with the layout of the run of record at 79d0ac0. ``scripts/antenna_strict.py`` on that GDS, at
four threads, took 38 minutes::

    gate at (898.97, 1552.58) um: 228 by Ant.b_Metal2, first over the limit by Ant.b_Metal2 at 228
    gate at (898.97, 1550.56) um: 228 by Ant.b_Metal2, first over the limit by Ant.b_Metal2 at 228
    gate at (880.10, 2904.97) um: 221 by Ant.b_Metal4, first over the limit by Ant.b_Metal3 at 218
    gate at (886.22, 2904.97) um: 221 by Ant.b_Metal4, first over the limit by Ant.b_Metal3 at 218
    gate at (880.10, 2906.57) um: 221 by Ant.b_Metal4, first over the limit by Ant.b_Metal3 at 218
    gate at (886.22, 2906.57) um: 221 by Ant.b_Metal4, first over the limit by Ant.b_Metal3 at 218
    6 gates with 32 antenna markers in .../darlingtonia.gds, with drivers and diodes counted from the metal that joins them

The gates are inside the macros: the first two 31 um inside the upper pin edge of bank 6, 6 um
west of its pin ``A_BIST_ADDR[0]`` (x = 904.9 um), the other four 47 um inside the lower pin edge
of bank 0, beside its pin ``A_BIST_ADDR[5]`` (x = 887.6 um).
The limit is 200. The macro's own Metal2 alone gives a pin up to 82 of it: the LEF's partial
metal area over its gate area is 16.38 over 0.20 um2 for ``A_ADDR[7]``.

Change
------

``flow/macro_diodes.tcl`` finds 3,132 macro inputs and gates that a macro output drives. At the
start of ``5_0_clock_balance``, before any route, each gets an ``sg13g2_antennanp`` on its net
unless one lies within 40 um. Left to the legalizer, the pin diodes landed up to 75.6 um from
their pins, 589 of them beyond 40 um, because the rows beside the halos are full of logic; a
scratch legalization of ``4_2_test_hold.odb`` with no padding on the diodes still put them 10 to
69 um away. So each pin's diode takes the free site
nearest to its pin in the four rows past the 10 um halo and is fixed there, and the legalizer
moves the logic that it covers::

    5_0_clock_balance: 3132 macro pins and gates that macros drive, 2926 diodes added (2638 on reserved sites), 0 moved to their pin's new net
    max displacement 40.3 u, delta HPWL 1 %
    5_0_macro_diodes: 3132 macro pins and gates that macros drive, farthest diode 38.4 um away

A diode names its pin or gate, and when a repair moves that pin onto a new net the diode
follows: 34 did at ``5_1_global_route``, and none in the routed stages. Every stage after
``5_0`` that changes the netlist reports the farthest diode and stops if a pin or gate has none
within 40 um. On ``4_2_test_hold.odb``, which has no diodes, that report fails on all 3,132.

The final layout has 2,926 of these diodes and 395 more from the router's antenna repair.

Layout
------

The rebuild did not run in one pass. ``make clock_balance`` started at 56f4fa2 on an empty
build folder and was stopped as ``5_0_clock_balance`` began, since the diodes go into that
stage. With the change, ``make gds`` then ran four times, each from the stage that changed:

* The first left the diodes to the legalizer and stopped in ``5_0`` on its own report: 589 pins
  had no diode within 40 um. The reserved sites came from that.
* The second built ``5_0`` with the reserved sites, which the layout keeps, and stopped in
  ``5_1_global_route``. The incremental route after the hold repair left one track too many on
  Metal5 in four gcells at the west mouth of the gap between N2 and S2, where the margin runs
  already found the least room (``routing_margin.rst``). The stage now routes every net again in
  that case.
* The third ran ``5_1`` again. Its incremental route again left congestion, and the full route,
  with 100 congestion iterations, had no overflow. The stage then failed its placement check,
  because the fixed diodes stand side by side without the global padding of one site (1,648
  diodes). The stage now gives the diodes no padding.
* The fourth ran ``5_1`` with that padding, whose incremental routes had no congestion, and went
  on towards the GDS. Its ``7_1_useful_skew`` ended with the readout multiplexer's ``saturate``
  register 0.154 ns short of setup, through two ``dlygate4sd3_1`` that an earlier hold repair
  left on the path and whose loads kept 0.40 and 0.51 ns of hold. That ``make`` was stopped in
  the GDS's metal fill.

The stage now shortens such delay cells: each ``dlygate4sd3_1`` or ``dlygate4sd2_1`` whose output
misses setup and keeps more than 0.25 ns of hold gets the next shorter one, ahead of the sizing
and hold repairs. The build folder was copied to a scratch checkout of the same files, where
``make gds`` ran ``7_1_useful_skew``, ``7_2_test_hold`` and the GDS again; that folder then
became ``build``. Every stage's inputs, by content, are those of d287aa2. The flow's figures,
at the slow and fast corners::

    3_2_detail_place: setup WNS 0.259 ns, TNS 0.00 ns, hold WNS -0.414 ns
    4_2_test_hold: setup WNS 0.178 ns, TNS 0.00 ns, hold WNS 0.088 ns (scan_capture)
    5_0_clock_balance: setup WNS -2.524 ns, TNS -104.06 ns, hold WNS -1.554 ns (func)
    5_1_global_route: setup WNS -1.296 ns, TNS -14.48 ns, hold WNS 0.041 ns (func)
    6_final: setup WNS -0.586 ns, TNS -3.93 ns, hold WNS -0.295 ns (func)
    7_eco_after: setup WNS -0.132 ns, TNS -0.18 ns, hold WNS 0.040 ns (func)
    7_1_useful_skew: 4 delay cells on failing setup paths shortened
    7_1_useful_skew_after: setup WNS 0.064 ns, TNS 0.00 ns, hold WNS 0.039 ns (func)
    7_2_test_hold_after: setup WNS 0.064 ns, TNS 0.00 ns, hold WNS 0.050 ns (scan_capture)

``5_2_detail_route`` ended with three shorts on one corrector net against the Metal5 straps over
bank 2. The routed stages rerouted it, and their detailed routes ended with no violation.
The routed utilization is 58% (``report_design_area``).

Sign-off
--------

The sign-off command ran on this layout as ``signoff run signoff/darlingtonia.toml -j 8 --record
--out build/signoff/darlingtonia`` in the project's checkout, which is the first half of
``make signoff``, in 39 minutes::

    PASS  bench        15 of 15 items passed, 163 s
    PASS  antenna      1 of 1 items passed, 294 s
            note: not checked, for want of ANTENNAGATEAREA in the LEF: the inputs of sg13g2_IOPadOut4mA, sg13g2_IOPadOut16mA, sg13g2_IOPadTriOut4mA, bondpad_70x70
    PASS  coverage     3 of 3 items passed, 354 s
    PASS  power        5 of 5 items passed, 626 s
    PASS  electrical   37 of 37 items passed, 816 s
    PASS  slack        78 of 78 items passed, 818 s
    PASS  ir           2 of 2 items passed, 1109 s
    OPEN  routing      5 of 6 items passed, 1162 s
            fail top_layer: 58 nets above Metal5: adc_clk on TopMetal2 at 105.000 1930.000 um, ...
    PASS  clocks       38 of 38 items passed, 1219 s
    PASS  mutants      2 of 2 items passed, 1462 s
    PASS  drc          3 of 3 items passed, 1866 s
    PASS  lvs          22 of 22 items passed, 2342 s
    PASS  goals        4 of 4 items passed, 0 s
    figures: synth_cells=34317 die_area_um2=9.264e+06 cell_area_um2=7.3555e+05
             wire_length_um=3.8249e+06 power_mw=45.798 setup_slack_ns=0.063642 hold_slack_ns=0.049664
    SIGNOFF OPEN darlingtonia (not signed off): 28 passed; open: routing; not applicable: frozen, rebuilt, levels, faults, record

The only open item is the ``top_layer`` row that ``signoff/pending`` marks as a fault of the
command, tried again here with the same result. ``--record`` wrote ``runs/signoff.csv``.
Coverage reads 99.93% of lines and 98.91% of branches, and the mutation check catches 26 of 30
and 18 of 20, with the same six survivors as before.

.. list-table:: Power and IR drop over the sustained accumulation
   :header-rows: 1

   * - Figure
     - Run of record at 79d0ac0
     - This run
   * - Power at the workload (``func``, typical corner)
     - 45.73 mW
     - 45.80 mW
   * - of which clock, pads, macros
     - 20.96, 3.72, 4.87 mW
     - 21.06, 3.72, 4.87 mW
   * - Static IR drop, VDD and VSS (limit 1.6%)
     - 0.31% (3.78 mV), 0.32% (3.84 mV)
     - 0.30% (3.61 mV), 0.30% (3.56 mV)
   * - Current density at 1.25 times the load (limit 70%)
     - 33.2% (VDD), 43.0% (VSS), both on Metal1 rails
     - 34.1% (VDD), 46.1% (VSS), both on Metal1 rails

``scripts/worst_paths.py`` on the sign-off reports::

    func, bist and scan_capture setup, slow: +0.064 ns, u_dead_time_corrector/local_reciprocal[3] to product_part[0][24]
    func, bist, scan_shift and scan_capture hold, fast: +0.050 ns, g_bank[8].u_update/read_register[31] to u_dead_time_corrector/product_part[2][21] (SCD)
    scan_shift setup, slow: +0.896 ns, u_register_file/irq to the irq pin


Strict antenna check
--------------------

``make check-antenna`` ran on this GDS beside the sign-off command, at four threads, in 40
minutes, and failed::

    gate at (362.74, 2141.93) um: 202 by Ant.b_Metal2, first over the limit by Ant.b_Metal2 at 202
    gate at (363.62, 2140.20) um: 202 by Ant.b_Metal2, first over the limit by Ant.b_Metal2 at 202
    gate at (364.58, 2102.40) um: 202 by Ant.b_Metal2, first over the limit by Ant.b_Metal2 at 202
    gate at (363.70, 2104.13) um: 202 by Ant.b_Metal2, first over the limit by Ant.b_Metal2 at 202
    gate at (363.55, 2162.76) um: 200 by Ant.b_Metal2, first over the limit by Ant.b_Metal2 at 200
    gate at (363.55, 2164.61) um: 200 by Ant.b_Metal2, first over the limit by Ant.b_Metal2 at 200
    gate at (365.47, 2121.17) um: 200 by Ant.b_Metal2, first over the limit by Ant.b_Metal2 at 200
    gate at (365.47, 2122.64) um: 200 by Ant.b_Metal2, first over the limit by Ant.b_Metal2 at 200
    8 gates with 48 antenna markers in .../darlingtonia.gds, with drivers and diodes counted from the metal that joins them

No gate inside an SRAM is over the limit: the two nets of the layout of 56f4fa2 are gone. The
eight gates are those of four sample-FIFO cells west of the macros, looked up in the final
database: two ``mux2_1`` (``_1524_``, ``_1669_``) and two ``nand2_1`` (``_1558_``, ``_1372_``).
All four are loads of ``sample_delay_u_pad_adc_data_22_0_net``, the net from the delay cell
behind the ``adc_data[22]`` pad, which has no diode. The deck marks a ratio of 200 or more. The
router's check found no antenna net after the last routed stage. The closing notes of the
sign-off command say that a ratio up to 220 by this count may stand; the check holds the kit's
limit of 200, so this net is listed as a miss.


Own checks
----------

The other own checks ran after sign-off as ``make own-checks`` with the strict antenna check
left out of its list, since it had run beside the sign-off command, and all passed::

    scan: PASS every chain returns its pattern after exactly its length
      PASS lengths 460 to 461, spread 1 (limit 8)
      PASS 4 domain changes, 4 lockup latches, each transparent on the launching clock's low phase
      chain 0 to 7 tails: 42, 89, 106, 57, 45, 113, 103 and 49 um from their scan-out buffers
      PASS every tail flop within 200 um of its scan-out buffer
      PASS routed scan wiring 73795 um of 3847962 um signal wiring, 1.92% (limit 5.0%)
      ok   standard cells 735554 um2, macros 2377506 um2, core 5363185 um2: utilization 58.0%
    fourstate: 9806 samples, 808 with tdo enabled, 628 with ro_valid, 0 unknown, ended at 43812.6 ns
    bist: PASS BIST passes with good macros and names each faulty bank alone (0, 1, 2, 3, 4, 5, 6, 7, 8)
    hold_buffers: share 5.45% of cell area, limit 8%
    current_density:   Metal1     worst   34.1% (0.08861 of 0.26 mA, 0.26 um wide)   (VDD)
    current_density:   Metal1     worst   46.1% (0.1199 of 0.26 mA, 0.26 um wide)    (VSS)
    tm2_spacing: PASS no TopMetal2 line wider than 5 um is within 5 um of a neighbour over 50 um
    clock_tree_slew: PASS (not applicable)
    [checks] PASS

So ``make own-checks`` as a whole fails on this layout, on ``check-antenna`` alone.

Hand-off
--------

``make handoff`` then wrote the 14 views from this layout::

    pinout: doc/pinout.rst matches the final database
    [handoff] PASS: 14 views in /work/main/build/flow/handoff

Open
----

* The output pads' inputs have no diode. Sign-off's ``antenna`` item notes that the LEF gives the
  inputs of ``sg13g2_IOPadOut4mA``, ``sg13g2_IOPadOut16mA`` and ``sg13g2_IOPadTriOut4mA`` no gate
  area, so neither it nor the router's repair can judge their nets. The strict check on the GDS
  covers them and finds none of their nets over the limit on this layout.
* Setup and hold margins stay thin: +0.064 ns and +0.050 ns at sign-off (worst paths above).
* When no pin or gate has a diode at all, the diode report prints its farthest distance as
  0.0 um before it fails.

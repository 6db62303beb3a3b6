Clean rebuild and the routed test-mode hold stage
=================================================

Two runs of ``make signoff`` on a new machine with an empty build folder: the first from commit dc2f748, the second from commit d981f01, which adds what the first run's sign-off called for. The second built only the stages whose inputs had changed (``7_1_useful_skew``, the new ``7_2_test_hold`` and the GDS) and ran the sign-off command with ``--record``.

.. image:: clean_rebuild.png

Clean rebuild of dc2f748
------------------------

``make signoff`` ran from synthesis to the GDS in 1 hour 51 minutes (four threads a stage, eight for detailed routing), then the sign-off command (49 minutes at ``-j 8``, most of it in DRC and LVS). The tree stage wrote a database of 26,121,265 bytes, byte for byte the size of the four repeatability runs of that commit, and global route passed with the same figures as the earlier, interrupted rebuild of that commit::

    5_1_global_route: setup WNS -0.470 ns, TNS -2.52 ns, hold WNS -0.022 ns (func, slow and fast)
    6_final: setup WNS -0.372 ns, TNS -1.31 ns, hold WNS -0.091 ns (func, slow and fast)
    7_eco_after: setup WNS -0.100 ns, TNS -0.10 ns, hold WNS 0.052 ns (func, slow and fast)
    7_1_useful_skew_after: setup WNS 0.041 ns, TNS 0.00 ns, hold WNS 0.043 ns (func, slow and fast)

The detailed router ended with no marker, and no antenna net was left. Sign-off then failed three items and the record::

    SIGNOFF FAIL darlingtonia (not signed off): 26 passed; failed: slack, clocks, record; open: routing
    fail output_setup/func/slow_1p08V_125C: -0.029488 ns, ro_data_functional[1] to ro_data[1]; 1 of 21 endpoints
    fail output_setup/bist/slow_1p08V_125C: -0.029488 ns, the same pin
    fail hold/scan_shift/fast_1p32V_m40C: -0.086351 ns, read_pointer_gray[2] to g_read_pointer_sync[2].u_sync.stage[0]; 5 of 8460 endpoints
    fail hold/scan_capture/fast_1p32V_m40C: -0.086326 ns, the same path (and -0.042 ns at typical in both modes)
    fail port_skew/scan_capture/slow_1p08V_125C/clk: 0.5727 ns (at most 0.5), ro_clk toggle register at 4.474 ns, mean 3.901
    fail excepted_endpoints: 14746, recorded as 14754

Every other item passed: DRC on the main and density rules, LVS (22 of 22), IR drop, power (44.9 mW), electrical limits, crossings, equivalence and gate simulation. The own checks that ran before the run was stopped for the fix passed: the scan shift simulation of every chain, and the scan checks (chains of 460 and 461 flops, 4 lockup latches, scan wiring 1.83%).

Cause
-----

The repair and useful-skew stages time the functional mode only, and none of the three misses is visible there.

* Hold in the scan modes. In shift and capture the ADC-domain tree runs from ``clk`` through the clock multiplexer, so the domain crossings become synchronous paths. Five of them run straight from a register into a first synchronizer stage: the sample FIFO's Gray read pointer (four bits) and the acknowledge line. The capture registers' clock, through the multiplexer and the test-clock delays of the repair stage, arrived 0.36 ns after the launching leaf at the fast corner, against a path of 0.16 ns. In the functional mode these paths are crossings with a maximum delay and no hold check. On the layout of ``routing_useful_skew.rst`` they had passed, where sign-off's worst hold in any mode was +0.022 ns.
* ``ro_data[1]``. Its register drove 181 fF of wire at single strength: 1.11 ns from clock to output and 1.14 ns of slew at the slow corner, then a ``mux2_1`` into the pad. The other 20 readout pins had 0.21 ns or more.
* Port skew. The useful-skew stage brought the ``ro_clk`` toggle register 0.25 ns after the latest readout register on the flow's estimate, with seven ``buf_2`` cells. In capture that put it 0.573 ns above the mean of the 219 ``clk`` port registers.

Fix (commit d981f01)
--------------------

* ``7_1_useful_skew`` gives the readout registers the double-strength scan flop (``sdfrbpq_2``), and every single-strength cell that drives a readout pad its ``_2`` twin: 18 cells. The toggle register is brought 0.15 ns after the latest readout register, which took six ``buf_2`` cells instead of seven.
* A new stage, ``7_2_test_hold``, after it and before the GDS: the capture mode with the scan enable free, which also holds the shift paths into the scan inputs, each corner read with its own capacitance as in the useful-skew stage, hold repair with a margin of 0.05 ns, and an incremental route of the touched nets. Capture runs ``clk`` at the functional period, so the repair's setup guard covers the functional ``clk`` paths as well. The stage keeps the earlier database if its result is worse.

On a scratch copy of the rebuild's ``7_eco.odb`` the two stages gave::

    7_1_useful_skew: 18 readout registers and pad drivers strengthened
    7_1_useful_skew_after: setup WNS 0.041 ns, TNS 0.00 ns, hold WNS 0.043 ns (func, slow and fast)
    7_2_test_hold_before: setup WNS -0.265 ns, TNS -0.71 ns, hold WNS -0.086 ns (scan_capture, slow and fast)
    Inserted 15 hold buffers.
    7_2_test_hold_after: setup WNS -0.265 ns, TNS -0.71 ns, hold WNS 0.056 ns (scan_capture, slow and fast)

The stage's hold figure before the repair equals sign-off's (-0.086 ns). Its capture-mode setup figure of -0.265 ns comes from paths that only a free scan enable opens; sign-off holds the enable by case analysis in capture and passed capture setup on the same geometry.

Sign-off of d981f01
-------------------

``make signoff SIGNOFF_ARGS=--record`` ran the two changed stages (17 minutes), the GDS (38 minutes), the sign-off command (about 56 minutes at ``-j 8``) and every own check, and ended with status 0. The stages' logs repeated the scratch run's figures line for line. The verdict::

    SIGNOFF OPEN darlingtonia (not signed off): 28 passed; open: routing; not applicable: frozen, rebuilt, levels, faults, record
    PASS  slack        78 of 78 items passed
    PASS  clocks       38 of 38 items passed
    PASS  drc          3 of 3 items passed
            note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
            note: not counted: 931 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2, ..., Pad.fR_TM2)
    PASS  lvs          22 of 22 items passed
    OPEN  routing      5 of 6 items passed
            fail top_layer: 58 nets above Metal5: adc_clk on TopMetal2 at 105.000 1930.000 um, ... [open: tool: ...]
    figures: ... cell_area_um2=7.0603e+05 wire_length_um=3.7822e+06 power_mw=44.927 period_ns=9.708
             setup_slack_ns=0.040389 hold_slack_ns=0.05597 timed_endpoints=26150 ...

The readout pins now have 0.46 ns or more of output setup against ``ro_clk`` at the slow corner (``ro_data[1]`` 0.62 ns). ``--record`` wrote these figures to ``runs/signoff.csv``; against the layout of ``routing_useful_skew.rst`` cell area is 0.4% smaller, wire length 0.3% shorter, power 1.7% lower (44.9 against 45.7 mW), setup slack the same and hold slack larger (+0.056 against +0.022 ns). IR drop reads 3.4 mV (0.28%) on VDD and 3.6 mV (0.30%) on VSS.

The own checks, run by the same target on the same layout: the scan shift simulation returns every chain's pattern after exactly its length; chains of 460 and 461 flops, 4 lockup latches, no chain ending on a synchronizer's first stage, scan wiring 1.83% of the routed signal wiring; utilization 57.5% (706,032 um2 of cells); no control output unknown after reset; BIST passes and names bank 3 alone when it carries a stuck cell; hold buffers 4.80% of cell area; current density at worst 49.1% of the limit (a VSS Metal1 rail; 34.8% on VDD); TopMetal2 spacing clean; the clock-slew check has no limit to measure (N/A). All pass.

Not run on this layout: the kit's six extra-rule DRC decks.

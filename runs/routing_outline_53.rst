Routing at the 53% outline
==========================

This run took commit f28da84 from synthesis to a GDS with seal ring and fill in one ``make gds``, on the outline set at RTL freeze (core 1,700 x 3,160 um, die 2,400 x 3,860 um). Its corrector reads the ln table over two stages, the gap between strip pairs holds fixed fillers until the clock trees, and the clock trees are built without the builder's obstruction moves and with repeaters on long wires.

.. image:: routing_outline_53.png

Global routing had no overflow (16.7% of the resource used) and detailed routing ended with no marker and no antenna violation::

    Total          3314615        553832           16.71%             0 /  0 /  0
    [INFO DRT-0199]   Number of violations = 0.
    [INFO ANT-0002] Found 0 net violations.

=========================== ============== =============== ========== ===========
Stage                       Setup WNS (ns) Setup TNS (ns)  Hold (ns)  Utilization
=========================== ============== =============== ========== ===========
3_2_detail_place            +0.267         0.00            -0.425     55%
4_1_cts                     +0.250         0.00            +0.042     56%
5_1_global_route            +0.113         0.00            +0.047     57%
6_final, extracted          -1.813         -16.01          -0.045     57%
7_eco, extracted            -1.340         -2.86           -0.091     57%
=========================== ============== =============== ========== ===========

Figures are for ``func`` at the slow corner (setup) and the worst of slow and fast (hold) in the stage's own session.

Clock trees
-----------

The tree builder's obstruction moves had put branch buffers 1.0 to 1.4 mm from their loads, with 0.6 to 0.78 ns of slew at slow on the corrector's gated tree. Without those moves, with levels balanced across the clock gates and with a repeater on every clock wire over 450 um (26 repeaters), the worst tree pin reads 0.19 ns at slow at the tree stage, and 23 pins are over 0.15 ns, counting the clock pads' own pins (228 before).

The ln table
------------

The table read in two stages met timing at placement (+0.07 ns on ``quarter_held`` endpoints at ideal clocks), but global routing read -11.6 ns on it before repair and extraction -1.8 ns after detailed routing. The cause is where the placer put it. A map of the table's cells in 100 um bins shows about 4,000 of its 4,500 cells west and south of bank 8, the lone macro of the lowest strip, while the corrector's other stages stand east of that macro::

     800    .   .   .  18 296  83   .   .   .   .   .   .   4   6   8   7
     700    .   .   .  56 334 100   .   .   .   .   .   .   4   9  12  10
     600    .   .   .  80 344 107   .   .   .   .   .   .  15   8   9  11
     500    .   .   .  74 310 327 289 170  24   7   6  14  10  17  11   3
     400    .   .   .  69 354 342 319 178  40   7  10  10   7   3   2   1

Each table path then crosses the macro, on wires of 0.2 to 0.5 pF that the repair buffers in steps::

    u_core/u_dead_time_corrector/u_ln_table/_6532_/Y (sg13g2_a21oi_2)   0.469 pF   2.007 ns
    u_core/u_dead_time_corrector/u_ln_table/quarter_held[94]$_DFF_P_/D   -1.340 slack (VIOLATED)

The ECO's repair on extracted wires reached +0.003 ns, but the full reroute that follows gave the worst net a new 0.47 pF route. The fix that follows is a keep-out of fixed fillers in the pocket west and south of a lone macro during placement, tried in ``routing_pocket_keepout.rst``.

Sign-off
--------

``make signoff`` ran the sign-off command on this layout (``build/signoff/darlingtonia``, started 14:00). It passed lock, design, size, structure, equivalence, bench, coverage, crossings, placement, grid, power, macros, gate simulation, parasitics, corners, IR drop, constrained, sdc, rtl and LVS. Antenna passed apart from a pending row that no longer had anything under it. The rest, in its own words::

    fail setup/func/slow_1p08V_125C: -2.1706 ns, .../mantissa[26]$_DFF_P_/Q to .../u_ln_table/quarter_held[94]$_DFF_P_/D; 36 of 4800 endpoints miss
    fail output_setup/func/slow_1p08V_125C: -0.5611 ns, u_core/u_readout_serializer.ro_data_functional[4]$_DFFE_PN0P_/Q to ro_data[4]
    fail hold/func/fast_1p32V_m40C: -0.08072 ns, .../compare_expected$_DFFE_PN0P_/Q to u_core/g_bank[8].u_update/expected_pending$_DFF_PN0_/D
    fail hold/scan_capture/slow_1p08V_125C: -0.66565 ns, adc_data[0] to u_core/u_sample_fifo/entry[0][0]$_DFFE_PP_/D
    fail output_setup/scan_capture/slow_1p08V_125C: -0.95452 ns, .../stage_valid[9]$_DFF_PN0_/Q to ro_data[4]
    fail slew/func/slow_1p08V_125C: 27 pins over; worst scan_enable_1_buffer_44/A 4.26 ns (at most 2.507)
    fail capacitance/func/slow_1p08V_125C: 1 pins over; worst fanout9639/X 431.6 fF (at most 300)
    fail slew/func/typ_1p20V_25C: 229.59 ps (at most 150), u_core/u_register_file/irq$_DFF_PN0_/CLK; 2 of 3771 pins over
    fail rules/Min_Area/Metal2: 7482 ... and 7479 more
    fail paths: 2 of 22 exceptions match no path in any mode: set_max_delay at constraints/darlingtonia.sdc:125, set_false_path at constraints/darlingtonia.sdc:127

Port skew passed, and clock-pin slew at typical fell from 705 ps on the earlier layout to 230 ps, on two pins. The minimum-area faults come from the ECO: it saved its database after extraction, which drops the router's patches. A check of one 200 x 350 um window with the router's own rule check found no marker on the detailed-route stage's database and 22,278 on the ECO's. The DRC decks that had finished by 15:45 reported minimum area on Metal2 to Metal4 (35,370, 5,193 and 1,682), the kit's recommended Metal exit length at every pad (Pad.fR, 78 on each of Metal3 to TopMetal1, 511 on Metal2, 108 on TopMetal2), one Metal2 spacing, and density below the rules in six 800 um windows of Metal1 to Metal4 and globally for Activ and GatPoly, whose fill was not yet in the GDS. The run was stopped before its last two decks finished.

Fixes that followed, all in the next run (``routing_pocket_keepout.rst``): the ECO saves before extraction, the exceptions on the ``ro_clk`` port are gone, the tree stage aligns the ``ro_clk`` toggle register with the readout registers, repair no longer uses ``buf_1``, the hold margin is 0.1 ns, and the capture-mode tester budgets are stated.

Not checked by this run: the own checks, which ``make signoff`` runs after the command, because the command was stopped.

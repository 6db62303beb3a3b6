Routing with balanced clock trees
=================================

This run rebuilt the layout from global placement with the scan stitch, clock-tree, reset-tree and ECO changes of commits 157ea69 to b876928 and the metal fill of 4a36b73. It was made in a scratch checkout of the same files, whose build folder then became ``build/flow``, where ``make gds`` ran the ECO stage and the GDS again. The ECO additions for the scan modes came after it (see "Scan-mode additions to the ECO").

.. image:: routing_clock_balance.png

Cause
-----

On the previous layout (``routing_pocket_keepout.rst``) the worst paths ran through hold delay cells. The ``clk`` register leaves then arrived between 3.16 and 5.46 ns at the slow corner once extracted, and the corrector's gated tree 0.7 ns behind the ungated registers. Three things made that spread:

* The repeater step added a repeater 450 um along a long clock wire and then looked at the new wire again. Legalization left it a little over 450 um, so it added another in front, and one leaf in channel A ended behind seven ``buf_16`` within 40 um of each other.
* With ``-no_obstruction_aware`` the tree builder balanced a tree whose branch points it had put on the macros. The legalizer then moved them up to 500 um, and the wires that crossed a strip had to run round it, because Metal2 and Metal4 are blocked over the macros.
* The gated tree is deeper than the ungated one, and the builder balances the two only coarsely.

The routed skew reached the hold repair at global route, which answered it with delay cells in the bank 2 update loop and in the multiplier slices.

Fix
---

The tree builder keeps its own branch points off the macros now. Clock repeaters are placed evenly along a path through the free corridors, in one pass. A balance step in ``flow/scenes.tcl`` aligns the trees' medians at their roots, moves late leaves to an earlier branch of their own tree within 400 um and delays early leaves to the median. It runs on the estimates after the tree and again on the global routes in a stage of its own (``5_0_clock_balance``). The resizer refused to repair after these edits in the same session (EST-0104), which is why it is a separate stage. The readout registers and the ``ro_clk`` toggle register are aligned in both places. The core reset's ten chained ``buf_2`` became a ``buf_8`` tree. The ECO stage now reads the final stage's extraction and repairs setup by sizing and pin swaps only, then hold. It reroutes only the nets that it changed.

Two trials on the same placement decided the tree settings. With the corridor repeaters but without the builder's obstruction handling, the leaves still spread from 3.78 to 6.11 ns at the estimates, against 3.72 to 4.96 ns with it. A trial that also repeated the nets between the clock pads and their ports could not be routed (81 overflow, all in the pad ring), so nets with a port are left alone now.

Results
-------

=========================== ============== =============== ========== ===========
Stage                       Setup WNS (ns) Setup TNS (ns)  Hold (ns)  Utilization
=========================== ============== =============== ========== ===========
3_2_detail_place            +0.213         0.00            -0.440     55%
4_1_cts                     +0.148         0.00            +0.049     57%
4_2_test_hold (capture)     +0.210         0.00            +0.100     57%
5_0_clock_balance           -4.066         -178.41         -0.742     57%
5_1_global_route            -0.757         -7.52           -0.042     57%
6_final, extracted          -0.684         -4.02           -0.078     58%
7_eco, extracted            -0.419         -1.21           +0.046     58%
7_eco with scan additions   -0.424         -1.20           +0.046     58%
=========================== ============== =============== ========== ===========

The figures are for ``func``, setup at the slow corner and hold at the worse of slow and fast, each in its stage's own session. ``5_0_clock_balance`` is the global route before any repair. Global routing used 16.7% of the resource with no overflow, and detailed routing ended with no marker. The clock balance moved 58 late leaves and delayed 52 early ones after the tree. On the global routes it moved 15 and delayed 203 (299 buffers).

Two ECO variants were tried on the same routed database and not kept::

    7_eco_after: setup WNS -0.950 ns, TNS -7.03 ns, hold WNS 0.063 ns   (with slew and fanout repair)
    7_eco_after: setup WNS -0.482 ns, TNS -1.65 ns, hold WNS 0.049 ns   (trees balanced again on the extraction)

The first put ``buf_2`` fanout buffers and wire buffers on the multiplier's routed nets. The second balanced leaves that the global routes had read too slowly, and it moved the worst path to the ln table.

Scan-mode additions to the ECO
------------------------------

Sign-off on the layout above (the first ECO, commit b876928) passed hold in ``func`` and ``bist`` but found three new misses in the scan modes and one slew::

    fail port_skew/scan_capture/slow_1p08V_125C/clk: 1.1918 ns (at most 0.5), u_core/u_sample_fifo/entry[0][11]$_DFFE_PP_/CLK at 2.743, mean 3.935
    fail hold/scan_capture/slow_1p08V_125C: -0.3955 ns (at least 0), adc_data[1] to u_core/g_bank[8].u_update/written_data[6]$_DFF_P_/SCD
    fail slew/func/slow_1p08V_125C: 4 pins over; worst u_core/g_bank[3].u_sram/u_macro/B_BIST_ADDR[9] 0.668 ns (at most 0.5952)

In the scan modes the ADC-domain tree runs from ``clk`` through the clock multiplexer, which takes ``clk`` near the root, so its registers arrived 1.2 ns before the balanced ``clk`` registers. The chain heads and the ADC-domain registers take the sample pins, which the tester changes 3.0 ns after the ``clk`` edge, while their clock comes about 4.3 ns after it. A ``buf_2`` fanout buffer drove the BIST address to bank 3.

The ECO stage now puts buffers in front of the multiplexer's ``clk`` input until the ADC-domain registers' test-mode arrival meets the ``clk`` registers' mean (1.280 ns before, 0.018 ns after), two delay cells behind each of the 25 sample pads, and upsizes the buffers that drive macro pins over 0.5 ns of slew. A first version also put a delay cell in front of each chain head, which broke the 9 ns scan-in bound of the functional modes by 0.34 ns, and was taken out (commit ed36c9e). The flow's extraction after the ECO reads setup -0.424 ns, TNS -1.20 ns and hold +0.046 ns, with no antenna net.

Sign-off
--------

The sign-off command ran on the final layout (commit ed36c9e) without the decks (``build/signoff/darlingtonia``), and the DRC and LVS decks ran in a run of their own (``build/signoff/decks_final``). The first run passed lock, design, size, structure, equivalence, bench, crossings, coverage, parasitics, electrical, corners, macros, placement, grid, antenna, gate simulation, power, constrained, clocks, exceptions, sdc, IR drop (0.29% on VDD, 0.30% on VSS), rtl and mutants. Its misses::

    fail setup/func/slow_1p08V_125C: -0.90223 ns (at least 0), u_core/u_dead_time_corrector/normalized[0]$_SDFF_PP0_/Q to u_core/u_dead_time_corrector/product_part[1][27]$_DFF_P_/D; 40 of 4798 endpoints miss
    fail output_setup/func/slow_1p08V_125C: -0.068647 ns (at least 0), u_core/u_readout_serializer.ro_data_functional[2]$_DFFE_PN0P_/Q to ro_data[2]; 3 of 21 endpoints miss
    fail output_setup/scan_capture/slow_1p08V_125C: -0.60206 ns (at least 0), u_core/u_readout_serializer.ro_data_functional[9]$_DFFE_PN0P_/Q to ro_data[9]; 4 of 22 endpoints miss
    fail top_layer: 58 nets above Metal5 (the bond pads, a 'tool:' row)

Against the previous layout:

====================================== ================================ ================================
Item                                   Previous layout                  This layout
====================================== ================================ ================================
setup, ``func`` slow                   -1.41 ns, 101 endpoints          -0.90 ns, 40 endpoints
hold                                   met                              met in every mode and corner
readout bus against ``ro_clk``         -0.148 ns                        -0.069 ns, 3 pins
readout pins in ``scan_capture``       -0.705 ns (scan-out pins)        -0.602 ns (functional pins)
recovery, scan modes                   -0.46 ns, 23 endpoints           met
port skew, ``scan_capture``            0.85 ns                          met
crossings                              one first stage with two loads   pass
antenna                                one net                          pass
capacitance                            one pin, 315.5 fF                pass
metal coverage (density deck)          eight windows under 25%          0 items
====================================== ================================ ================================

The own checks pass on this layout: scan shift simulation of the final netlist, chains 460 to 461 flops with 4 lockup latches and 1.77% scan wiring, the floorplan check (57.5% routed), four-state simulation (no control output unknown in 9,806 samples), BIST naming bank 3 alone, hold buffers 4.85%, current density 37.4% at worst, TopMetal2 spacing and clock-tree slew (no limit in the constraints, so not applicable).

The decks run passed LVS (22 of 22 items). The density deck found nothing, so the metal fill of ``scripts/metal_fill.py`` closes the coverage windows. The front-end, well and four of the six extra-rule decks found nothing. The back-end deck marked only Pad.fR, the recommended 7 um metal exit where metal leaves a pad (931 markers, one or more at every pad), which the sign-off command notes for the kit's bond pad against its I/O cell and does not count. The extra-rule decks 0 and 4 were still running after an hour when this record was written, so the ``drc`` check has no verdict on this layout.

The remaining setup misses are the multiplier slices. Their clock leaves were balanced on the global routes, which read some clock wires slower than extraction does, so after extraction the product registers' leaves are early and some operands' leaves late. Balancing once more on the extraction in the ECO moved the worst path to the ln table and was not kept. Next: balance the multiplier's leaves against its operands with the extraction's view of the tree, and repair setup at global route with the margin that sign-off's 1.12 capacitance factor costs.

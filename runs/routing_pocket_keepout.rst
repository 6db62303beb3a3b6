Routing with the pocket keep-out
================================

This run built the layout that the sign-off of this commit series judges. It is ``make gds`` on the sources of commit 0ce6c57 (the run was made in a separate checkout of the same files, and its build folder then became ``build/flow``). Against ``routing_outline_53.rst`` it adds the keep-out of fixed fillers in the pocket west and south of bank 8, the removal of chained repair buffers, the ``ro_clk`` alignment in the tree stage, no ``buf_1`` in repair, a hold margin of 0.1 ns, the corrected ECO and the Activ and GatPoly fill.

.. image:: routing_pocket_keepout.png

The ln table now stands in one block east of bank 8 (x 1,200 to 1,600 um, y 300 to 1,000 um in the 100 um map), and no table path is among the worst at global route. Placement removed 104 chained repair buffers, and global routing 7. Global routing had no overflow (16.2% of the resource) and detailed routing ended with no marker.

=========================== ============== =============== ========== ===========
Stage                       Setup WNS (ns) Setup TNS (ns)  Hold (ns)  Utilization
=========================== ============== =============== ========== ===========
3_2_detail_place            +0.213         0.00            -0.440     55%
4_1_cts                     -0.066         -0.07           +0.052     57%
5_1_global_route            -0.713         -32.65          -0.390     57%
6_final, extracted          -1.200         -14.82          -0.011     57%
7_eco, extracted            -2.180         -33.06          -0.297     57%
final (routed database)     -1.200         -14.82          -0.011     57%
=========================== ============== =============== ========== ===========

Figures are for ``func`` at the slow corner (setup) and the worst of slow and fast (hold) in the stage's own session. The worst paths of the routed database are spread over four units::

    u_core/g_bank[2].u_update/read_count[25]$_DFF_P_/D                    -1.20 (VIOLATED)
    u_core/u_dead_time_corrector/product_part[0][27]$_DFF_P_/D            -0.85 (VIOLATED)
    u_core/u_bin_mapper/offset[14]$_DFFE_PN0P_/D                          -0.73 (VIOLATED)
    u_core/u_readout_mux/saturate$_DFF_P_/D                               -0.55 (VIOLATED)
    u_core/u_dead_time_corrector/u_ln_table/quarter_held[206]$_DFF_P_/D   -0.54 (VIOLATED)

The bank 2 path is its saturating read-count loop, which global routing's hold repair filled with seven delay cells against 0.46 ns of skew between registers of one channel. At placement estimates the two registers' clocks arrive within 13 ps of each other, so the skew comes from the routed clock wires. The ECO's repair reached its targets on the extracted wires, but its full reroute gave the repaired nets new routes (a ``buf_2`` fanout buffer on the corrector's reciprocal drove 0.54 pF), and the round ended at -2.180 ns. The ECO stage now keeps the routed database when a round makes setup or hold worse, and did so here.

Sign-off
--------

The sign-off command ran on this layout from 16:50 (``build/signoff/darlingtonia``). It passed lock, design, size, structure, bench, coverage, equivalence, placement, gate simulation, parasitics, grid, power, corners, macros, constrained, exceptions, sdc, IR drop, rtl and LVS, and the routing rules (the minimum-area faults of ``routing_outline_53.rst`` are gone). Clock-pin slew passed. Its misses, in its own words::

    fail setup/func/slow_1p08V_125C: -1.4125 ns, u_core/g_bank[2].u_update/read_count[11]$_DFF_P_/Q to .../read_count[25]$_DFF_P_/D; 101 of 4796 endpoints miss
    fail output_setup/func/slow_1p08V_125C: -0.14823 ns, u_core/u_readout_serializer.ro_data_functional[4]$_DFFE_PN0P_/Q to ro_data[4]
    fail recovery/scan_shift/slow_1p08V_125C: -0.45852 ns, rst_n to u_core/u_register_file/register_read_data[4]$_DFFE_PN0P_/RESET_B; 23 of 801 endpoints miss
    fail output_setup/scan_capture/slow_1p08V_125C: -0.70456 ns, u_core/u_dead_time_corrector/scaled_part[3][2]$_DFF_P_/Q to ro_data[2]
    fail port_skew/scan_capture/slow_1p08V_125C/clk: 0.84662 ns (at most 0.5), .../scaled_part[3][2]$_DFF_P_/CLK at 4.221, mean 3.374
    fail synchroniser/u_core.u_sample_fifo.read_pointer_gray: ... stage 1 of 2 must feed one flip-flop of its own clock and nothing else
    fail nets: 1 nets break an antenna rule: u_core/u_dead_time_corrector/net6927 on Metal2 (ratio 354.79, at most 200.00)
    fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_core/hold10430/X 315.5 fF (at most 300)
    fail top_layer: 58 nets above Metal5: adc_clk on TopMetal2 ... (the bond pads, a 'tool:' row)

Hold is met in every mode and corner. The DRC decks that had finished by 17:32 found no minimum-area fault, nothing in the front-end and well decks, Activ and GatPoly density within the rules, metal coverage below 25% in eight 800 um windows over the lowest strip row (Metal1 to Metal5), and the recommended metal exit length failing at every pad (Pad.fR, 931 items). Three extra-rule decks were still running.

The own checks on this layout all pass: scan shift simulation (every chain returns its pattern after exactly its length), chains 460 to 461 flops with 1.86% scan wiring, the floorplan check, four-state simulation (no control output unknown in 9,806 samples), BIST naming bank 3 alone, hold buffers 5.44%, current density 25.4% at worst, and TopMetal2 spacing.

Next: end each chain at a register near its scan-out pad and follow every synchronizer's first stage with its own second stage in the stitch; find the skew that the routed clock wires give bank 2's channel before global routing's hold repair answers it; and repair against extracted wires without a full reroute.

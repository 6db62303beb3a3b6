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

SIGNOFF_SECTION

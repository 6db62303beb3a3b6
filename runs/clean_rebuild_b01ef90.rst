Clean rebuild of b01ef90
========================

``make signoff SIGNOFF_ARGS=--record`` ran at commit b01ef90 in a fresh clone with an empty
build folder: every stage from synthesis to the GDS, then the sign-off command. This record was
committed after sign-off's verdict and before the own checks that follow it had ended, so their
results are not in it. Later commits change documents and records only.

.. image:: release_1_0.png

The picture drawn from this run's final database is byte for byte ``release_1_0.png``.

What changed since release 1.0
------------------------------

Commit b01ef90 is release 1.0 (86c3c70) with three fixes of the flow, found on the rebuilds of
the routing-margin work (``routing_margin.rst``):

* The late-leaf moves of the clock-tree balancing look their branch nets up by name, so that a
  leaf is never connected to a net that an earlier move of the same round removed as idle.
* The routed ECO stops when a clk or ADC-domain register has no clock arrival, instead of
  aligning the test-mode tree to an infinite mean. It was seen to stop on the database of
  667faf7, which had nine such registers::

      Error: 7_eco.tcl, 125 7_eco: a clk or ADC-domain register has no clock arrival

* The test-mode hold repair bounds the crossings between the ADC-domain tree and the clk tree
  to their functional 4.8 ns, which its capture-mode timing does not see otherwise (225
  registers on the ADC-domain tree in this run).

None of them changes this layout. Every stage database, from ``2_1_floorplan.odb`` to
``7_2_test_hold.odb``, and the final DEF are byte for byte those of the release run, and the
test-mode hold repair made the same 7 changes under the new bound. The GDS has the same size and
the same 14,530,746 records, and only the 313 date fields of its library and structure headers
differ::

    5_1_global_route: setup WNS -0.470 ns, TNS -2.52 ns, hold WNS -0.022 ns (func, slow and fast)
    6_final: setup WNS -0.372 ns, TNS -1.31 ns, hold WNS -0.091 ns (func, slow and fast)
    7_eco_after: setup WNS -0.100 ns, TNS -0.10 ns, hold WNS 0.052 ns (func, slow and fast)
    7_1_useful_skew_after: setup WNS 0.083 ns, TNS 0.00 ns, hold WNS 0.048 ns (func, slow and fast)
    7_2_test_hold_after: setup WNS 0.083 ns, TNS 0.00 ns, hold WNS 0.060 ns (scan_capture, slow and fast)

Sign-off
--------

The flow took 2 hours 43 minutes from synthesis to the GDS, with other runs sharing the
machine. Sign-off started at 01:36 and ended at 02:42, 66 minutes later, with the verdict of release 1.0::

    PASS  bench        15 of 15 items passed, 105 s
    PASS  coverage     3 of 3 items passed, 637 s
    PASS  slack        78 of 78 items passed, 1447 s
    OPEN  routing      5 of 6 items passed, 1930 s
            fail top_layer: 58 nets above Metal5: adc_clk on TopMetal2 at 105.000 1930.000 um, ...
    PASS  gatesim      20 of 20 items passed, 1957 s
    PASS  clocks       38 of 38 items passed, 2158 s
    PASS  mutants      2 of 2 items passed, 2407 s
    PASS  drc          3 of 3 items passed, 3516 s
    PASS  lvs          22 of 22 items passed, 3962 s
    PASS  goals        4 of 4 items passed, 0 s
    figures: bench_workload_start_ns=89045 bench_workload_end_ns=6.489e+05 bench_accepted_msps=400 bench_readout_cycles_per_bin=4 bench_eoa_latency_cycles=30 synth_cells=34127 die_area_um2=9.264e+06 core_area_um2=5.3632e+06 cell_area_um2=7.0602e+05 wire_length_um=3.7822e+06 power_mw=44.933 period_ns=9.708 setup_slack_ns=0.083273 hold_slack_ns=0.059796 timed_endpoints=26150 exceptions=20 excepted_endpoints=14746 max_delays_ns=21.8 multicycles=1
    SIGNOFF OPEN darlingtonia (not signed off): 27 passed; open: routing; not applicable: lock, frozen, rebuilt, levels, faults, record

with design, size, structure, equiv, crossings, placement, antenna, macros, power, grid,
parasitics, electrical, corners, ir, constrained, exceptions, sdc and rtl passing as well (27
passed rows in all), and lock, rebuilt and frozen not applicable in the clone. The ``top_layer``
row is the command's fault that ``signoff/pending`` lists.

Worst paths at sign-off
-----------------------

The layout is that of release 1.0, so the worst paths are those of ``clean_rebuild_43a5ac6.rst``,
whose section of that name shows them with the next step on each. Setup is +0.083 ns on the ln
table's decode (``mantissa[26]`` to ``quarter_held[96]``) in ``func``, ``bist`` and
``scan_capture``. Hold is +0.060 ns on a scan link from ``product_part[2][16]`` into
``quarter_held[203]`` in every mode. Shift setup is +0.487 ns from the ``irq`` register
through its 4 mA pad.

Not run
-------

The own checks, which were still running when this record was committed; ``make handoff`` at this commit (the views of release 1.0 come from the same layout), the
kit's extra-rule decks (run on this layout for ``release_1_0.rst``), ``make route-margin`` on
this layout (its global route is that of the margin runs of 43a5ac6 in ``routing_margin.rst``),
the stricter antenna deck of the flow notes, and the reference documents' rare-node and
transition-probability analysis.

Release 1.0
===========

``make signoff SIGNOFF_ARGS=--record`` and then ``make handoff`` ran at commit 86c3c70 in a
fresh clone with an empty build folder: every stage from synthesis to the GDS, the sign-off
command, every own check and the hand-off views. Later commits change documents, records and
the picture script (``scripts/layout_image.py``), which no build step reads.

.. image:: release_1_0.png

The picture colours the cells by unit group (``scripts/layout_image.py``): the input side blue,
bank update green, readout multiplexer orange, corrector red, reciprocal olive, serializer
purple, control brown, test pink, clock-tree and repair buffers dark grey, SRAMs grey.

What changed since 43a5ac6
--------------------------

No stage input changed. The commits in between add the hand-off views (``make handoff``,
``flow/handoff.tcl``, ``flow/handoff_sdc.tcl``), the pinout (``scripts/pinout.py``,
``doc/pinout.rst``), BIST on the final netlist with one faulty-bank run per bank, the bench run
``test_access`` with the internal checks (``make test-internal``), the integration notes, the
layout picture by unit and the routing-margin records. The flow wrote the same figures at
every stage as ``clean_rebuild_43a5ac6.rst``, and ``7_2_test_hold.odb`` and the final DEF are
byte for byte those of that rebuild. The GDS has the same size, and its only differing records
are the 313 date fields of its library and structure headers::

    5_1_global_route: setup WNS -0.470 ns, TNS -2.52 ns, hold WNS -0.022 ns (func, slow and fast)
    6_final: setup WNS -0.372 ns, TNS -1.31 ns, hold WNS -0.091 ns (func, slow and fast)
    7_eco_after: setup WNS -0.100 ns, TNS -0.10 ns, hold WNS 0.052 ns (func, slow and fast)
    7_1_useful_skew_after: setup WNS 0.083 ns, TNS 0.00 ns, hold WNS 0.048 ns (func, slow and fast)
    7_2_test_hold_after: setup WNS 0.083 ns, TNS 0.00 ns, hold WNS 0.060 ns (scan_capture, slow and fast)

Sign-off
--------

The flow took 2 hours 18 minutes from synthesis to the GDS, with scratch runs sharing the
machine, and the sign-off command 58 minutes at ``-j 8``::

    PASS  bench        15 of 15 items passed, 113 s
    PASS  coverage     3 of 3 items passed, 465 s
    PASS  gatesim      20 of 20 items passed, 944 s
    PASS  slack        78 of 78 items passed, 1064 s
    PASS  ir           2 of 2 items passed, 1382 s
    PASS  clocks       38 of 38 items passed, 1448 s
    OPEN  routing      5 of 6 items passed, 1599 s
            fail top_layer: 58 nets above Metal5: adc_clk on TopMetal2 at 105.000 1930.000 um, ...
    PASS  mutants      2 of 2 items passed, 1792 s
    PASS  drc          3 of 3 items passed, 2703 s
    PASS  lvs          22 of 22 items passed, 3216 s
    PASS  goals        4 of 4 items passed, 0 s
    figures: bench_accepted_msps=400 bench_readout_cycles_per_bin=4 bench_eoa_latency_cycles=30
             synth_cells=34127 die_area_um2=9.264e+06 cell_area_um2=7.0602e+05
             wire_length_um=3.7822e+06 power_mw=44.933 setup_slack_ns=0.083273 hold_slack_ns=0.059796
    SIGNOFF OPEN darlingtonia (not signed off): 27 passed; open: routing; not applicable: lock, frozen, rebuilt, levels, faults, record

The only open item is the ``top_layer`` row that ``signoff/pending`` marks as a fault of the
command, tried again here with the same result. The lock check reads N/A in the clone, which
has no locked copy beside it; in the project's checkout ``signoff run --only lock`` passes on
the same limits. ``--record`` wrote the same ``runs/signoff.csv``. Coverage reads 99.93% of
lines and 98.91% of branches. The mutation check catches 26 of 30 and 18 of 20, and its six
survivors are those named in ``doc/specification.rst`` (Verification). IR drop reads 3.36 mV
(0.28%) on VDD and 3.59 mV (0.30%) on VSS, and power 44.93 mW (``func``, typical corner), of
which 21.71 mW is clock, 5.21 mW pads and 3.81 mW macros.

Own checks
----------

Every own check passed (``[checks] PASS``)::

    scan: PASS every chain returns its pattern after exactly its length
      PASS lengths 460 to 461, spread 1 (limit 8)
      PASS 4 domain changes, 4 lockup latches, each transparent on the launching clock's low phase
      PASS routed scan wiring 69740 um of 3804204 um signal wiring, 1.83% (limit 5.0%)
      ok   standard cells 706021 um2, macros 2377506 um2, core 5363185 um2: utilization 57.5%
    fourstate: 9806 samples, 808 with tdo enabled, 628 with ro_valid, 0 unknown, ended at 43812.6 ns
    bist: [good] done 1 pass 1 refused 0 fail 000000000 (bank 8 first)
    bist: [bank0] done 1 pass 0 refused 0 fail 000000001 (bank 8 first)
    bist: [bank8] done 1 pass 0 refused 0 fail 100000000 (bank 8 first)
    bist: PASS BIST passes with good macros and names each faulty bank alone (0, 1, 2, 3, 4, 5, 6, 7, 8)
    hold_buffers: share 4.78% of cell area, limit 8%
    current_density:   Metal1     worst   49.1% (0.1276 of 0.26 mA, 0.26 um wide)   (VSS)
    tm2_spacing: PASS no TopMetal2 line wider than 5 um is within 5 um of a neighbour over 50 um
    clock_tree_slew: PASS (not applicable)

The ten BIST simulations (good macros, and bank 3 row 517 bit 13 stuck at 1 in each bank in
turn) ran side by side in about 10 minutes. Each faulty run reads done, no pass, and exactly
its own bank's fail bit.

Hand-off
--------

``make handoff`` then wrote the 14 views and ended with::

    pinout: 78 pads (south 13, east 25, north 12, west 28), numbered counter-clockwise from the south-west corner
    pinout: doc/pinout.rst matches the final database
    [handoff] PASS: 14 views in build/flow/handoff

The views are the GDS, the netlist, the SDC of each of the four modes, sign-off's slow and fast
SPEF, the slow and fast Liberty models, the LEF abstract, the pinout CSV and the BIST and scan
reports. The check for a missing or empty view was seen to fail once, in a scratch checkout
with an extra view name that no step writes::

    [handoff] FAIL: missing or empty: darlingtonia.absent.view

Worst paths at sign-off
-----------------------

``scripts/worst_paths.py`` gives the same paths as in ``clean_rebuild_43a5ac6.rst``, whose
section of that name shows them with the next step on each. Setup is +0.083 ns on the ln
table's decode (``mantissa[26]`` to ``quarter_held[96]``) in ``func``, ``bist`` and
``scan_capture``. Hold is +0.060 ns on a scan link from ``product_part[2][16]`` into
``quarter_held[203]`` in every mode. Shift setup is +0.487 ns from the ``irq`` register
through its 4 mA pad.

Extra-rule decks
----------------

In a run of their own (``signoff run`` on an uncommitted copy of the configuration with
``extra_rules = true``, ``--only drc``) on the GDS of 43a5ac6, whose layout this run repeats,
decks 1, 2, 3 and 5 and the front-end, well and density decks ended with no marker, and the
back-end deck marked only the 931 recommended pad metal exits (Pad.fR on Metal2 to TopMetal2)
that sign-off notes and does not count. The maximal-rule deck (0) and the latch-up deck (4)
had no result after about 145 minutes, when this record was written and the run was stopped,
as before on earlier layouts after 65, 99 and 130 minutes.

Not run
-------

``make route-margin`` on this layout (its global route is that of the margin runs in
``routing_margin.rst``), the stricter antenna deck of the flow notes, and the reference
documents' rare-node and transition-probability analysis on the workload's activity. Only
the shift of the scan chains was simulated, so the hand-off holds no capture patterns and no
fault coverage.

Routing margin at the gap and channel mouths
============================================

The clean rebuild of commit 156cb78 stopped at global route with one track too many in three
gcells at the west mouth of the gap between the strips N2 and S2. This record measures the
usage in every channel, gap and mouth, tests the margin with less capacity there, and follows
the overflow to its cause.

Usage on the layout of d981f01
------------------------------

``scripts/route_usage.tcl``, the script of ``make route-usage``, reads the global-route grid
that the database keeps and reports, for each region, the fewest free tracks per layer and
direction (free = capacity - usage, where usage includes the tracks that the layer
adjustments and blockages hold back) and the units whose nets cross the tightest gcell. It
ran on the global-route database of the clean rebuild of d981f01 (``runs/clean_rebuild.rst``)
and on that of 43a5ac6 (``runs/clean_rebuild_43a5ac6.rst``), and the two reports are the same
line for line::

    N2-S2 west mouth: x 490 to 590 um, y 2170 to 2272 um, 169 gcells
      horizontal fewest free tracks  10 at (558.0, 2257.2) um, nets there: register_file 6,
        spi_slave 4, top-level buffers 4, dead_time_corrector 4, reciprocal 3, clock trees 3, readout_mux 3
    N2-S2 body: x 590 to 1922 um, y 2170 to 2272 um, 2379 gcells
      horizontal fewest free tracks   0 at (1278.0, 2250.0) um, gcells with 2 or fewer 9, nets there:
        dead_time_corrector 29, top-level buffers 2, readout_mux 1
    N2 macro gap: x 1226 to 1286 um, y 2272 to 2657 um, 371 gcells
      vertical   fewest free tracks   0 at (1234.8, 2502.0) um, gcells with 2 or fewer 367, nets there:
        dead_time_corrector 9, top-level buffers 8, readout_mux 6, bank update 1

The register file, the SPI slave and the reciprocal settle in the west column beside the gap,
at the centre of their loads, and their nets enter the gap at its west mouth. The corrector
spreads from the north band to the south band east of the banks, so its nets cross the
strips through the 60 um gaps between the macros, whose vertical tracks are nearly all used
(367 of 371 gcells of the N2 macro gap have two free tracks or fewer).

Margin run on the layout of d981f01
-----------------------------------

``make route-margin`` repeats both global-route stages on the test-mode repair's database with
routing obstructions over the gap between the strip pairs, the gaps between the macros of a
strip and every channel and gap mouth: one track in each gcell on Metal2, Metal4 and Metal5
and two raw tracks on Metal3, or one routable track on each layer after the adjustments (7 to
20% of the capacity there). The commands of the target ran by hand on the database of the
clean rebuild, with 1,987 obstructions. The first global route ended after its 100 extra
iterations with::

    Metal3          705374        175571           24.89%             1 /  0 / 96
    Metal5         1276111        139336           10.92%             2 /  0 / 115
    Total          3288611        575403           17.50%             3 /  0 / 211
    [ERROR GRT-0116] Global routing finished with congestion.

Of the 211 overflowing gcells, 16 lie at the west mouth of the N2 to S2 gap (13 of them in the
column x = 554.4 to 561.6 um, the column of the 156cb78 failure, capacity 18 and usage 19),
and 192 lie beyond the core's east edge (x = 2,081 to 2,203 um, capacity 0) at the heights of
channels A and B, where routes out of the channels' east mouths were pushed into the pad ring.

Cause of the west-mouth column
------------------------------

The column at x = 554.4 to 561.6 um holds the first VSS strap of TopMetal1 inside the gap
(x = 557.4 to 563.4 um), and the next overflowing columns hold the next straps (VDD at 577.4,
VSS at 647.4 and VDD at 667.4 um). Each strap drops a via stack onto the Metal1 rails of all
13 rows of the gap, with a 5.6 um landing on Metal5, so that gcell column loses horizontal
tracks on every row. The gap's rows hold only clock and repair buffers.

Trials
------

=========== ============================================== ============================================
Commit      Change                                         Result
=========== ============================================== ============================================
098b8ad     gap between the strip pairs 120 um (was 100)   margin run's first global route: no overflow;
                                                           the clean rebuild itself stopped at the
                                                           incremental route after the timing repairs
                                                           (GRT-0116); after the first global route the
                                                           gap's west mouth still had 60 gcells with two
                                                           free horizontal tracks or fewer (53 at 100 um)
(scratch)   test-mode setup repair with the scan enable    global route passed; setup at the
            held, 100 um gap                               global-route estimate -1.516 ns, TNS
                                                           -22.72 ns, against -0.470 and -2.52 ns
7b64dac     no via stacks within 150 um of the macros'     margin run's first global route: no overflow
            edges in the gap (546 shapes removed; every    after 21 extra iterations (211 overflowing
            shape of VDD and VSS stays connected)          gcells at d981f01); its incremental route
                                                           after the timing repairs: GRT-0116; the
                                                           clean rebuild itself passed global route, at
                                                           -1.871 ns setup (TNS -37.72 ns) on the
                                                           estimate, and -0.215 ns (TNS -0.36 ns)
                                                           after the useful-skew stage, where 43a5ac6
                                                           reached +0.083 ns; it ran at low priority
                                                           and was stopped in 7_2
=========== ============================================== ============================================

The margin run of 7b64dac ended its first global route with::

    Metal2          378589        107058           28.28%             0 /  0 /  0
    Metal3          705385        157477           22.32%             0 /  0 /  0
    Metal4          929658        153748           16.54%             0 /  0 /  0
    Metal5         1276289        144484           11.32%             0 /  0 /  0
    Total          3289921        562767           17.11%             0 /  0 /  0

and stopped in the second stage::

    [flow] 53 chained repair buffers removed
    [ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.

The incremental route writes no congestion report when it fails, so the gcells of that
overflow were not located.

The wider gap was returned to 100 um (90c52a9) and the setup repair before routing to the
free enable (43a5ac6), and the grid change was taken back (7230ee5): the first two stopped or
lost a nanosecond at global route, and the third left -0.215 ns of setup after the useful-skew
stage, so none could be carried through a clean rebuild to sign-off in this session. The clean rebuild of
record is that of 43a5ac6 (``runs/clean_rebuild_43a5ac6.rst``), whose layout up to global route
is byte for byte that of d981f01, so the usage and the failed margin run above apply to it.

Overflow after the timing repairs
---------------------------------

Because the incremental route writes no congestion report, a scratch script read each
post-repair global-route database (``5_1_global_route.odb``), added the same 1,987 obstructions
(``flow/route_margin.tcl``) and routed every net again from the start, with 30 extra iterations
and a congestion report. It ran on the clean rebuild of 43a5ac6 and on the rebuild of 7b64dac,
whose grid has no stacks in the gap's mouths::

    43a5ac6   Total          3288611        567639           17.26%             3 /  1 / 93
    7b64dac   Total          3289921        567198           17.24%             2 /  0 / 11

============================================ =========== ===========
Overflowing gcells                           43a5ac6     7b64dac
============================================ =========== ===========
west mouth of the N2 to S2 gap               19          10
in the gap east of the mouth (x 640 to 830)  7           1
beyond the core's east edge                  48          0
below the gap's west mouth (capacity 0)      8           0
all (the report's total counts overflow)     82          11
============================================ =========== ===========

Without the stacks, the overflow after the repairs is left almost only at the gap's west mouth,
at x = 540 to 605 um and y = 2,167 to 2,232 um, where each gcell holds 20 horizontal tracks and
needs 21. The nets that cross those 10 gcells belong to the readout multiplexer (52 crossings)
and to the repair buffers that the top level holds (52), the corrector (35), the reciprocal's
outputs to the corrector (13), the clock trees (6), the register file (6) and the bank read
counts (5). The timing repairs ahead of this route add buffers to exactly these nets, because
the corrector's and the readout multiplexer's paths are the critical ones. The west mouth is
therefore where the units that the placer spreads over the core meet the west column, and a
grid change alone cannot give it the one track that it lacks with the cut. The fix at the cause
is a compact readout multiplexer and corrector east of the banks, so that their nets no longer
enter the gap from the west.

The rebuild of 7b64dac also shows why that grid was not carried to sign-off: placement and the
tree are byte for byte those of 43a5ac6, but its first global route read -4.557 ns of setup,
against -3.514 ns, and the repairs ended at -1.871 ns against -0.470 ns, on the same corrector
paths (``product_part`` and ``exponent``). The global-route estimate is 3.5 to 4.5 ns worse than
the estimate after the tree on this design, so a small change in where the corrector's nets
route moves the setup figure by more than a nanosecond.

Region for the corrector
------------------------

The layout picture with the cells coloured by unit (``clean_rebuild_43a5ac6.png``, drawn again
by the current ``scripts/layout_image.py``) shows the corrector, 19,272 cells and 228,210 um2,
about half of the standard-cell area, spread from the south-east band into the middles of
channels A and B, the east column and the west column beside the gap. A scratch run
(``make global_route`` in a clone of 5dd9f67 with the synthesis and floorplan databases of
43a5ac6) put the corrector into one inclusive region, the core south of the gap between the
strip pairs, which is 59% of the free core and so above the half at which the earlier regions
came out with negative free area (``unit_regions.rst``). The placer took it, but counted the
sites outside the region as fixed in the region's own placer (76.6% utilization there) and
kept every other cell out of the region::

    [INFO GPL-0014] Region name: corrector.
    [INFO GPL-0019] Utilization:                    76.614 %
    [WARNING GPL-0302] Target density 0.5000 is too low for the available free area.
    [WARNING GPL-0323] Divergence detected between consecutive iterations
    [WARNING GPL-0999] Revert to iter:  318 overflow: 0.245 HPWL: 2885349942
    [ERROR DPL-0017] cannot place instance u_core/u_dead_time_corrector/product_part\[3\]\[19\]$_DFF_P_.

The rest of the design was pressed into the northern 41% of the core, with cells still over the
macros when the placer reverted (``corrector_region_trial.png``), and detailed placement stopped.
Regions in this OpenROAD therefore act as fences for every other cell, so a compact corrector
needs a different means: a soft placement blockage over the channels' middles and the west
column beside the gap, or cluster placement of the corrector ahead of the rest.

.. image:: corrector_region_trial.png

Logic out of the whole gap
--------------------------

The keep-out of 86c3c70 stopped 20 um short of each strip, and the placer filled those rows:
773 cells at detailed placement, 590 of them the corrector's, with 52 of the readout
multiplexer, 50 of the SPI slave and 16 of the register file. The register file's and the SPI
slave's cells sat at the west mouth (x = 540 to 650 um), next to the overflowing gcells, and the
reciprocal's outputs ran from the west column to corrector cells in the gap. Commit 667faf7
extends the keep-out to the halos over the whole gap and adds the grid without stacks in the
mouths (as 7b64dac). Its fillers now go before the first legalization: kept until the tree
stage as before, they left a band of 510 um without a free row, the first legalization moved
a cell 581 um, and the paths after buffering lost 1.8 ns (scratch run, stopped).

``scripts/route_usage.tcl`` on the post-repair global-route databases, fewest free tracks in
one direction of a gcell:

=============================== =============== ===============
Region, direction               86c3c70         667faf7
=============================== =============== ===============
N2-S2 west mouth, horizontal    10              15
N2-S2 west mouth, vertical      3               10
N2-S2 body, horizontal          0               8
N1-N2 west mouth, horizontal    8               14
S2-S1 west mouth, horizontal    7               12
N2-S2 east mouth, horizontal    10              18
=============================== =============== ===============

Every net of that database routed again from the start with the capacity cut (the probe
above) ended without overflow, where 86c3c70 left 82 overflowing gcells::

    667faf7   Total          3289921        563840           17.14%             0 /  0 /  0

The commands of ``make route-margin`` on the 4_2 database of 667faf7 ended the first global
route with the cut without overflow::

    Total          3289921        557023           16.93%             0 /  0 /  0

and stopped again in the incremental route after the repairs (GRT-0116). A scratch copy of
that stage caught the error, saved the database and routed every net again from the start
with the same cut: no overflow (``Total 3289921 559948 17.02% 0 / 0 / 0``). The post-repair
design therefore fits with the cut, and the incremental router, which only reroutes the nets
that the repairs touched around the routes already in place, is what stops.

.. image:: gap_keepout_whole.png

The picture is the detailed placement of the rebuild of a791b66 below, which is that of 667faf7:
the gap holds no logic except at the gap between the macros of N2 and S2, and the register
file and reciprocal sit in the west column beside channel A.

Two other placements failed to route at all, with no capacity cut:

* the same keep-out without the grid change: GRT-0116 in the incremental route after the
  repairs (scratch run);
* the keep-out to the halos only in the 150 um mouths, with the 20 um rows free further in
  (f9d466a, from an empty build folder): GRT-0116 in the same place.

Timing and a stale clock connection
-----------------------------------

Keeping the corrector out of the gap moved its cells between the parts north and south of the
strips into the middles of channels A and B. The flow's figures on the scratch copy of 667faf7
(func, slow and fast):

=============================== =============== ===============
Stage                           86c3c70         667faf7
=============================== =============== ===============
3_2_detail_place                +0.213          +0.262
4_1_cts                         +0.139          -0.027
5_1_global_route                -0.470          -1.340
6_final                         -0.372          -0.828
7_eco_after                     -0.100          -0.699
7_1_useful_skew_after           +0.083          +0.007
=============================== =============== ===============

Those figures are not valid. The test-mode hold repair of the last stage met capture-mode hold
(-0.547 to +0.045 ns) with 3.7 ns of delay cells on the sample FIFO's crossings, and the
functional mode then missed their 4.8 ns bound by 1.553 ns (``scripts/mode_timing.tcl`` on that
database). The ADC-domain tree arrived 2.5 ns before clk in capture because the ECO's alignment
had read an infinite mean (``ADC-domain registers in test mode -inf ns before the clk
registers``): nine bin_mapper registers had no clock arrival. The tree balancing of 4_1 had moved
two clock leaves to a branch net that an earlier move of the same round had removed as idle,
and a delay buffer on the corrector's gated clock later took the freed net. A script that
compares each pin's net with that net's pin list found those 2 stale connections on 667faf7
and none on the databases of 86c3c70 (4_1 and 7_2).

Commit a791b66 looks the branch nets up by name, stops the ECO when a register has no clock
arrival (seen to stop on the database above), and bounds the FIFO's crossings to their
functional 4.8 ns in the test-mode hold repair.

Rebuild of a791b66
------------------

``make signoff SIGNOFF_ARGS=--record`` at a791b66, the keep-out over the whole gap with the
grid change and the three fixes, from an empty build folder, has no stale connection at 4_2
and reached these figures before it stopped::

    3_2_detail_place: setup WNS 0.262 ns, TNS 0.00 ns, hold WNS -0.410 ns
    4_2_test_hold: setup WNS 0.228 ns, TNS 0.00 ns, hold WNS 0.100 ns (scan_capture, slow and fast)
    5_0_clock_balance: setup WNS -4.660 ns, TNS -134.87 ns, hold WNS -0.756 ns (func, slow and fast)
    [ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.
    Error: 5_1_global_route.tcl, 29 GRT-0116

The commands of ``make route-margin`` on its 4_2 database passed: both global-route stages
with the capacity cut ended without overflow (first route ``Total 3289921 558568 16.98%
0 / 0 / 0``), so this layout has the margin that the cut asks for wherever the router may
route every net, and the incremental route after the repairs is what stops, with the cut and
without it, from one rebuild to the next.

A scratch copy of the global-route stage that routes every net again when the incremental
route overflows (not committed) took the same 5_0 database through: the full route ended
without overflow (``Total 3316162 552528 16.66% 0 / 0 / 0``), but the routes that the repairs
had been made against were gone, and setup at the estimate read -6.549 ns (TNS -109.38 ns)
against -0.470 ns at 86c3c70. It was stopped in detailed routing. A second scratch copy with an
incremental route between the setup and the hold repair stopped in that route (GRT-0116), so
the 256 buffers of the setup repair alone (``RSZ-0040`` in the rebuild's log) are what the
incremental router cannot fit.

The keep-out over the whole gap therefore gives the margin, but it cannot be carried to
sign-off until the repairs at global route leave the incremental router room, or until a
full route after them keeps the timing. The floorplan went back to that of release 1.0
(b01ef90), with the three fixes of a791b66, which change nothing on that layout up to the
global route (``runs/clean_rebuild_b01ef90.rst``).

Open
----

* Routing margin of the layout that is built. The floorplan of release 1.0 leaves 82
  overflowing gcells after the repairs when every net is routed again with the cut. The
  keep-out over the whole gap with the grid change leaves none and passes the margin run, but
  its own flow stops in the incremental route after the setup repair at global route. The
  next steps are fewer repair buffers there, which needs the setup at the global-route
  estimate closer to the routed figure, and a full route after the repairs that keeps the
  timing.
* The channels' east mouths: with the cut, routes out of channels A and B were pushed beyond
  the core's 79 um east column into the pad ring at 86c3c70 (48 gcells after the repairs). The
  whole-gap keep-out removed them too.
* The margin run takes 20 to 60 minutes, because the first global route runs its 100 extra
  iterations when it cannot remove the overflow. It is not part of ``make signoff``.
* No flow check compares each pin's net with that net's pin list. The ECO's stop on an
  unclocked register catches the case that was met, and the scratch comparison found none on
  the release layout.

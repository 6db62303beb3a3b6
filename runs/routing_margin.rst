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

Open
----

* The grid without stacks in the gap's mouths removes the overflow of the first global route
  with the capacity cut, which is the failure of 156cb78, and all but 11 overflowing gcells
  after the repairs, 10 of them at the gap's west mouth on the readout multiplexer's and the
  corrector's nets. It is the first change to carry to sign-off, together with a compact
  placement of those two units, and only with a setup margin at global route that absorbs the
  nanosecond that the route alone moves.
* The channels' east mouths: with the cut, routes out of channels A and B were pushed beyond
  the core's 79 um east column into the pad ring. The corrector's spread over the core, whose
  nets also fill the gaps between the macros, is the cause to work on; regions for it stopped
  the global placer in this OpenROAD (``runs/unit_regions.rst``).
* The margin run takes 35 to 60 minutes, because the first global route runs its 100 extra
  iterations when it cannot remove the overflow. It is not part of ``make signoff``.

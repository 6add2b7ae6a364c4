Term window, fixed outline and scan order
=========================================

Runs 26 to 28 take the RTL of commit b881996, in which the term window
replaces the term file and its 16:1 selection (see the specification, Term
window), through the layout with the fixed outline. Run 25 is the last run
of the first freeze and gives the figures before.

Run 26: the window and the new region
-------------------------------------

Synthesis gives 90,764 cells and 17,126 flops (95,212 and 19,702 before),
and the starting utilization in the fixed outline is 43.40%. The region of
the window and the network is 44.064 x 44.280 um at (113.508, 69.120),
between the SRAM rows' east end and the keep-out (flow of commit 7de57bb).
The global route of the routed-stage repair ended with 1,111 tracks of
overflow (10,763 in run 25), with setup at +8.2 ps and hold at +6.3 ps. The
router's own table showed that nearly all the overflow lay on the vertical
layers:

=====  ==========  ======  ============
layer  direction   usage   overflowing
=====  ==========  ======  ============
M3     vertical    52.5%   455
M5     vertical    47.2%   282
M7     vertical    51.5%   407
M2     horizontal  17.3%   7
M4     horizontal  27.1%   4
M6     horizontal  25.1%   7
=====  ==========  ======  ============

A global route of the first global placement, before scan stitching, gave
5 tracks of overflow and 763,711 um of wire, while the same route after
stitching and placement repair gave 1,229 tracks and 1,617,117 um. The
stitching stage raised the placed netlist's wire length (HPWL) from
529,415 um to 1,365,640 um.

Cause: the scan order sorted the flops by band and then, as the primary
key, by their position along the band, so consecutive flops of a chain, and
each group of 24 ``scan_en`` loads, stood at about one x across the whole
core height. Every scan net ran north and south over up to 176 um. Run 25
had the same order (HPWL 570,043 um before stitching and 1,538,883 um after),
so the overflow of every earlier run carried this share as well.

Run 27: the scan order mended
-----------------------------

The serpentine now sorts along the band first, and the stable sort by band
keeps that order inside each band (commit 2bb3f7c). Stitching takes the
HPWL from 529,415 um to 584,365 um. The global route after the clock tree
has no edge over the derated capacity, and the router prints no overflow.

The stage's judgement read 1,111 tracks, because the router writes no
congestion report when nothing is over, and the stage summed the report
that run 26 had left. The report is now deleted before the route (commit
e72c9f4). A global route of run 27's clock-tree database with the router's
per-layer table gave a total of 0 tracks, usage 17.5% of the derated
capacity and 845,587 um of wire.

Run 28: to the final database
-----------------------------

The flow of commit e72c9f4 routed run 27's clock-tree database in detail.

=============================  ============  ============  ============
figure                         run 25        run 26        run 28
=============================  ============  ============  ============
cells after synthesis          95,212        90,764        90,764
stitched HPWL                  1,538,883 um  1,365,640 um  584,365 um
global-route overflow          10,763        1,111         0
setup at the global route      +6.9 ps       +8.2 ps       +12.8 ps
final setup (flow, SS)         +6.9 ps       not routed    +13.8 ps
final hold (flow, FF)          +4.8 ps       not routed    +3.7 ps
final cells                    119,448       not routed    105,725
final cell area                18,054.5 um²  not routed    16,102.9 um²
router violations              0             not routed    0
=============================  ============  ============  ============

The region's track use by the route-guide count of the stage report was
M4 101.1%, M5 62.9% and M6 90.4% at its worst gcells in run 27 (2, 0 and 2
of 6,084 gcells over 85%), against 117.9%, 134.7% and 129.1% in run 25. How
that count relates to the router's own usage is settled in the
specification, Routing.

Run 29: the region by the router's own usage
--------------------------------------------

Run 29 built the routing stages of run 28 again with the congestion step of
commit ea5dcd3, which judges the region by the router's usage against its
capacity on the more crowded edge of each gcell (see the specification,
Routing). The final figures equal run 28's. ``make route-congestion`` gave:

::

    region M4: worst gcell 100.0 % at (127.11, 91.77) um, mean 36.6 %, 85 of 6084 gcells over 85 %
    region M5: worst gcell 66.7 % at (129.39, 79.23) um, mean 23.3 %, 0 of 6084 gcells over 85 %
    region M6: worst gcell 100.0 % at (153.33, 71.82) um, mean 32.3 %, 38 of 6084 gcells over 85 %
    FAIL fence_congestion: 123 region gcells on M4, M5, M6 over 85 % of the router's capacity, none allowed
    PASS route_overflow: 0 tracks over the router's capacity, none allowed

Run 25 had 23,842 region gcells over 85% by the same measure. The
congestion picture (``make congestion-figure``, runs/congestion.png) shows
the remaining gcells in a column along the west edge of the region's east
boxes on M4 and M6, beside the buffer cross, where the window's load
register sends its 640 term bits east to the rank-2 evaluators. That column
is the next fix. The floorplan check passed 12 of 12 on the placed DEF, the
equivalence check proved the placed netlist equal to the RTL, and the early
sign-off run passed on it.

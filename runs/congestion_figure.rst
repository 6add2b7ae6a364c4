Track use and congestion figure of runs 25, 47 and 49
=====================================================

This record reads the final global route of run 25 (commit 734e169) by the
router's own usage and capacity, as the specification's Routing and
Congestion sections now define track use, and keeps the guide count of the
earlier records beside it. The committed picture ``runs/congestion.png`` is
now that of run 49, the last whole run (section Run 49 at the end); the
pictures of runs 25 and 47 that stood there before are in the history of
this file.

Cause
-----

The fence figure of earlier runs counted the route guides in each gcell
against the free tracks, and read 134.7% on M5 in run 25 while the router
found no edge over its full capacity. The guide count takes a whole track
in every gcell that a guide touches, its end gcells too, and spreads the
straps' loss evenly over all gcells. In the worst M5 gcell, (158.46, 83.22),
15 guides meet where the gcell holds 12 tracks. Eleven of them end there
and four pass through, and the router counts 10 wires across the south edge
and 9 across the north edge.

Fix
---

The route stage now keeps its final global route's messages
(``7_global_route.log``, with the router's congestion table) and the router's
usage and capacity of every gcell edge (``7_route_grid.csv``).
``make route-gcells`` reads both, with the tracks that each edge loses
before any wire, and writes the track use of the region and of a ring one
region size wide around it. ``make route-congestion`` judges the region and
the overflow from these files.

Run 25 was built before the route stage kept those two files. They were
made by running ``flow/7_route.tcl`` of this change up to the point where
detailed routing starts, on run 25's ``6_cts.odb`` in a scratch folder, with
the stage's hooks and flags and 4 threads. That session wrote a guide file
and a congestion report identical to run 25's (``7_route.guide``, sha256
d27a21e95b5eeea8...), the same router totals (11,173 tracks after the first
global route, 10,763 after repair) and the same fence guide counts and
slack, so the grid is the one of run 25. ``make route-congestion`` and
``make congestion-figure CONGESTION_LABEL="run 25"`` then ran on
``build/pnr``.

The tracks that each edge loses were checked against the router's
congestion report of run 25. Of its 8,644 entries, 8,594 give exactly the
capacity and usage that the grid and the lost tracks give summed over the
layers of the entry's direction.

Figures
-------

The step gave::

    region M4: worst gcell 133.3 % at (127.11, 92.34) um, mean 67.7 %, 5503 of 18360 gcells over 85 %, 0 without tracks; guide count worst 117.9 %, mean 52.3 %, 605 over
    region M5: worst gcell 200.0 % at (148.77, 62.13) um, mean 94.9 %, 15070 of 18360 gcells over 85 %, 0 without tracks; guide count worst 134.7 %, mean 74.5 %, 7164 over
    region M6: worst gcell 200.0 % at (121.41, 84.93) um, mean 61.8 %, 3269 of 18360 gcells over 85 %, 945 without tracks; guide count worst 129.1 %, mean 45.9 %, 1476 over
    FAIL fence_congestion: 23842 region gcells on M4, M5, M6 over 85 % of the router's capacity, none allowed
    FAIL route_overflow: 10763 tracks over the router's capacity, none allowed

===========  ==========================  ==========================
region,      guide count                 track use
run 25       (worst, mean, over 85%)     (worst, mean, over 85%)
===========  ==========================  ==========================
M4           117.9%, 52.3%, 605          133.3%, 67.7%, 5,503
M5           134.7%, 74.5%, 7,164        200.0%, 94.9%, 15,070
M6           129.1%, 45.9%, 1,476        200.0%, 61.8%, 3,269
===========  ==========================  ==========================

The region has 18,360 gcells on each layer. On M6, 945 of them lie under
straps that leave the router no track and are counted apart. The worst
gcells of 200% on M5 and M6 are strap gcells with one track left and two
wires. The ring (106,260 gcells a layer, from (21.708, 3.240) to
(250.452, 179.280) um) reads:

=====  =====================================  ==============  =============
layer  worst gcell                            mean            over 85%
=====  =====================================  ==============  =============
M4     150.0% at (188.67, 101.46), keep-out   41.3%           7,503
M5     200.0% at (57.00, 88.92)               53.0%           34,202
M6     200.0% at (59.28, 84.93)               35.8%           5,347
=====  =====================================  ==============  =============

The worst M4 gcell of the ring is at the keep-out's south-west corner,
where the router reports its 131% hot spot. M5 is over 85% in a band
across the whole block between the SRAM rows, so the fence is not the only
crowded place.

These are the gcells that the specification's Congestion section reads, with
the grid's own figures. Each edge is given as its usage and capacity in the
grid and the tracks that it loses without any wire, then as wires against
the router's capacity:

=====  ================  ============================  ============================
layer  gcell (um)        low edge                      high edge
=====  ================  ============================  ============================
M5     (158.46, 83.22)   13 of 12, 3 lost: 10 / 9      12 of 12, 3 lost: 9 / 9
M6     (125.97, 70.68)   10 of 9, 3 lost: 7 / 6        9 of 9, 3 lost: 6 / 6
M4     (125.40, 83.79)   13 of 12, 3 lost: 10 / 9      14 of 12, 3 lost: 11 / 9
M5     (148.77, 62.13)   11 of 11, 10 lost: 1 / 1      12 of 11, 10 lost: 2 / 1
M4     (127.11, 92.34)   13 of 12, 6 lost: 7 / 6       14 of 12, 6 lost: 8 / 6
=====  ================  ============================  ============================

Not checked in run 25
---------------------

On 239 M4 edges beside the SRAM pins, outside the region, the route reads
fewer tracks than the empty grid, and they are taken as empty. A global
route of ``6_cts.odb`` in a session without the route stage's hook, which
sets the extraction rules and the repair's price of area, gave 4,156 tracks
of overflow against the stage's 11,173, so the router's result depends on
those settings. Which of the two moves it was not traced. Both congestion
targets stay missed, and the figures above replace the guide count in
``signoff/pending``.

Run 47
------

Run 47 is ``make signoff`` of commit 08fa5b8 from an empty build folder,
with the region of 35.100 x 55.620 um at (117.990, 63.450), the rank-2
evaluators' region east of it and the grid of M5 and M6 straps every
10.8 um (runs/region_trials.rst). Its congestion step gave::

    region M4: worst gcell 88.9 % at (151.05, 92.34) um, mean 29.5 %, 4 of 6076 gcells over 85 %, 0 without tracks; guide count worst 84.2 %, mean 24.4 %, 0 over
    region M5: worst gcell 55.6 % at (120.84, 65.55) um, mean 17.3 %, 0 of 6076 gcells over 85 %, 0 without tracks; guide count worst 52.1 %, mean 13.5 %, 0 over
    region M6: worst gcell 100.0 % at (148.20, 65.55) um, mean 28.2 %, 12 of 6076 gcells over 85 %, 310 without tracks; guide count worst 72.1 %, mean 19.4 %, 0 over
    FAIL fence_congestion: 16 region gcells on M4, M5, M6 over 85 % of the router's capacity, none allowed
    PASS route_overflow: 0 tracks over the router's capacity, none allowed

The ring, from the same step:

=====  ==============================  ======  =========
layer  worst gcell                     mean    over 85%
=====  ==============================  ======  =========
M4     100.0% at (153.90, 63.84)       27.1%   154
M5     77.8% at (83.22, 69.54)         17.1%   0
M6     100.0% at (153.33, 63.27)       26.4%   11
=====  ==============================  ======  =========

These are the figures of run 45, the trial of the same flow, gcell for
gcell: the build repeats at the pinned thread count. The 16 region gcells
lie within 5 um of the region's east edge or in the buffer cross's row at
y = 92 um; the ring's worst gcells stand just outside the region's
south-east corner, where the network's outputs enter the evaluators'
region.

The picture of run 47 that stood in ``runs/congestion.png`` showed these
gcells in red along the region's east edge.

Run 49
------

Run 49 is ``make signoff`` of commit 8d2e32c from an empty build folder,
with run 47's floorplan and the region's budget for the global router
(runs/region_budget.rst). Its congestion step gave::

    region M4: worst gcell 77.8 % at (120.27, 92.34) um, mean 29.3 %, 0 of 6076 gcells over 85 %, 0 without tracks; guide count worst 84.2 %, mean 24.3 %, 0 over
    region M5: worst gcell 55.6 % at (120.84, 64.98) um, mean 17.4 %, 0 of 6076 gcells over 85 %, 0 without tracks; guide count worst 52.1 %, mean 13.6 %, 0 over
    region M6: worst gcell 83.3 % at (120.27, 92.34) um, mean 28.1 %, 0 of 6076 gcells over 85 %, 310 without tracks; guide count worst 84.1 %, mean 19.3 %, 0 over
    PASS fence_congestion: 0 region gcells on M4, M5, M6 over 85 % of the router's capacity, none allowed
    PASS route_overflow: 0 tracks over the router's capacity, none allowed

The ring, from the same step:

=====  ==============================  ======  =========
layer  worst gcell                     mean    over 85%
=====  ==============================  ======  =========
M4     100.0% at (153.90, 63.84)       27.1%   151
M5     77.8% at (83.22, 69.54)         17.1%   0
M6     100.0% at (153.90, 65.55)       26.5%   4
=====  ==============================  ======  =========

The worst region gcells are now 7 of 9 tracks on M4 and 5 of 6 on M6, the
most that the budget leaves. The ring is not judged. Of its 151 gcells over
85% on M4, 82 lie in the 5 um strip east of the region, where the network's
outputs cross into the rank-2 evaluators' region (79 of 154 in run 47).

.. figure:: congestion.png

   Track use at the final global route of run 49 on M4, M5 and M6, the
   network region's four boxes in white and the ring around them, with 85%
   of the router's capacity marked on the scale. At this size a gcell is one
   pixel. Generated by ``scripts/congestion_figure.py``, the script of
   ``make congestion-figure``, with the label "run 49", from
   ``build/pnr/reports/route_gcells.csv`` of run 49's build. The target's
   own run of route-gcells, after the sign-off run, wrote the same summary
   as the congestion step, line for line.

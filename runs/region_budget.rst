Region budget for the global router (run 48)
==============================================

Run 47 left 16 of the network region's 6,076 gcells over the 85% track-use
limit (M4 4, M6 12), each one track over (8 of 9 on M4, 6 of 6 on M6),
beside region gcells whose mean use was 29.5% on M4 and 28.2% on M6, and
with no overflow anywhere. The earlier attempts changed what the router is
given to route. None told the router the limit: the route is judged against
85% of the capacity under the layer adjustment but runs against all of it,
so the router fills an edge gcell to its capacity wherever that is the
shortest way, although the gcells beside it have room.

Fix
---

The route stage now routes no net to lay out the gcell grid, then cuts the
router's capacity on M4, M5 and M6 by 15% over the region's gcells and the
column west and row south of them (``budget_region_tracks`` in
``flow/fence_use.tcl``), and routes. The ECO stage gives the same cut
before its incremental route, and ``make congestion`` before its route of
the placement. ``make route-gcells`` still judges each edge against its
capacity under the layer adjustment alone (see the plan's Congestion
section).

How the router applies the cut
------------------------------

These figures were read from the router's grid after routes of no net on run
47's clock-tree database, with the layer adjustment of 0.25 and a region
cut of 0.15 on M4 to M6 over boxes placed differently against the gcell
grid (0.57 um gcells; the region spans columns 207 to 268 and rows 111 to
208). Tracks are given as "left of nominal" for a gcell edge of M4, which
has 12 tracks, 9 of them left after the layer adjustment.

==============================================  ==========================  =============
box                                             first column and row        interior
==============================================  ==========================  =============
edges on gcell boundaries                       1 of 12 left                7 of 12 left
edges in the middle of gcells                   3 of 12 left, both ends     7 of 12 left
4 database units outside the boundaries         8 of 12 left, both ends     7 of 12 left
1 database unit outside, the flow's box         8 of 12 west and south,     7 of 12 left
                                                9 of 12 east and north
==============================================  ==========================  =============

The flow's box takes one more column and row on the west and south.

The cut therefore falls on the capacity left after the layer adjustment,
rounded down, and a partly covered gcell at the box's edge is cut by the
part of the box inside it rather than by the share, while a box edge on a
gcell boundary leaves the first column and row nearly closed. Over the
flow's box every region edge and every edge into the region from the west
and south kept floor(0.85 C) of its C tracks, counted over the region and
the lead-in column and row:

=====  ========================================================
layer  capacity C -> after the cut (edges)
=====  ========================================================
M4     9 -> 7 (5,133), 8 -> 6 (941), 7 -> 5 (163)
M5     9 -> 7 (5,049), 8 -> 6 (594), 6 -> 5 (297), 4 -> 3 (99),
       3 -> 2 (198)
M6     6 -> 5 (5,481), 5 -> 4 (63), 4 -> 3 (378), 0 -> 0 (315)
=====  ========================================================

No edge kept more than 85% of C.

Run 48
------

Run 48 ran ``make route route-gcells``, then ``make finish``, of the budget
on run 47's synthesized netlist. Its flow was that of commit c1cfd94 without
the reports of the paths from the network to the rank-2 evaluators, which
were added after it and change no layout: run 49 of c1cfd94's successor
wrote a global-route grid identical, byte for byte, to run 48's. Its floorplan report and its scan and
placement DEFs were identical, byte for byte, to run 47's, so the route
stage is the first that differs.

===========================================  ==================  ==================
figure                                       run 47              run 48
===========================================  ==================  ==================
region gcells over 85%, M4 / M5 / M6         4 / 0 / 12          0 / 0 / 0
worst region gcell, M4 / M5 / M6             88.9 / 55.6 / 100   77.8 / 55.6 / 83.3
mean region track use, M4 / M5 / M6 (%)      29.5 / 17.3 / 28.2  29.3 / 17.4 / 28.1
ring gcells over 85%, M4 / M5 / M6           154 / 0 / 11        151 / 0 / 4
5 um strip east of the region, M4 / M6 over  79 / 11             82 / 2
global-route overflow (tracks)               0                   0
global route: WNS / hold at FF (ps)          +14.4 / +6.8        +15.0 / +6.8
routed: WNS / hold at FF (ps)                +19.9 / +5.2        +19.9 / +5.2
after the ECO: WNS / hold at FF (ps)         +19.8 / +10.0       +19.8 / +10.1
cells / area (um2) after finish              108,009 / 16,234.3  108,010 / 16,234.1
router violations                            0                   0
===========================================  ==================  ==================

From ``route_gcells.txt`` of run 48::

    region M4: worst gcell 77.8 % at (120.27, 92.34) um, mean 29.3 %, 0 of 6076 gcells over 85 %
    region M5: worst gcell 55.6 % at (120.84, 64.98) um, mean 17.4 %, 0 of 6076 gcells over 85 %
    region M6: worst gcell 83.3 % at (120.27, 92.34) um, mean 28.1 %, 0 of 6076 gcells over 85 %, 310 without tracks
    region_gcells_over 0

The wires moved within the region; its mean use did not change, and the
ring and the strip east of the region, which carries the network's outputs
to the rank-2 evaluators, did not fill up. The worst setup path from the
network's registers to the rank-2 evaluators' registers after run 48's ECO
had 570.0 ps of slack at SS, so the detours cost that interface nothing
that matters. The other remedies that the cause suggested (a partial
placement blockage inside the east edge, the evaluators' input buffers
east of it, a layer range for the output nets) were not needed and were not
tried.

The measure against a changed grid
----------------------------------

``make route-gcells`` must read a gcell at the cut capacity as within the
limit and a gcell one wire over it as over. Run 48's grid was copied with
six edges set by hand and judged again (``ROUTE_GRID`` pointing to the
copy):

==========  ======================================  ==============  ============
gcell       edge set                                wires / tracks  track use
==========  ======================================  ==============  ============
M4 230,150  its east edge, to the cut capacity      7 / 9           77.8%
M4 207,150  its west edge, to the cut capacity      7 / 9           77.8%
M4 240,150  its east edge, one wire over the cut    8 / 9           88.9%, over
M4 268,150  its east edge, one wire over the cut    8 / 9           88.9%, over
M6 230,160  its east edge, to the cut capacity      5 / 6           83.3%
M6 240,160  its east edge, one wire over the cut    6 / 6           100.0%, over
==========  ======================================  ==============  ============

The summary counted 3 M4 and 2 M6 region gcells over (each edge set over
also shows in the gcell east of it) and 3 tracks of grid overflow.

The rank-2 region's guard
-------------------------

The floorplan stage now stops unless the rank-2 evaluators' region lies in
the core, clear of the keep-out, the network's region and the SRAMs with
their halo. It was run twice with a bad setting given by a hook:

- a density of 0.1: ``rank-2 region 157.410 63.450 498.582 99.630 does not
  fit in the core``
- a keep-out gap of -5 um: ``rank-2 region 157.410 63.450 220.914 106.650
  overlaps the keep-out``

With the committed settings the floorplan report is unchanged.

Not checked here
----------------

Run 48 ran no sign-off; run 49 (``runs/whole_signoff.rst``) is the whole
run of the committed flow. In run 49 the new reports gave the worst setup
path from the network to the rank-2 evaluators +575.7 ps at the global
route and +570.0 ps after the ECO.

The ECO stage gives the budget before its incremental global route, but
whether the router applies a region cut to the nets that an incremental
session routes again was not read. The region is judged on the route
stage's global route, before the ECO, and the ECO's 5,119 rerouted nets are
not judged by the congestion step. The readings of how the router applies
the cut were taken on run 47's database only, with this version of the
router.

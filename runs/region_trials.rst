Network region: the east edge, the power grid and the hold margin
=================================================================

Runs 30 to 46 start from run 29 (commit ea5dcd3 for the figures, flow of
commit c4367d8 or b9e95ad, RTL of b881996), in which 123 gcells of the
network region stood over 85% of the router's capacity at the global route
(M4 85, M6 38 of 6,084). Each run is one change of settings or scripts on
top of that flow, built from the floorplan to the global route in a build
folder of its own with the same synthesized netlist, and judged with
``make route-gcells`` (the measure of the specification, Congestion). Runs 30
to 32 had the flow of commit c4367d8, the later ones that of b9e95ad, which
differs only after the global route. Runs 44 and 47 are whole sign-off runs
(see the record Whole sign-off runs).

What crosses the region's east edge
-----------------------------------

The hot gcells of run 29 were not where its pending row had put them, along
the west edge of the east boxes, but in the last 4.3 um inside the region's
east edge (x 153.3 to 157.6 um; 111 of the 123) and in three narrow columns
further west (x = 127.4, 138.2 and 149.0 um). A script listed the nets whose M4 or M6 guides cross a
line across the region's full height, and their drivers and loads
(a scratch script, not committed, run on run 29's global-route database and
guides; a net counts once however many of its guides cross):

==========================================  ===================  ===================
nets crossing the line, by driver and load  x = 156.5 (inside)   x = 159.6 (outside)
==========================================  ===================  ===================
network or window to the evaluators         182                  277
repair buffers to the evaluators            176                  189
transform or hold buffers east of the       158                  95
line, to the network
network internal                            127                  0
transform internal, passing over            82                   104
others                                      94                   52
total                                       819                  717
==========================================  ===================  ===================

Of the network's output nets in run 38's placed database, 384 go to both
rank-2 evaluators and 244 pass through repair buffers first; the rank-1 evaluators take only a handful. The
rank-2 evaluators lie east and south-east of the region, from y = 40 to
92 um, so every output leaves through the east edge. The region's east edge
therefore carries the outputs, the transform's outputs from the transform
cells that the placer put east of it, and the region's own wires, 76% of the
router's capacity on M4 and 78% on M6 on average over the column at
x = 156.8 um.

A second cause lay in the router's capacity itself. The M4 capacity of a
gcell is 8.9 tracks after the 25% reserve, but about 6.4 in the two gcell
columns under each M5 strap pair (every 5.4 um): each strap meets the M2
rail of its net in every second row through a stack of vias whose M3 and M4
pads (0.092 and 0.104 um long, 0.024 um high) take the track they stand on
and, off the track grid, the next one too. Of the 85 hot M4 gcells of run
29, 44 had a capacity of 6 to 8 and 41 had 8 of the full 9 tracks in use.

The trials
----------

Region size is width by height in um, at its lower-left corner. "Over" is
the count of region gcells above 85% on M4, M5 and M6, with the worst gcell;
"ring" is the count in the ring of one region size around it. WNS and hold
are the route stage's figures at the global route after its repair.

===  ====================================  =========================  =================  ====================  =================  ========  =========
run  change from run 29                    region                     over M4 / M5 / M6  worst M4 / M5 / M6    ring M4 / M5 / M6  WNS (ps)  hold (ps)
===  ====================================  =========================  =================  ====================  =================  ========  =========
29   none                                  44.1 x 44.3 (113.5, 69.1)  85 / 0 / 38 = 123  100.0 / 66.7 / 100.0  404 / 101 / 60     +12.8     +6.5
30   width to height 0.6                   35.1 x 55.6 (118.0, 63.5)  66 / 0 / 7 = 73    100.0 / 77.8 / 100.0  341 / 100 / 57     +14.5     +6.9
31   0.6, cells at 28% density             38.8 x 62.1 (116.2, 60.2)  105 / 0 / 3 = 108  100.0 / 77.8 / 100.0  290 / 97 / 13      +19.1     +6.5
32   width to height 0.45                  31.0 x 63.7 (120.0, 59.4)  83 / 0 / 7 = 90    100.0 / 66.7 / 100.0  219 / 61 / 25      +16.9     +6.1
33   0.6, M5 straps every 10.8 um          35.1 x 55.6                38 / 0 / 11 = 49   100.0 / 77.8 / 100.0  223 / 67 / 43      +12.8     +6.6
34   0.6, M5 and M6 straps every 10.8 um   35.1 x 55.6                25 / 2 / 24 = 51   100.0 / 88.9 / 100.0  202 / 93 / 35      +20.8     +6.0
35   1.0, M5 and M6 every 10.8 um          44.1 x 44.3                40 / 0 / 34 = 74   100.0 / 66.7 / 100.0  171 / 93 / 38      +20.7     +5.9
36   2.0, M5 and M6 every 10.8 um          60.5 x 32.4 (105.3, 75.1)  50 / 0 / 19 = 69   100.0 / 77.8 / 100.0  139 / 61 / 29      +17.5     +6.9
37   1.5, M5 and M6 every 10.8 um          52.9 x 36.7 (109.1, 72.9)  30 / 0 / 20 = 50   100.0 / 77.8 / 100.0  138 / 34 / 29      +12.9     +6.7
38   as 34, stack pads on the tracks       35.1 x 55.6                18 / 0 / 8 = 26    88.9 / 75.0 / 100.0   174 / 84 / 9       +15.5     +5.6
39   as 38 at width to height 1.0          44.1 x 44.3                71 / 0 / 29 = 100  100.0 / 66.7 / 100.0  95 / 65 / 36       +15.3     +5.4
40   as 38 at width to height 1.5          52.9 x 36.7                41 / 0 / 42 = 83   88.9 / 77.8 / 100.0   104 / 45 / 15      +18.7     +6.9
41   as 38, cells at 30% density           37.6 x 59.9 (116.7, 61.3)  57 / 0 / 17 = 74   100.0 / 77.8 / 100.0  113 / 33 / 41      +11.5     +6.7
42   as 38, hold margin 10 ps in the flow  35.1 x 55.6                38 / 0 / 16 = 54   100.0 / 66.7 / 100.0  179 / 107 / 34     +15.0     +10.0
45   as 38, rank-2 region east, one box    35.1 x 55.6                4 / 0 / 12 = 16    88.9 / 55.6 / 100.0   154 / 0 / 11       +14.4     +6.8
46   as 38, rank-2 region east, L-shaped   35.1 x 55.6                17 / 0 / 5 = 22    88.9 / 66.7 / 100.0   157 / 4 / 28       +12.4     +6.3
===  ====================================  =========================  =================  ====================  =================  ========  =========

Every run had 0 tracks of global-route overflow. Runs at the same region
size differ by up to 30 gcells for changes that move every cell a little,
so a single run does not rank two regions of nearly the same shape; what the
trials do show is each change's effect on the hot gcells' capacity.

- Straps every 10.8 um (runs 33 and 34): half the capacity dips go, and the
  M4 count falls by 28 to 41. M6 then holds more of the traffic. The grid
  check passed on run 34's final database; its IR figure is given below.
- Stack pads on the tracks (run 38, ``add_pdn_connect -ongrid {M3 M4}``): the
  capacity under a strap rises from 6.4 to 7.3 tracks at x = 153.9 um, from
  6.5 to 7.4 at 143.1 and from 7.0 to 8.0 at 132.2 (runs 34 and 38, same
  placement of the straps). In run 38, 2 of the 18 hot M4 gcells lie
  under a strap (x = 132.2 and 132.8 um); the other 16 have 8 of 9 or 7 of 8
  tracks in use within 2.6 um of the east edge (x 150.5 to 153.1 um), as do
  the 8 on M6 with 6 of 6.
- The region's shape moves the count less than the run-to-run spread, but
  every tall region (30, 33, 34, 38) kept the M6 count low.
- A hold margin of 10 ps in the flow (run 42) added 1,635 hold buffers before
  the global route and doubled the hot gcells.

The residue of run 38 is the east edge's traffic itself. Along a line 0.9 um
inside it, 1,001 nets cross on M4 and M6: 423 outputs of the network and of
its repair buffers to the evaluators, 236 transform outputs and hold buffers
entering from the east toward the network, 142 of the region's own nets, 107
transform nets passing over and 93 others. The transform outputs come from
transform cells that the placer put east and north-east of the region,
where the specification (Floorplan) has the evaluators.

Runs 45 and 46: a region for the rank-2 evaluators
--------------------------------------------------

The specification's floorplan has the rank-2 evaluators east of the
network at its height, south of the keep-out, but the placer had put them
south-east of it (y = 40 to 92 um) and filled the space east of the
network's north half with transform cells. Run 45 gives the evaluators'
7,955 cells (1,234.2 um² after the scan swap) an exclusive region of their
own at 45% density, 75.8 x 36.2 um at (157.41, 63.45), from one buffer
channel east of the network to the east and from the network's south edge
to 2.16 um below the keep-out. Run 46 makes the region an L, with a second
box beside the keep-out's west side up to the network's north edge.

In run 45 the mean track use in the region fell from 33.8% to 29.5% on M4
and from 23.0% to 17.3% on M5 (run 38), and the line 0.9 um inside the east
edge is crossed by 919 nets instead of 1,001. 16 gcells stay over 85%: 4 on
M4 at y = 92 um, in the row of the buffer cross (two at x = 121.7 um and two
at 151.4 um), with 8 of 9 or 7 of 8 tracks in use, and 12 on M6 with 6 of 6
within 5 um of the east edge, in the south rows (y = 63 to 71 um) and at
y = 103 um.
Run 46 moved the transform cells out of the space east of the network
altogether (848 nets on the line, 94 of them from transform cells east of
it) and left 22 gcells, most in the north-east corner (y = 114 to 119 um).
The one-box region of run 45 is the committed one (commit 08fa5b8), being
the simpler and the better of the two.

Run 43: hold margin by the ECO
------------------------------

The route stage of run 38 ended with setup +16.9 ps and hold +4.1 ps at the
fast corner on extracted wires. The ECO stage, with a hold target of 10 ps
(commit 610adb9), repaired hold on the routed database of run 38 and routed
5,113 nets again: hold +10.0 ps, setup +16.9 ps, 106,373 cells (2,204 more),
0 router violations, in 61 s. The hold buffers come after the global route,
so they do not change the region's figures, which are judged there.

After these trials
------------------

Every trial above changed what the router is given to route, and the 16
gcells of run 45 were each one track over beside gcells at about 30%. Run
48 then gave the router the region's budget on the floorplan of run 45 and
left no region gcell over 85% (runs/region_budget.rst), and run 49 is the
whole run of that flow.

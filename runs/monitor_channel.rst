Monitor channel (runs 50 to 52)
===============================

Release 1.2 opens the monitor keep-out on M1 to M7 and a 2.160 um channel
from it to the north edge on M6 and M7, as a change of metal alone on release
1.1's final database (the specification, Monitor channel). Runs 50a to 50d
ran the change's stage and the track-use measure on a copy of run 49's
build, which is release 1.1's, with the commands that ``make monitor
monitor-route-congestion`` runs. Run 51 was ``make
monitor-signoff`` of commit c9f2ccf from an empty build folder, stopped after
the layout when run 50d changed the stage. Run 52 is ``make monitor-signoff
SIGNOFF_FLAGS=--record`` of commit 4720cb4 from an empty build folder in a
clean clone.

The channel
-----------

Every run found the same 239 signal nets with an M6 or M7 wire, or a via
onto either, closer than 0.072 um to the opening: 201 signal and 8 clock nets
by a first shape on M6, 27 and 3 on M7. Three clock nets crossed the
keep-out itself on M6: two leaf nets of the sweep's tree at y 105.3 and
116.6 um and the gated clock of rank-2 evaluator 1 at y 102.1 um. The stage
cut 14 M6 straps and the ``VSS`` M7 strap at x 205.044 um, removed one V6 and
two V7 vias of that strap inside the keep-out, and checked that every piece
beside the opening meets a via of its net:

::

    strap VSS M7 205.044 3.609 205.588 179.840 cut into (205.044 3.609 205.588 101.790) (205.044 117.990 205.588 179.840)
    strap VDD M6 3.348 111.993 262.668 112.281 cut into (3.348 111.993 189.324 112.281) (205.362 111.993 262.668 112.281)
    via VSS via6_7_544_288_4_7_78_78 205.044 111.609 205.588 111.897 removed

The first run without the stage's hook stopped on DRT-9890, which the router
prints as an error until it is allowed, as the route stage's hook does. A
first check that no signal wire was left in the opening took the boxes grown
by 0.072 um and flagged a via landing 0.067 um east and 0.051 um south of
the keep-out's corner, 0.084 um from it; the check now measures the distance
between nearest points.

The region's budget in an incremental route
-------------------------------------------

Run 50a routed the 239 nets again under the region's budget, with no
overflow, setup +19.8 ps and hold +9.8 ps by the layout's own timing.
Judged as ``make route-gcells`` judges the route stage, its grid read 0
region gcells over 85%. That reading was wrong. A second route of the same
nets without the budget showed that the router had cut each region edge by
1 or 2 tracks, where the measure subtracts the 2 tracks that it reads on an
empty grid:

=================================  =====================================
M4 edges, 9 tracks after the       cut in the incremental route
layer adjustment, by wires on it
=================================  =====================================
0 to 2 wires                       2 tracks (2,684 edges)
3 to 7 wires                       1 track, 2 on 9 edges (2,292 edges)
8 wires                            0 or 1 track (12 edges)
=================================  =====================================

The router takes the wires already there as used tracks and cuts the
budget's 15% from the tracks that they leave, so an edge with 3 wires left
may take 8 of 9. Routes of no net on the changed database, without and with
the budget, gave the same cut on 6,232 of 6,237 M4 edges of the region.
The incremental route of release 1.1's ECO stage, which routed 5,119 nets
again after the region was judged, was cut the same way.

The measure now takes the cut from a file (``ROUTE_CUT``) read by routes of
no net on the database that the incremental route started from, which the
stage writes before it routes. Read so, run 50a's route put 25 of the
region's 6,076 M4 gcells over 85%, each at 8 of 9 tracks (or 7 of 8), along
the region's east edge and in the row at y 92.3 um. Release 1.1's final wires,
read by a route of no net on its final database with that database's cut,
put the same part of the region over: 25 M4 and 2 M6 gcells, worst 100%.
Release 1.1 was judged on its route stage's global route, before the ECO
stage, and passed there (0 over, worst 77.8%).

Fix
---

Runs 50b to 50d also routed again the nets with a wire or via on the
gcell's layer in crowded region gcells of release 1.1's final wires:

=====  ==========================================  ===========  ===================  ==================
run    nets routed again besides the 239           nets         region gcells over   worst M4 / M6
                                                                85%, M4 / M5 / M6
=====  ==========================================  ===========  ===================  ==================
50a    none                                        0            25 / 0 / 0           88.9% / 83.3%
50b    in gcells over 85%                          105          2 / 0 / 0            88.9% / 83.3%
50c    in gcells over 75%                          405          4 / 0 / 0            88.9% / 83.3%
50d    with a wire on M4 to M6 in the region       2,260        0 / 0 / 0            77.8% / 83.3%
=====  ==========================================  ===========  ===================  ==================

With some wires kept, a gcell next to a cleared one took the rerouted nets
over the limit. Taking every M4 to M6 wire out of the region gives the
incremental route the budget of the whole capacity there, as the route
stage had, and run 50d's figures equal run 49's route stage (77.8%, 55.6%,
83.3%). In each of runs 50b and 50d the changed grid stood at or above the
start database's on every region edge, so the wires taken off no longer
counted when the route was made. The stage keeps run 50d's selection.

Run 52
------

Run 52 built release 1.1 again from an empty build folder, with a final DEF
identical, byte for byte, to run 49's, then the change, whose DEF was
identical to run 50d's. The change routed 2,499 nets again (239 for the
opening, 2,260 in the region, 115 of them clock nets), and the sign-off
command counted 2,191 nets whose wiring differs from release 1.1's. Its
steps:

::

    monitor                  PASS    577 s
    monitor-signoff-run      PASS   5962 s
    monitor-scan-shift       PASS      9 s
    monitor-reset-4state     PASS      9 s
    monitor-check-floorplan  PASS     71 s
    monitor-check-keepout    PASS      9 s
    monitor-route-congestion PASS     17 s
    sign-off command: SIGNOFF PASS hawfinch_csi_monitor: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    signoff: 0 of 7 steps failed

Sign-off figures unless said, against release 1.1's run 49:

=========================================  ======================  ======================
figure                                     release 1.1 (run 49)    release 1.2 (run 52)
=========================================  ======================  ======================
setup, func at SS                          +27.6 ps                +27.8 ps
hold, FF (both modes)                      +8.96 ps                +8.99 ps
hold, SS                                   +23.5 ps                +24.5 ps
clock skew, port skew, clock slew          28.0, 17.4, 27.4 ps     28.0, 17.0, 27.5 ps
mean core clock arrival, SS / FF           322.9 / 199.3 ps        323.3 / 199.7 ps
IR drop, VDD (estimate)                    2.18%, 15.3 mV          2.18%, 15.3 mV
IR drop, VSS (estimate)                    1.66%, 11.6 mV          1.66%, 11.6 mV
power at TT (estimate)                     79.40 mW                79.41 mW
region gcells over 85%, M4 / M5 / M6,      0 / 0 / 0               0 / 0 / 0
judged global route
region worst gcell, M4 / M5 / M6           77.8 / 55.6 / 83.3%     77.8 / 55.6 / 83.3%
ring gcells over 85%, M4 / M5 / M6         151 / 0 / 4             150 / 14 / 7
(not judged)
region gcells over 85% in the final        25 / 0 / 2 (worst       28 / 0 / 0 (worst
wires, M4 / M5 / M6 (reading, run 50d)     100%)                   88.9%)
nets routed again (the change's count)     none                    2,499
straps cut, vias removed                   none                    15, 3
cells added, removed, resized, moved       none                    0, 0, 0, 0
DRC, LVS                                   0 of 258 rules, clean   0 of 258 rules, clean
wire length                                650,892 um              651,934 um
Liberty arcs against the block, SS and FF  within 0.46 ps          within 0.46 ps
=========================================  ======================  ======================

The judged global route of release 1.1 is its route stage's and that of
release 1.2 is the change's incremental route. The worst drop on each rail
lies in the northwest, far from the opening, so the cut straps did not move
it. Hold at FF stays the thinnest margin. The keep-out check of the release
commit 8e13c00, which adds the check that no cut-layer shape of the
abstract lies over the opening, passed on run 52's files as well.

Not checked
-----------

- The final wires put 28 region gcells on M4 at 8 of 9 tracks when read on
  the final database, because the detailed router leaves the global route's
  guides in places. Release 1.1's final wires read 25 M4 and 2 M6 over the
  same way. The limit is judged on the global route, as the specification
  says, and this reading is kept only as a record (``make
  monitor-wired-gcells``, run on run 50d's build, whose databases equal run
  52's).
- The sign-off command's DRC ran its deck on 107 of the die's 532 windows
  of 10 um, drawn by its seed, and its files do not say which. Whether the
  windows over the cut strap ends and the opening's edges were among them
  was not read.
- No route of the assumed monitor connections through the opening was
  made, so the packing of 20 signals and a 0.288 um supply pair in 2.160 um
  rests on arithmetic (doc/design_review.rst, DR-31).
- The block's coupling to chip wires in the channel is not extracted here.

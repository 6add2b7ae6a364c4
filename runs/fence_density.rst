Fence at 35% density
====================

Run 2 left the fence's vertical layers near 80% on average, and the
router's derated capacity exceeded on 10,125 edges. This run lowered the
fence's cell density from 50% to 35%, which made it 58.536 x 58.860 um at
(110.106, 63.990), with 51% of its edge tracks used. Its east edge stays
24.6 um west of the keep-out.

==============================  ===============  ===============
figure                          50% (run 2)      35% (run 3)
==============================  ===============  ===============
WNS, TNS (slow, func)           +17.4 ps, 0      +14.6 ps, 0
tracks over derated capacity    10,300           5,636
edges over derated capacity     10,125           5,554
fence M4 mean, 99th pct.        46%, 84%         42%, 84%
fence M5 mean, 99th pct.        81%, 108%        79%, 108%
fence M6 mean, 99th pct.        36%, 90%         37%, 90%
==============================  ===============  ===============

The larger fence halved the crowding that the router sees over the whole
block for 3 ps of setup slack, so the flow keeps 35%. It left the fence's
own M5 use nearly as it was, because the network's vertical wiring grows
with the fence. M5 in the fence stays above the 85% target and is open.

The flow as kept was run again from the same netlist and gave the same
figures. On its scan stage's output, the floorplan check passed all 13 items,
the equivalence check proved the stitched netlist equal to the RTL with
``scan_en`` held at 0, using the reference that was written with the
synthesis, and the early sign-off run passed lock, placement (taps),
exceptions, constrained and sdc (SIGNOFF PARTIAL, its best verdict, in
7 minutes).

Each stage ran with four threads, one stage at a time:

===================  ========
stage                time (s)
===================  ========
floorplan            3
power grid           4
global placement     40
scan chains          7
placement repair     72
congestion estimate  45
===================  ========

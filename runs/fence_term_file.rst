Term file inside the network's fence
====================================

Runs 16 to 24 tried the beam-term file and the candidate network in one
fence, on the netlist of the frozen RTL (commit a2e2855, 95,212 cells). Run
23 is the flow that is kept.

Cause
-----

In run 15 more than half of the global-route overflow lay inside the
network's fence, nearly all of it on the vertical layers, and 62% of the
nets in its crowded gcell edges had a pin on the network. The fence held the
network alone, and the term file was packed around it, so the 2,176 record
bits came in from every side and ran to multiplexers anywhere in the box.
Each record bit feeds exactly two first-stage multiplexers, and the 17 flops
of one bit feed the same two, so a bit lane is local logic that the fence
had pulled apart.

Fix
---

The fence pattern now takes ``u_sweep/u_beam_terms`` with
``u_sweep/u_cand_net``. The crossings fall from 3,234 to 1,192, the cells at
35% density set the size, and the fence is 76.248 x 76.680 um at
(97.956, 52.920), 15.1 um west of the keep-out. In run 16 the median record
lane spans 3.3 x 6.8 um.

Routed with only that change (run 16), setup missed by 32.1 ps on the path
from ``scan_en`` to the test enable of the whole sweep engine's clock gate,
which stands at the trunk's end in the fence's cross and is clocked about
270 ps before the registers, and by 22.3 ps inside a rank-2 evaluator,
where the ECO repair stopped because its default price of area against
slack judged the next steps too dear::

    [WARNING RSZ-0062] Unable to repair all setup violations.

Run 23 added two changes. ``scan_en`` moved from the west end of the
south-west pin group (x = 105.3 um) to 3 um west of ``clk`` (x = 133.1 um),
beside the trunk that it follows to the clock gates, and the repair after
the clock tree, on the global routes and in the ECO stage may spend more
area for slack. Both misses closed.

Trials
------

Placement figures come from the congestion estimate after placement repair
(``make congestion``), routed figures from ``make finish ROUTE_ANYWAY=1``.
Overflow is the router's own count (GRT-9010).

===  ======================================  ===========  =========  ===============
run  change, against run 13                  overflow at  WNS at     fence M5 worst,
                                             placement    placement  mean
===  ======================================  ===========  =========  ===============
13   none (network alone, 57.9 um)           21,664       +16.0 ps   125.7%, 80.3%
16   term file in the fence, 35%             7,474        +11.7 ps   125.7%, 71.3%
17   as 16 at 50% (64.5 um)                  7,299        +13.2 ps   125.7%, 77.0%
18   as 16, 1.5 times as wide as high        8,690        +17.0 ps   134.7%, 75.0%
19   as 16, 0.67 times as wide as high       11,748       +15.9 ps   116.7%, 70.5%
20   as 16, evaluators held east             20,664       -11.6 ps   134.7%, 79.7%
21   as 20, transform held west and north    39,606       -110.1 ps  134.7%, 82.8%
22   as 16, placement density 0.55           12,508       +10.0 ps   125.7%, 72.3%
===  ======================================  ===========  =========  ===============

===  ======================================  ===========  =========  ===============
run  routed                                  overflow     WNS        fence M5 worst,
                                                                     mean
===  ======================================  ===========  =========  ===============
12   network alone (as committed)            18,559       +0.6 ps    125.7%, 82.4%
16   term file in the fence                  11,152       -32.1 ps   134.7%, 73.8%
23   as 16, ``scan_en`` pin, repair price    10,763       +6.9 ps    134.7%, 74.5%
24   as 23, 7.56 um cross (global route)     11,943       -1.8 ps    125.7%, 74.7%
===  ======================================  ===========  =========  ===============

Run 23 ended with hold at +4.8 ps at the fast corner on the flow's own
timing, 0 router violations, 18,054.5 um² of cells and 15.6% SLVT. Run 24
widened the fence's buffer cross from 4.32 to 7.56 um, because the cross
of run 23 held 22.5% of the fence's overflow on 11% of its area; the
overflow rose, and the run was stopped after the global route.

What the change does not mend
-----------------------------

The fence's worst gcells are no better. The region now holds the term file
too, so it has 18,360 gcells against 10,712, and the M5 gcells over 85% went
from 6,145 to 7,164. Its mean use fell because the region grew, while the
M5 guides that it holds rose by half. The block's most crowded spot stays at
the keep-out's south-west corner, where the router reports 131% of the
capacity that detailed routing can fill. Both congestion targets stay open
with the figures of the whole sign-off run of this flow.

The router also reports, in every run since run 10, four violations among
cells and supply shapes that it does not count (DRT-9916, the first an
end-of-line keep-out on M2); the sign-off DRC check reads the GDS and passed
in runs 11 and 12.

DR-18 and DR-19 of the design review record the faults that the review of
this change found.

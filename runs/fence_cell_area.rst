Fence sized for its edge tracks alone
=====================================

The first floorplan of the integrated netlist sized the candidate-network
fence from its crossing nets only. The floorplan counted 3,234 nets across
the boundary, and a square of 35.316 x 35.640 um gave them 84% of the M4 to
M6 edge tracks::

    fence: 3234 crossing nets, 34.42 tracks/um across west and east, 19.54 across north and south
    fence 35.316 x 35.640 um at 121.716 75.600, edge tracks 3833, use 84.4 %
    fence holds 5353 cells

Global placement then stopped, because the network's cells did not fit in
the fence's rows::

    [ERROR GPL-0301] Utilization 105.414 % exceeds 100% in region cand_net.

Diagnosis
---------

The network holds 1,025 um² of cells after the scan swap, and the four
boxes of a 35 um fence, less the cross of open rows and the taps, offer
967 um² of sites. The edge-track rule sets a lower bound on the fence, not
its size, because the crossing count rises with the perimeter while the
cells need area.

Fix
---

The floorplan now also sizes the fence for its cells at a set density,
and takes the larger of the two sizes. At 50% density the side became
4.32 + sqrt(1,025 / 0.5) = 49.6 um, rounded to 49.68 um.

==========================  ===============  ===============
figure                      before           after
==========================  ===============  ===============
fence                       35.316 x 35.640  49.680 x 49.680
edge tracks used            84.4%            60.3%
cell area over fence area   105% of sites    about 50%
global placement            stopped          finished
==========================  ===============  ===============

Nothing after global placement ran in this run.

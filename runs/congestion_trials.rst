Transform region and fence layer trials
=======================================

Two more remedies for the global-route overflow and the fence's track use
were tried on the RTL of commit a2e2855, after the density, fence size,
fence shape and routability trials of ``place_density.rst``,
``fence_density.rst`` and ``fence_aspect.rst``. Neither is kept.

Where the demand comes from
---------------------------

The route guides of run 11 were binned in 5 um squares. Averaged over M3,
M5 and M7, the vertical layers take 70 to 90% of their tracks in the band
from y = 55 to 125 um across the whole width of the core, and 10 to 50%
north and south of it. The horizontal layers take 40 to 70% in the same
band. Of the vertical wire in the band, 36% belongs to nets that span more
than 60 um north to south, and of that, 37% is the beam transform's own
nets with their repair buffers and 19% the evaluators'. The placer spreads
the transform's 53,597 cells (8,683 um² of 17,018 um²) over x = 79 to 249 um
and y = 47 to 164 um, around the fence, so its internal nets cross the band.

Inside the fence, 55% of the M5 guide length belongs to nets with a pin in
the network and 45% passes over it.

Run 13 and 14: a region for the transform
-----------------------------------------

Run 13 is the committed flow through placement and the congestion estimate
(``make congestion``), as the baseline. Run 14 added a region for every cell
under ``u_sweep/u_beam_xform``, north of the fence (x = 94 to 269 um,
y = 120 to 179 um) and between the SRAM rows west of it (x = 36 to 107 um,
y = 47 to 135 um), so that the transform would stay in one piece west and
north of the network. The placer treats such a region as a fence of its own
and raised the region's target density to 0.58 to fit the cells.

=====================================  ==============  ==============
figure, placement                      run 13          run 14 (region)
=====================================  ==============  ==============
WNS, TNS (slow, func)                  +16.0 ps, 0     -40.8 ps, -2,605.7 ps
tracks over derated capacity           21,664          26,199
fence M4 worst, mean                   92.6%, 42.5%    109.5%, 54.7%
fence M5 worst, mean                   125.7%, 80.3%   125.7%, 82.3%
fence M6 worst, mean                   103.3%, 37.6%   116.2%, 48.6%
=====================================  ==============  ==============

Held apart from the fence, the transform sends its terms and its own long
nets across the region's edge instead, and both the overflow and the slack
got worse.

Run 15: less of M4 to M6 over the fence
---------------------------------------

Run 15 routed the clock-tree database of run 12 globally with the router's
capacity on M4, M5 and M6 over the four fence boxes cut to half, so that
nets without a pin in the network would pass over the fence on M3 and M7
or go round it. Both routes below are the first global route, before any
repair, so their slack is on unrepaired global-route parasitics.

=====================================  ==============  ==============
figure, first global route             as built        fence at 50%
=====================================  ==============  ==============
WNS (slow, func)                       -212.7 ps       -176.8 ps
tracks over derated capacity           18,624          45,436
fence M4 worst, mean                   117.9%, 53.4%   109.5%, 40.7%
fence M5 worst, mean                   134.7%, 81.6%   125.7%, 61.8%
fence M6 worst, mean                   129.1%, 47.2%   129.1%, 37.7%
gcells over 85% on M5                  6,123           1,375
=====================================  ==============  ==============

The fence's mean M5 use fell by a quarter, but its worst gcells stayed over
the capacity of the gcell, where the network's own pins crowd. Overflow here
is the router's own count (GRT-9010), as in the other runs, and it counts
the halved capacity over the fence. Summed from the router's congestion
report by the center of each edge, the overflow outside the fence went from
7,972 to 7,653 tracks and inside it from 9,456 to 32,155. More than half of
the overflow of the design as built therefore lies inside the fence, which
holds 5% of the cells.

What is left
------------

Neither remedy is kept, and the flow is unchanged. The overflow and the fence
figure stay open in ``signoff/pending`` with the figures of run 12. Seven
placement and routing remedies have now missed both targets. The cause is
the size of the beam transform (53,597 cells against the architecture's
22,000), which the outline at 46% starting utilization cannot hold west of
the network, and the center of the core, through which every term passes.

The finding that more than half of the overflow lies inside the fence led to
runs 16 to 24, in ``fence_term_file.rst``.

Congestion at global route and the placement density
====================================================

The first global route after the clock tree (run 5's netlist, placement
density 0.60, fence at 35% density) overflowed far more than the placement
estimate had::

    [INFO GRT-9010] 33014 gcell edges exceed the adjusted capacity by 35662 tracks; all have free tracks.
    [WARNING GRT-9012] 22% of the die asks for more than detailed routing can fill, up to 137% near (191.5, 101.5) um.

Diagnosis
---------

The overflow lay in one band, from y = 60 to 100 um and from x = 50 to
220 um, and 85% of it was on the vertical layers. Track use from the route
guides, in bins of 10 um, showed M3 and M5 at 90 to 98% over the whole band,
inside the fence and outside it alike, while the strips north and south of
the band, east of the SRAM rows, stayed at 20 to 50%. The fence's own M4 and
M6 were at a third of their tracks.

The placement explains it. The beam transform has 52,730 cells, 56% of the
netlist and more than twice its budget, so it cannot sit west of the fence as
the floorplan intends. It wraps around the fence, with its largest part in
the north half, and its own nets cross the band north and south. Of the
vertical wire in the band, 38% belongs to the transform's own nets, 10% to
the term records that enter the fence and 8% to the network itself. Inside
the fence the shares are 27% term records, 18% the network, 18% transform
nets passing over it and 10% transform terms into the network. At a target
density of 0.60 the placer packed the band to that density and left the
strips beside it half empty.

Trials
------

Each trial placed the same netlist again and routed a copy of the placement
globally with the congestion estimate (``make congestion``).

=====================================  ========  ==============  ===================
placement                              WNS (ps)  overflow        fence M5 worst, mean
=====================================  ========  ==============  ===================
density 0.60 (as kept until now)       -84.2     28,231          125.7%, 84.6%
density 0.50                           +0.9      18,088          116.7%, 77.5%
density 0.50, fence 0.6 wide as high   -58.0     19,358          125.7%, 79.1%
density 0.50, routability aim 0.85     +15.2     17,028          125.7%, 79.0%
=====================================  ========  ==============  ===================

Overflow is the count of tracks over the derated capacity that the router
reports (GRT-9010).

A tall fence, which offers the network more of the horizontal edge tracks,
did not lower its M5 use, because the vertical demand in the fence comes
from the band as a whole. A lower routability aim of the placer changed the
overflow within what two draws of the same settings differ by.

Fix
---

The placement density is now 0.50. It spreads the cells into the strips
north and south of the band, cuts the overflow by a third and brought
setup from -84.2 to +0.9 ps at placement. It leaves the utilization as it
was (47.7% after repair), since the minimum feasible density is 0.41.

What is left
------------

The fence still misses the specification's 85% in most of its gcells on M5
(see ``first_route.rst``), and the derated overflow stays near 20,000 tracks,
although no gcell edge exceeds its full capacity and the detailed router
routes the block clean. Both follow from the size of the beam transform and
its place around the fence. Neither the density, the fence's shape nor the
placer's routability aim removes them. The remedies left are a smaller
transform in the RTL, a region that holds the transform west of the fence
and the term records at its west and east edges, or a larger outline, and
each of these changes the floorplan that the specification fixes.

Uncounted router violations at the keep-out
===========================================

The route and ECO logs of run 25 and of run 25g end with zero violations,
and the detailed router reports in the same place four violations among
cells, supplies and blockages that it does not count. Its own checker, run
afresh on the final database of each run, lists the same four. In each, the
other side is the keep-out's M2 routing blockage:

====================  =====  ==============================  ======================================
rule                  layer  marker (um)                     supply shape
====================  =====  ==============================  ======================================
end-of-line keep-out  M2     189.306 to 189.324, y = 101.79  VDD rail of rows 364 and 365, west end
end-of-line keep-out  M2     189.306 to 189.324, y = 117.99  VDD rail of rows 424 and 425, west end
end-of-line keep-out  M2     205.362 to 205.380, y = 101.79  VDD rail of rows 364 and 365, east end
end-of-line keep-out  M2     205.362 to 205.380, y = 117.99  VDD rail of rows 424 and 425, east end
====================  =====  ==============================  ======================================

Cause
-----

The keep-out spans (189.324, 101.790) to (205.362, 117.990). Its lower and
upper edges are rounded to the rows, so they lie on the centre lines of two
VDD follow-pin rails. The grid builder cuts each of those rails 18 nm short
of the keep-out's M2 routing blockage, one minimum spacing, so the rail ends
at x = 189.306 on the west side and starts at x = 205.380 on the east side.
The rows end there in end caps, whose M1 rails reach the keep-out's edge and
no further. The instance names are the same in run 25 and run 25g:

===============  =====================================  ====================================
rail             west of the keep-out                   east of the keep-out
===============  =====================================  ====================================
VDD, y = 101.79  ``PHY_EDGE_ROW_364_west_Right_2670``,  ``PHY_EDGE_ROW_364_east_Left_2608``,
                 ``PHY_EDGE_ROW_365_west_Right_2671``   ``PHY_EDGE_ROW_365_east_Left_2609``
VDD, y = 117.99  ``PHY_EDGE_ROW_424_west_Right_2730``,  ``PHY_EDGE_ROW_424_east_Left_2668``,
                 ``PHY_EDGE_ROW_425_west_Right_2731``   ``PHY_EDGE_ROW_425_east_Left_2669``
===============  =====================================  ====================================

The technology LEF gives M2 an end-of-line keep-out of 31 nm ahead of a line
end narrower than 25 nm, measured at its corners. The router treats a
routing blockage as metal, so it finds the blockage 18 nm ahead of each of
the four rail ends. It does not count such markers, because one side of each
is a blockage rather than a wire.

Why sign-off passes them
------------------------

The rule stands in the ASAP7 design rule manual, section 3.12 (M1 to M3
design rules), as the tip-to-tip spacing M1.S.4: 31 nm between two polygon
edges when both are shorter than 24 nm. The section applies its M1 rules to
M2 as well, and the kit's deck checks the rule as M2.S.4-5 on the drawn M2
polygons. A routing blockage is no mask shape, and the stream writes no
shape for it, so the rule has nothing to measure ahead of these rail ends.

The GDS of both runs was read with KLayout around each rail end. No M2
polygon lies in the 31 nm window ahead of any of the four ends, widened by
12.5 nm on each side, and there is no M1, V1 or M2 shape inside the
keep-out. The only M2 within 31 nm of the rails are signal wires on the
next tracks, 27 nm from the rail's side, which is side-to-side spacing
(18 nm) and not a line end. The next M2 ahead of each rail end is the same
rail across the keep-out, 16.07 um away. Sign-off DRC on the GDS is
therefore right to pass them. The routing and DRC checks of run 25 passed.

The four markers were not fixed in the grid. Pulling the rails back another
13 nm would only satisfy a rule against a shape that is not drawn, and the
keep-out's edges must stay on the rows. The markers will come back in every
layout while the keep-out sits where the specification puts it.

The same check also warns that two pairs of SRAMs abut (the first being
banks 1 and 2), because the pairs stand back to back by design. It marks no
violation for them.

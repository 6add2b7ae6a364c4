First routed layout
===================

This run took the RTL of commit 30255e4 (95,220 cells and 19,702 registers
after synthesis) through every layout stage with the placement density at
0.50, then ran ``signoff run --only slack,electrical,clocks`` on the final
DEF.

Global route
------------

The route stage stopped before detailed routing, as it should::

    [INFO GRT-9010] 24131 gcell edges exceed the adjusted capacity by 24740 tracks; all have free tracks.
    fence M4: worst gcell 117.9 %, mean 53.9 %, 282 of 10712 gcells over 85 %
    fence M5: worst gcell 134.7 %, mean 83.0 %, 6227 of 10712 gcells over 85 %
    fence M6: worst gcell 129.1 %, mean 48.0 %, 799 of 10712 gcells over 85 %
    Error: 7_route.tcl, 56 global route not ready for detailed routing: 20037 tracks of overflow, setup slack -23.2 ps

The overflow and the fence figure are the open item of the congestion record
(``place_density.rst``). The stage's own count, 20,037 tracks, sums the
router's congestion report, which leaves out some of the edges that GRT-9010
counts. So that the later stages could be tried, the run went on with
``ROUTE_ANYWAY=1``. The detailed router went from 14,029 violations in its
first pass to none in the ninth, in 62 s on eight threads, so no gcell edge
that the global route called crowded was short of tracks in fact.

Extracted timing and ECO
------------------------

On extracted wires the routed block met setup (+5.6 ps) and hold (+5.6 ps at
the fast corner), with one slew violation. The ECO stage repaired it with one
buffer and routed three nets again. A first version of the stage ran every
repair whenever anything missed, and the hold repair then padded 2,612
endpoints that already met hold, with 1,675 buffers and 3,996 nets routed
again. The stage now runs only the repair of the kind that misses.

Sign-off
--------

::

    FAIL  electrical   12 of 13 items passed, 1057 s
            fail port_buffers: 62 ports meet logic with no buffer or pad between: rpt_last, rpt_valid, s_axi_araddr[10], s_axi_araddr[11], s_axi_araddr[2] and 57 more
    PASS  slack        36 of 36 items passed, 1060 s
    PASS  clocks       16 of 16 items passed, 2930 s
    figures: period_ns=0.941 setup_slack_ns=0.00671 hold_slack_ns=0.005819

The worst setup path is ``scan_en`` into the enable of the sweep engine's
clock gate, which is clocked near the root of the tree. The worst hold paths
are scan shifts between neighbouring flops. Sign-off measured a clock skew of
37.2 ps, a port skew of 22.2 ps and a clock slew of 34.1 ps at the register
pins (typical corner).

Fix
---

No stage put a buffer on the ports, so the clock tree stage now starts with
``buffer_ports``, which inserted 326 input and 80 output buffers (BUFx3). The
flow was run again from placement with it.

=====================================  ==================  ==================
figure                                 first run           with port buffers
=====================================  ==================  ==================
cells after the clock tree             119,309             119,057
hold buffers after the clock tree      7,512               6,965
setup at global route (slow)           -23.2 ps            -13.0 ps
tracks over the derated capacity       24,740              18,559
fence worst gcell, M4, M5, M6          118%, 135%, 129%    118%, 126%, 129%
fence M5 gcells over 85%               6,227 of 10,712     6,145 of 10,712
router violations                      0                   0
setup, extracted (slow)                +5.6 ps             +0.6 ps
hold, extracted (fast)                 +5.7 ps             +5.4 ps
cell area                              17,998.6 um²        18,041.3 um²
utilization                            50.4%               50.5%
=====================================  ==================  ==================

Sign-off on the second run passed all three checks::

    PASS  electrical   13 of 13 items passed, 2126 s
    PASS  slack        36 of 36 items passed, 2130 s
    PASS  clocks       16 of 16 items passed, 3888 s
    figures: period_ns=0.941 setup_slack_ns=0.010429 hold_slack_ns=0.005513

Its worst setup path now runs inside the beam transform, from ``bip_cos`` to a
twiddle product, and its worst hold path from ``s_axi_wstrb[3]`` to its input
register. Clock skew was 34.4 ps, port skew 21.2 ps and the clock slew at the
register pins 36.0 ps (typical corner).

Stage times and peak memory of the second run, with four threads and eight
for detailed routing:

===============  ========  =============
stage            time (s)  memory (MB)
===============  ========  =============
placement        79        1,560
clock tree       109       1,930
routing          243       3,345
ECO              52        2,225
final database   41        2,008
===============  ========  =============

Faults of the flow found on the way
-----------------------------------

The first tries of the new stages stopped on four faults, each fixed before
the runs above. The router's note that it keeps no density rule (DRT-9890)
and the antenna check's note that the kit has no antenna rule (ANT-9700)
stopped the run under the layout tool's strict mode, and both are now let
pass with their reasons. The filler list lacked the SLVT and RVT fillers. The
timer read estimates after extraction until the SPEF was written and read
back.

Not checked
-----------

Antennas are not checked, because the kit's LEF has no antenna rules. The
SRAM has no layout in the platform, so the GDS leaves it empty. The sign-off
run covered slack, electrical and clocks only. DRC, LVS, routing, power and
IR drop were not run on this layout.

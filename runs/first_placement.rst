First placement of the integrated netlist
=========================================

With the fence at 49.68 um (50% density) the flow ran through placement
repair, and the congestion estimate routed a copy of the placement.

=================================  ======================================
figure                             value
=================================  ======================================
die, core                          278.694 x 185.796 um, 269.190 x 180.360 um
starting utilization               46.0% planned, 46.7% at the scan stage
utilization after repair           47.5%
cells after repair                 112,663
SLVT share                         17.4%
WNS, TNS (slow, func)              +17.4 ps, 0
worst hold (fast, ideal clocks)    -14.7 ps, at SRAM inputs
=================================  ======================================

The worst setup paths run inside the beam transform's twiddle products::

    Startpoint: u_sweep/u_beam_xform/g_row[0].u_dot.cos_q[13]$_DFF_P_
    Endpoint: u_sweep/u_beam_xform/g_row[0].u_dot.cm_im[39]$_DFF_P_
                                     17.35   slack (MET)
    Startpoint: u_front/u_cov_accum/g_lane[0].iq_1[3]$_DFF_P_
    Endpoint: u_front/u_cov_accum/g_lane[0].qi_2[30]$_DFF_P_
                                     18.62   slack (MET)

The floorplan check passed all 13 items on the scan stage's DEF and on the
placed DEF, and the early sign-off run on the scan stage's DEF passed lock,
placement (taps), exceptions, constrained and sdc. With ``FAULT=keepout``
and ``FAULT=pin`` the check failed, as it should::

    fault: moved _1239_ into the keep-out
    FAIL keepout_cells: 1 cells inside _1239_
    12 passed, 1 failed
    fault: moved ce_data[0] to the east edge
    FAIL pins: ce_data[0] on the east side at 278.598
    12 passed, 1 failed

Congestion
----------

The global route left 10,300 tracks over the derated capacity on 10,125
gcell edges, and none over the full capacity. In the fence, the guides give
this track use per gcell, against the tracks left after the straps:

=====  ====  ===========
layer  mean  99th pct.
=====  ====  ===========
M3     86%   114%
M4     46%   84%
M5     81%   108%
M6     36%   90%
M7     73%   95%
=====  ====  ===========

The vertical layers carry the network, while over the whole core M5 averages
35%. M5 in the fence misses the specification's 85%, so runs 3 and 4 tried a
larger and a wider fence. The hold misses are left to the clock-tree stage,
which builds the real clocks and repairs hold at both corners.

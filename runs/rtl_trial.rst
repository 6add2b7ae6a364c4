Layout of the RTL as committed
==============================

The RTL moved on after the netlist of runs 1 to 4 was synthesized. This run
synthesized the RTL of commit f3c6708 with the project's synthesis script
into a folder of its own and ran the flow as kept (35% fence) on it, to see
that the flow takes the new netlist unchanged. The synthesis estimate had
the clock missed by 13 ps.

=================================  ======================================
figure                             value
=================================  ======================================
netlist                            94,071 cells, 19,175 flops, 14,267.3 um²
die, core                          272.322 x 181.548 um, 264.114 x 176.040 um
keep-out                           (189.000, 101.790) to (205.038, 117.990)
fence                              57.888 x 58.320 um, 51.5% of edge tracks
cells after repair                 102,953
utilization after repair           47.6%
SLVT share                         11.0%
WNS, TNS (slow, func)              -84.2 ps, -2,724.9 ps
worst hold (fast, ideal clocks)    -14.7 ps
=================================  ======================================

Every stage passed its own checks, and the floorplan check passed all 13
items. Setup does not close at placement. The ten worst paths run through
the twiddle products of the beam transform and the accumulator's lanes::

    Startpoint: u_sweep/u_beam_xform/g_row[2].u_dot.g_cmul[1].k1_floor[5]$_DFF_P_
    Endpoint: u_sweep/u_beam_xform/g_row[2].u_dot.y_sum[22]$_DFF_P_
                                    -84.18   slack (VIOLATED)
    Startpoint: u_front/u_cov_accum/g_lane[0].qq_1[1]$_DFF_P_
    Endpoint: u_front/u_cov_accum/g_lane[0].qqp_2[30]$_DFF_P_
                                    -77.38   slack (VIOLATED)

The worst path has 21 stages of logic from a product register to the sum
register, most of them full adders and AND-OR gates, so the fix lies in the
RTL's pipelining of the dot product's sum rather than in the layout. The
figures of this run are not taken into the plan, whose outline follows the
synthesis of the project's own build.

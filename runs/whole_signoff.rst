Whole sign-off runs
===================

``make signoff`` builds every stage from an empty build folder and then runs
the sign-off command (``signoff run signoff/hawfinch_csi.toml``) and the
project's own checks: the scan flush, the four-state reset check, the
floorplan check on the final DEF and the congestion figure. Run 12 took the
flow of commit 9ef50ad, run 25 the flow of commit 734e169 with the beam-term
file inside the network's fence. Both ran the frozen RTL of commit a2e2855.
Runs 44, 47 and 49 ran the RTL of commit b881996 with the term window.

Run 12
------

The sign-off command passed every check that applies, in 6,226 s with four
jobs beside layout trials on the same machine::

    SIGNOFF PASS hawfinch_csi: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    setup/func/SS pass 0.010429 ns (at least 0), u_sweep/u_beam_xform/bip_cos[27]$_DFF_P_/QN to u_sweep/u_beam_xform/u_beam_dot.g_cmul[3].k1_floor[24]$_DFF_P_/D
    hold/func/FF pass 0.005513 ns (at least 0), s_axi_wstrb[3] to u_regs/wstrb_q[3]$_DFFE_PP_/D
    port_skew/func/SS/core_clk pass 0.021195 ns (at most 0.04705), u_front/u_cov_store/u_bank_2.req_q$_DFF_P_/CLK at 0.3418, mean 0.3206; 0 of 19288 port registers over
    slew/func/TT pass 36.012 ps (at most 60), u_sweep/u_beam_xform/u_snapshot.g_word[2].loading[11]$_SDFF_PP0_/CLK; 0 of 19703 pins over
    drop/VDD pass 2.8237 % (at most 3), 19.8 mV at u_front_u_cov_store_u_bank_0_clock_buffer (22.032, 179.01)
    drop/VSS pass 2.2169 % (at most 3), 15.5 mV at u_front/u_cov_store/u_bank_1.u_ram (37.996, 158.064)
    total pass 83.82 mW on the run test=workload, mode func, corner TT
    all pass 96.667 % (at least 85), 29 of 30 caught (2 others proved equivalent)
    lines pass 100 % (at least 90), 1166 of 1166 covered

The antenna check does not apply because the kit states no antenna rules.
Power and IR drop rest on the SRAM's typical-only Liberty and the 4 mW that
the limits give each SRAM, so they are estimates. The scan and reset steps
ran the benches of commit 3800bdf, which moved their set-up into a shared
harness while the run was going. The project's own steps gave:

==========================  ======  ==================================================
step                        result  figure
==========================  ======  ==================================================
scan shift                  pass    8 chains of 2,462 and 2,463 flops flushed
four-state reset            pass    unknown start and seeds 1 to 3
floorplan check, final DEF  pass    13 of 13 items
congestion                  fail    fence worst gcell 129.1% (M6), 125.7% (M5), 117.9%
                                    (M4) against 85%; overflow 17,355 tracks
==========================  ======  ==================================================

The congestion step summed the router's congestion report, which leaves out
some edges, so its overflow (17,355 tracks) is below the router's own count
of 18,559 that the run table gives. The step now reads the total line of the
router's congestion table for the final global route, which the route stage
keeps in ``build/pnr/reports/7_global_route.log``, and checks it against the
router's summary line. On the log of run 25 it gives 10,763 tracks, the
router's count, and it fails on a log that it cannot read:

==================================  =================================================
log given as ``ROUTE_LOG``          result
==================================  =================================================
run 25, total line removed          FAIL, no total line of the router's congestion
                                    table
run 25, total ``n/a``               FAIL, unparsed total line
run 25, summary ``by many tracks``  FAIL, unparsed router line
run 25, summary ``by 10700``        FAIL, the router's summary gives 10700 tracks
                                    and its table 10763
no file                             FAIL, no global-route log
==================================  =================================================

Run 25
------

Run 25 is the same ``make signoff`` on commit 734e169, with
``SIGNOFF_FLAGS=--record``, and rebuilt run 23 with the same figures. The sign-off command
passed every check that applies, in 6,135 s::

    SIGNOFF PASS hawfinch_csi: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    setup/func/SS pass 0.015154 ns (at least 0), u_front/u_cov_accum/g_lane[1].qp_1[2]$_DFF_P_/QN to u_front/u_cov_accum/g_lane[1].qqp_2[27]$_DFF_P_/D
    hold/func/FF pass 0.004825 ns (at least 0), s_axi_wdata[5] to u_regs/wdata_q[5]$_DFFE_PP_/D
    port_skew/func/SS/core_clk pass 0.030053 ns (at most 0.04705), u_sweep/u_beam_xform/c_odd[7]$_DFF_P_/CLK at 0.3414, mean 0.3114; 0 of 19288 port registers over
    slew/func/TT pass 35.188 ps (at most 60), u_sweep/u_beam_terms/g_record[7].record_n[31]$_DFF_P_/CLK; 0 of 19703 pins over
    drop/VDD pass 2.8693 % (at most 3), 20.1 mV at u_front_u_cov_store_u_bank_0_clock_buffer (22.032, 179.01)
    drop/VSS pass 2.218 % (at most 3), 15.5 mV at u_front/u_cov_store/u_bank_1.u_ram (37.996, 158.064)
    total pass 84.26 mW on the run test=workload, mode func, corner TT
    all pass 96.667 % (at least 85), 29 of 30 caught (2 others proved equivalent)
    lines pass 100 % (at least 90), 1166 of 1166 covered

==========================  ======  ==================================================
step                        result  figure
==========================  ======  ==================================================
scan shift                  pass    8 chains of 2,462 and 2,463 flops flushed
four-state reset            pass    unknown start and seeds 1 to 3
floorplan check, final DEF  pass    13 of 13 items
congestion                  fail    fence worst gcell 134.7% (M5), 129.1% (M6),
                                    117.9% (M4) against 85%; overflow 10,763 tracks
==========================  ======  ==================================================

The keep-out check of the GDS and the LEF (``make check-keepout``) joined the
steps of ``make signoff`` after this run. Run on this run's database, it found
no shape on M1 to M5 inside the keep-out in the GDS and none of the LEF's 447
shapes on M1 to M5 over it, and it fails with ``FAULT=gds`` and
``FAULT=lef``.

``runs/signoff.csv`` holds the figures that this run recorded, written by the
sign-off command. ``make views`` was run on the same database and wrote the
Liberty models at SS and FF and the SDC of both modes.

Before and after
----------------

==============================  ==================  ==================
figure                          run 12              run 25
==============================  ==================  ==================
setup slack, func, SS           +10.4 ps            +15.2 ps
hold slack, FF                  +5.5 ps             +4.8 ps
port skew, core_clk, SS         21.2 ps             30.1 ps
IR drop, VDD                    2.82%               2.87%
power, typical, workload        83.82 mW            84.26 mW
cells after routing             121,262             119,448
global-route overflow           18,559              10,763
fence worst gcell, M4 to M6     129.1%              134.7%
==============================  ==================  ==================

The shared fence cut the overflow by 42% and moved setup, hold, skew, IR
drop and power by little. The port skew grew from 21.2 to 30.1 ps and stays
within its limit of 47 ps (5% of the period). The IR drop leaves 0.13% of the 3% limit, at the clock
buffer of SRAM bank 0 in the north-west corner. Both congestion targets
remain missed, and the block is not signed off.

Run 44
------

Run 44 was ``make signoff`` of commit 03b5d1c (the taller region, the
wider strap pitch with the stack pads on the tracks and the ECO's hold
margin, without the rank-2 region) from an empty build folder. Its layout
repeated run 38 to the global route (setup +15.5 ps, hold +5.6 ps, 26 region
gcells over 85%). It was stopped inside its sign-off run, after the lock,
size, design, structure and LVS checks had passed, once the rank-2 region
of run 45 was committed, so that run 47 could take its cores. It recorded
nothing.

Run 47
------

Run 47 is ``make signoff SIGNOFF_FLAGS=--record`` of commit 08fa5b8 in a
clean clone with an empty build folder. The layout took 518 s to the GDS
(108,009 cells, cell area 16,234.3 um², utilization 46.61% by the flow,
SLVT 13.4%, 0 router violations; the ECO raised hold at FF to
+10.0 ps on its own extraction, from +5.2 ps). The sign-off command passed every check
that applies, in 6,388 s::

    SIGNOFF PASS hawfinch_csi: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    setup/func/SS pass 0.027382 ns (at least 0), u_sweep/u_beam_xform/g_row[2].u_dot.part_k3[1]$_DFF_P_/QN to u_sweep/u_beam_xform/g_row[2].u_dot.y_sum[23]$_DFF_P_/D
    hold/func/FF pass 0.008914 ns (at least 0), u_sweep/u_cand_net/pair_q[189]$_DFF_P_/QN to u_sweep/u_cand_net/pair_q[173]$_DFF_P_/SI
    port_skew/func/SS/core_clk pass 0.018514 ns (at most 0.04705), u_front/u_cov_store/u_bank_2.wdata_q[59]$_DFF_P_/CLK at 0.3413, mean 0.3227; 0 of 16712 port registers over
    slew/func/TT pass 28.763 ps (at most 60), u_sweep/u_cand_net/beams_n[55]$_DFF_P_/CLK; 0 of 17127 pins over
    drop/VDD pass 2.1786 % (at most 3), 15.2 mV at u_front_u_cov_store_u_bank_0_clock_buffer (22.032, 179.01)
    drop/VSS pass 1.6639 % (at most 3), 11.6 mV at u_front/u_cov_store/_2050_ (27.405, 168.48)
    total pass 79.39 mW on the run test=workload, mode func, corner TT
    all pass 96.667 % (at least 85), 29 of 30 caught (2 others proved equivalent)
    control pass 85 % (at least 70), 17 of 20 caught (0 others proved equivalent)
    lines pass 100 % (at least 90), 1158 of 1158 covered
    deck: ran 258 rules; drc_violations 0
    lvs opens: 0 of 120618 nets open; shorts: 0

==========================  ======  ==================================================
step                        result  figure
==========================  ======  ==================================================
scan shift                  pass    8 chains of 2,140 and 2,141 flops flushed
four-state reset            pass    0 of 4 starts failed
floorplan check, final DEF  pass    12 of 12 items; SLVT 14,435 of 108,009 cells,
                                    13.4%
keep-out, GDS and LEF       pass    no shape on M1 to M5 inside it in the GDS; none
                                    of the LEF's 447 shapes on M1 to M5 over it
congestion                  fail    16 region gcells over 85% (M4 4, M6 12),
                                    worst 100.0% on M6; overflow 0 tracks
==========================  ======  ==================================================

``make signoff`` therefore ended with "1 of 7 steps failed", the congestion
step, which stands in ``signoff/pending``. ``runs/signoff.csv`` holds the
figures that this run recorded. ``make handoff view-arcs`` ran on the same
database (the record Hand-off views of run 47).

Before and after
----------------

==============================  ==================  ==================
figure                          run 25              run 47
==============================  ==================  ==================
setup slack, func, SS           +15.2 ps            +27.4 ps
hold slack, FF                  +4.8 ps             +8.9 ps
port skew, core_clk, SS         30.1 ps             18.5 ps
clock skew                      not recorded        28.0 ps
IR drop, VDD                    2.87%               2.18%
power, typical, workload        84.26 mW            79.39 mW
cells after routing             119,448             108,033
global-route overflow           10,763              0
region gcells over 85%          23,842              16
==============================  ==================  ==================

The term window, the mended scan order, the stronger upper grid, the
taller region and the evaluators' region took the overflow to zero and the
region's hot gcells from 23,842 to 16, with every other figure better than
in run 25. Hold at FF is 8.9 ps where the flow's own extraction read
10.0 ps. The congestion target remains missed, so the block is not signed
off.

Release run
-----------

After run 47, ``signoff run signoff/hawfinch_csi.toml --release -j 4`` ran
on run 47's build folder in the same clone at commit 452efe1 (run 47's flow
with the recorded ``runs/signoff.csv`` and documents), in 6,296 s::

    PASS  record       15 of 15 items passed, 0 s
    PASS  drc          3 of 3 items passed, 6063 s
    SIGNOFF PASS hawfinch_csi: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every check of the release passed, the record among them. The project's
congestion target, which the sign-off command does not judge, stays missed
(``signoff/pending``).

Run 49
------

Run 49 is ``make signoff SIGNOFF_FLAGS=--record`` of commit 8d2e32c in a
clean clone with an empty build folder. Its flow is release 1.0's with the
network region's budget for the global router (runs/region_budget.rst),
the floorplan's procedures for both regions and the rank-2 region's guard.
The layout took 279 s to the GDS (108,010 cells, cell area 16,234.1 um²,
utilization 46.61% by the flow, SLVT 13.4%, 0 router violations; the ECO
raised hold at FF to +10.1 ps on its own extraction, from +5.2 ps). The
sign-off command passed every check that applies, in 5,053 s::

    SIGNOFF PASS hawfinch_csi: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    setup/func/SS pass 0.027585 ns (at least 0), u_sweep/u_beam_xform/g_row[2].u_dot.part_k3[1]$_DFF_P_/QN to u_sweep/u_beam_xform/g_row[2].u_dot.y_sum[23]$_DFF_P_/D
    hold/func/FF pass 0.008958 ns (at least 0), u_sweep/u_cand_net/pair_q[65]$_DFF_P_/QN to u_sweep/u_cand_net/beams_n[14]$_DFF_P_/SI
    port_skew/func/SS/core_clk pass 0.017449 ns (at most 0.04705), u_front/u_cov_store/u_bank_2.wdata_q[59]$_DFF_P_/CLK at 0.3403, mean 0.3229; 0 of 16712 port registers over
    slew/func/TT pass 27.416 ps (at most 60), u_sweep/u_beam_xform/g_pair[0].u_dot.y_re[12]$_DFF_P_/CLK; 0 of 17127 pins over
    drop/VDD pass 2.1789 % (at most 3), 15.3 mV at u_front_u_cov_store_u_bank_0_clock_buffer (22.032, 179.01)
    drop/VSS pass 1.6641 % (at most 3), 11.6 mV at u_front/u_cov_store/_2050_ (27.405, 168.48)
    total pass 79.4 mW on the run test=workload, mode func, corner TT
    all pass 96.667 % (at least 85), 29 of 30 caught (2 others proved equivalent)
    control pass 85 % (at least 70), 17 of 20 caught (0 others proved equivalent)
    lines pass 100 % (at least 90), 1158 of 1158 covered
    deck pass ran 258 rules; drc_violations 0 (4,809 s)
    lvs opens pass 0 of 120619 nets open; shorts: 0

==========================  ======  ==================================================
step                        result  figure
==========================  ======  ==================================================
scan shift                  pass    8 chains of 2,140 and 2,141 flops flushed
four-state reset            pass    0 of 4 starts failed
floorplan check, final DEF  pass    12 of 12 items; SLVT 14,435 of 108,010 cells,
                                    13.4%
keep-out, GDS and LEF       pass    no shape on M1 to M5 inside it in the GDS; none
                                    of the LEF's 447 shapes on M1 to M5 over it
congestion                  pass    0 region gcells over 85%, worst 77.8% on M4,
                                    55.6% on M5, 83.3% on M6; overflow 0 tracks
==========================  ======  ==================================================

``make signoff`` therefore ended with "0 of 7 steps failed", and
``signoff/pending`` is empty. The route stage's global-route grid is
identical, byte for byte, to run 48's, so its congestion figures are those
of ``runs/region_budget.rst``. ``runs/signoff.csv`` holds the figures that
this run recorded. ``make handoff view-arcs`` ran on the same database (the
record Hand-off views of run 49).

==============================  ==================  ==================
figure                          run 47              run 49
==============================  ==================  ==================
setup slack, func, SS           +27.4 ps            +27.6 ps
hold slack, FF                  +8.9 ps             +9.0 ps
port skew, core_clk, SS         18.5 ps             17.4 ps
clock skew                      28.0 ps             28.0 ps
clock slew, TT                  28.8 ps             27.4 ps
IR drop, VDD / VSS              2.18% / 1.66%       2.18% / 1.66%
power, typical, workload        79.39 mW            79.40 mW
cells after routing             108,033             108,034
global-route overflow           0                   0
region gcells over 85%          16                  0
worst region gcell, M4 / M6     88.9% / 100.0%      77.8% / 83.3%
network to rank-2 evaluators,   not reported        +575.7 ps at global route,
worst setup slack (flow)                            +570.0 ps after the ECO
==============================  ==================  ==================

Every figure of release 1.0 held or improved, but for the power (0.01 mW
more) and the IR drop on VDD (2.1789% against 2.1786%), which moved in their
last digits with the wires in the region. The track use in the network's
region meets its target, so every target of the block is met in one run.

Release run of run 49
---------------------

After run 49, ``signoff run signoff/hawfinch_csi.toml --release -j 4 --out
build/signoff_release`` ran on run 49's build folder in the same clone at
commit 5542043 (run 49's flow with the recorded ``runs/signoff.csv``, the
pictures and the emptied ``signoff/pending``), in 5,842 s::

    PASS  drc          3 of 3 items passed, 5613 s
    PASS  record       15 of 15 items passed, 0 s
    SIGNOFF PASS hawfinch_csi: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every check of the release passed, the record among them. With run 49's
project steps this is release 1.1. The slacks of this run were compared with
the block's own timing sessions at 14 end points (the record Hand-off views
of run 49): they agree within 2.44 ps.

Whole sign-off runs
===================

``make signoff`` builds every stage from an empty build folder and then runs
the sign-off command (``signoff run signoff/hawfinch_csi.toml``) and the
project's own checks: the scan flush, the four-state reset check, the
floorplan check on the final DEF and the congestion figure. Run 12 took the
flow of commit 9ef50ad, run 25 the flow of commit 734e169 with the beam-term
file inside the network's fence. Both ran the frozen RTL of commit a2e2855.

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

Hawfinch-CSI specification
==========================

Hawfinch-CSI computes rank, PMI and CQI for LTE transmission mode 9 with eight
CSI-RS ports and the Release-10 dual codebook (3GPP TS 36.213, section 7.2.4,
codebook tables for eight antenna ports). It serves two 20 MHz carriers of 13
subbands each for a handset with two receive antennas, so the rank is 1 or 2.
The block is one flat ASAP7 hard macro, ``hawfinch_csi``, clocked at
1.0625 GHz, with eight ``fakeram_256x64`` SRAMs.

The ports, registers and report words are specified in the interface
description (doc/interface.rst). This document gives the arithmetic, the
schedule, the units and the physical plan. The Python reference model in
``model/`` implements every rule below bit for bit, and where this text and
the model differ, the difference is a fault in one of them.

Data flow
---------

Channel estimates enter on the west edge and reports leave on the east edge.

==================  ==================  ==============================================
unit                module              job
==================  ==================  ==============================================
ingress             ``csi_ingress``     pin registers, sideband checks, beat hand-over
accumulator         ``csi_cov_accum``   36 products per beat, read-modify-write fold
covariance store    ``csi_cov_store``   two sets of four banks, swap, flags, arbitration
beam transform      ``csi_beam_xform``  snapshot read, beam terms, the group's pair terms
term window         ``csi_beam_terms``  newest even and odd beam pair, and pair 0 held
candidate network   ``csi_cand_net``    group's beam records from the window, descriptor
rank-1 evaluator    ``csi_r1_eval``     one rank-1 W2 hypothesis (16 instances)
rank-2 evaluator    ``csi_r2_eval``     one rank-2 hypothesis per cycle (N_R2 instances)
argmax              ``csi_argmax``      best W2 per subband, group and rank
log2 table          ``csi_log2``        fixed-point logarithm (two instances)
wideband            ``csi_wideband``    capacity sums, W1 and rank compare-and-select
CQI                 ``csi_cqi``         subband and wideband CQI from the thresholds
sweep control       ``csi_sweep_ctrl``  pass 1 and pass 2 sequencing
report              ``csi_report``      16-word report on the report stream
registers           ``csi_regs``        AXI4-Lite slave, configuration, status
==================  ==================  ==============================================

Wrappers hold every library cell that the RTL names: ``csi_sram_256x64``
(registered request in front of ``fakeram_256x64``) and ``csi_clock_gate``
(integrated clock gate, test enable on ``scan_en``). There is no synchronizer,
because both clocks come from one source. From release 1.3 the SRAM wrapper
also clocks its macro through a ``csi_clock_gate`` (see SRAM clock gates).

Number formats
--------------

All values are two's complement unless called unsigned. ``x >>> n`` is an
arithmetic right shift (floor division by 2^n). ``satN(x)`` clamps x to the
N-bit signed range [-2^(N-1), 2^(N-1) - 1]. ``clamp0(x)`` is max(x, 0).

Channel estimate
  16-bit I and Q per port. Port p (0 to 7) of ``ce_data`` is bits
  [32p+31:32p], I in the upper half. Ports 0 to 3 form polarization A and
  ports 4 to 7 polarization B.

Noise scale
  The estimator delivers estimates scaled so that the noise variance of each
  receive antenna, E|n|^2, is 2^14 LSB^2 (an rms amplitude of 128 LSB). Every
  binary weight of the "1" in the capacity metric below follows from this
  scale, so rank and CQI do not depend on receiver gain.

Covariance entry
  64 bits, I in [63:32] and Q in [31:0]. Entry e (0 to 35) is the port pair
  (p, q), p <= q, in row-major order of the upper triangle:
  e = 8p - p(p-1)/2 + (q - p). Its product is P = h_p conj(h_q), so
  Re P = I_p I_q + Q_p Q_q and Im P = Q_p I_q - I_p Q_q (33 bits each).

Covariance fold
---------------

A subband's beats arrive as a run. The first beat of a run is a beat whose
carrier or subband differs from the previous accepted beat, or the first beat
after a beat with ``ce_last``, after a swap or after reset. The run's mode is
chosen at its first beat and kept for the run: FIRST when the subband's flag
in the accumulating set is clear, AVERAGE when it is set. With n_s = 16
(subband 12: n_s = 8) and sh = 5 (subband 12: sh = 4), each entry is updated,
in 35-bit arithmetic, as

=========  ===============  ===========================================
mode       beat             new value R'
=========  ===============  ===========================================
FIRST      first of run     sat32(P >>> sh)
FIRST      later            sat32(R + (P >>> sh))
AVERAGE    first of run     sat32(R - (R >>> k) + (P >>> (sh + k)))
AVERAGE    later            sat32(R + (P >>> (sh + k)))
=========  ===============  ===========================================

so a complete FIRST run stores S = sum(P) / (2 n_s) and a complete AVERAGE
run stores R + (S - R) / 2^k. k (0 to 7) is copied from the ``CTRL`` register
at the first beat of each occasion and held until the occasion's ``ce_last``
beat has been folded. The flag of a subband is set on the n_s-th beat of a
run and never before, so a run that is cut short (a reset, a carrier change,
``ce_last``) leaves a clear flag clear and its data unused. Beats beyond n_s
in one run are folded like the others. All flags of a set are cleared when
that set becomes the accumulating set and at core reset.

Entry e of subband index s (carrier times 13 plus subband, 0 to 25) lives in
bank e mod 4 of the set, at address 9s + e div 4.

Beam transform
--------------

Snapshot
  Each entry is scaled on its way into a snapshot register:
  X = sat20(E >>> 8) for I and Q separately. Entries of a subband whose flag
  is clear load as zero, so an unflagged subband never brings unknown SRAM
  contents into the datapath. The 8 x 8 Hermitian matrix R used below is
  R[p][q] = conj(X_e(p,q)) for p <= q and R[p][q] = X_e(q,p) for p > q.
  The conjugate makes R the channel Gram matrix H^H H rather than its
  transpose.

Twiddles
  w_k = e^(j 2 pi k / 32). The ROM holds c_k = round(1024 cos(2 pi k/32)) and
  s_k = round(1024 sin(2 pi k/32)), 12-bit signed. Beam m (0 to 31) is
  v_m[p] = w_(m p mod 32) for p = 0 to 3.

Complex twiddle product
  ``cmul(a, k)`` of a complex a = (ar, ai) is
  ((ar c_k - ai s_k) >>> 10, (ar s_k + ai c_k) >>> 10). For k = 0 this is a
  exactly.

Column vectors
  For block Z in {AA, BB, AB} (R[0:4][0:4], R[4:8][4:8], R[0:4][4:8]) and
  row i: y_Z(m)[i] = sum over p of cmul(Z[i][p], m p mod 32). Each is kept at
  full width (24 bits is enough). yD(m) = y_AA(m) - y_BB(m), per component.

Inner product
  ip(m, y) = sum over p of cmul(y[p], (-m p) mod 32), at full width.

Terms, 16-bit signed each, all ``sat16(. >>> 2)`` of the component named:

=============  =========================================
term           value
=============  =========================================
P_A(m)         Re ip(m, y_AA(m))
P_B(m)         Re ip(m, y_BB(m))
C(m)           ip(m, y_AB(m)), I and Q
T1(m, m')      ip(m, yD(m')), I and Q
T2(m, m')      ip(m, y_AB(m')), I and Q
T3(m, m')      ip(m', y_AB(m)), I and Q
=============  =========================================

A term's LSB is 2^10 in the units of the stored covariance. With the noise
scale above, unit SNR is 32 LSB of a rank-1 metric and 64 LSB of a rank-2
Gram entry.

Groups
  W1 group g (0 to 15) uses beams 2g + j mod 32 for slot j = 0 to 3, and the
  four pairs (0,1), (1,2), (0,3), (1,3) of slots. The terms of a group, in the
  order the candidate network delivers them, are 40 words: slot j gives
  P_A, P_B, C_I, C_Q at indices 4j to 4j+3, and pair u gives T1_I, T1_Q,
  T2_I, T2_Q, T3_I, T3_Q at indices 16 + 6u to 21 + 6u.

Evaluation
----------

Rank 1 (codebook for one layer)
  i2 selects slot j = i2 div 4 and co-phase n = i2 mod 4. With
  Re(phi_n C) equal to C_I, -C_Q, -C_I, C_Q for n = 0 to 3,
  t1 = clamp0(P_A(j) + P_B(j) + 2 Re(phi_n C(j))), formed in 19 bits.
  The metric is 32 + t1.

Rank 2 (codebook for two layers)
  i2 0 to 7 use slots j1 = j2 = i2 div 2. i2 8 to 15 use the slot pairs
  (0,1), (1,2), (0,3), (1,3) for i2 div 2 = 4 to 7. n = i2 mod 2, phi = 1 or
  j. With Re(phi C) equal to C_I (n = 0) or -C_Q (n = 1):

  - a = clamp0(P_A(j1) + P_B(j1) + 2 Re(phi C(j1)))
  - d = clamp0(P_A(j2) + P_B(j2) - 2 Re(phi C(j2)))
  - for j1 = j2: (b_I, b_Q) = (P_A - P_B, -2 C_Q) for n = 0 and
    (P_A - P_B, -2 C_I) for n = 1
  - for a pair: n = 0 gives (T1_I - T2_I + T3_I, T1_Q - T2_Q - T3_Q) and
    n = 1 gives (T1_I + T2_Q - T3_Q, T1_Q - T2_I - T3_I)
  - det = (64 + a)(64 + d) - b_I^2 - b_Q^2, formed in 38 bits
  - the metric is clamp0(det)

Argmax
  The best i2 of a (subband, group, rank) is the allowed i2 with the largest
  metric. Equal metrics go to the lower i2. When the i2 mask allows none, the
  result is i2 = 0 with capacity 0.

Fixed-point logarithm
  For an unsigned x >= 1, L is the position of its leading one and f the six
  bits below it (zeros fill in when L < 6). log2q(x) = 256 L + T[f] with
  T[f] = round(256 log2(1 + f/64)), f = 0 to 63, 14 bits unsigned.

Capacity, Q8 in bit/s/Hz
  rank 1: cap = log2q(32 + t1) - 1280. rank 2: cap = log2q(max(det, 1)) -
  3072, and 0 where that is negative. The capacity is computed from the
  argmax winner only, so two log2 instances serve the whole sweep.

Wideband selection
  For carrier c, sum[r][g] is the 28-bit sum over flagged subbands of the
  pass-1 capacity of (subband, g, rank r). Over every allowed (r, g), rank r
  set in the rank mask and g set in the rank's i1 mask, the largest sum wins.
  Equal sums go to the lower rank, then to the lower group. When no (r, g) is
  allowed, or the carrier has no flagged subband, the carrier reports rank 1
  and i1 = 0, and pass 2 runs on rank 1, group 0. NO_CANDIDATE depends on the
  masks alone, so it is also set for a carrier without a flagged subband.

Pass 2 and CQI
  For each flagged subband of a carrier, the W2 of rank r* and group g* is
  chosen again under the pass-2 i2 mask of r*, giving i2 and cap. The subband
  CQI is the number of i in 1 to 15 with cap >= r* x TH[i]. The wideband CQI
  is the number of i with sum2 >= n x r* x TH[i], where sum2 is the sum of the
  pass-2 capacities and n the number of flagged subbands. A carrier with no
  flagged subband reports wideband CQI 0.

Schedule
--------

A report starts when the reference beat's own read-modify-writes have ended
and the sets have swapped. The sweep is one pipeline with a slot of
SLOT = ceil(16 / N_R2) cycles (8 at N_R2 = 2, 6 at N_R2 = 3).

- Pass 1 runs subbands 0 to 25 in order (carrier 0 first), groups 0 to 15 in
  each. The transform makes beams in order, two per slot. In the slot after
  a beam pair, the pair engine finishes the pair terms of the group that ends
  on that pair and starts those of the next group, which it carries for one
  slot. A group's terms reach the evaluators 15 cycles after the first beam
  cycle of the slot that makes its last two beams. Group g reads beam pairs
  g and g + 1, which the two newest slots wrote, so the term window below
  holds only the newest pair of each parity. Group 15 is the exception,
  because it reads pair 0 after the next subband has rewritten it. The
  window holds pair 0 of the subband for it, and the pair engine holds
  group 15's T1 and T2 terms on beams 0 and 1 until beams 30 and 31 follow.
  The first slot of a report completes no group and takes 6 cycles, so the
  first slot reaches the evaluators 32 cycles after ``report_start``.
- The beam engine takes 3 cycles a beam. In pass 2 it makes the four beams of
  the chosen group in two slots of 6 cycles and the pair engine follows, so
  pass 2 takes 12 cycles a subband. Pass 2 of carrier 0 starts as soon as
  pass 1 has left the transform, and its first slot reaches the evaluators
  8 cycles after the last pass-1 slot. The first pass-2 subband of carrier c
  waits for ``sel_valid[c]``. The network takes a subband's group 5 cycles
  before the next subband's first beam terms are written.
- The wideband compare-and-select takes each group's sum as the carrier's
  last subband is evaluated, and ``sel_valid[c]`` follows 3 cycles after the
  capacity of that subband's group 15.
- Carrier 0's report words leave once its pass 2 is complete, carrier 1's
  after its own.

The testbench prints ``FIGURE report_cycles N`` for every report whose
stream is never stalled, from the reference beat's acceptance to the last
report word. At N_R2 = 2, with carrier 1 at rank 2, the count is made up as
follows:

==============================================================  ======
step                                                            cycles
==============================================================  ======
reference beat's read-modify-writes and the swap                24
snapshot words of subband 0 ahead of the first beams            9
first slot, two beams                                           6
pass 1, 415 further slots of 8                                  3,320
slot timer held at the pass change                              2
pass 2, 25 subbands of 12 and one slot of 6                     306
record write, capture, load and ``ev_start`` of the last slot   17
rank-2 evaluation, 8 steps and 5 stages                         12
argmax and log2                                                 4
subband CQI, wideband CQI and ``carrier_done``                  6
carrier 1's report words                                        8
total                                                           3,714
==============================================================  ======

This leaves 86 cycles under the 3,800-cycle bound. A report whose carrier 1
is at rank 1 ends 2 cycles earlier, at 3,712. The model prints this table
(``python3 -m model --schedule``), and at commit b881996 the bench's
``workload`` run measured 3,714 on both of its reports. The model test holds
the model's count to that figure.

Term window
~~~~~~~~~~~

The beam terms of one beam pair form a 128-bit record: P_A, P_B, C_I and C_Q
of beam 2p in words 0 to 3 and of beam 2p + 1 in words 4 to 7. The pair
terms of a group do not pass through the window. The pair engine delivers
them in the cycle of the load below.

Three records are held. A record write of pair p (``term_wr_en``, one cycle)
loads the even record E if p is even and the odd record O if p is odd, so
no write ever moves a record that is already held. The held record H is
loaded from E when the network captures group 0 in pass 1, and E then holds
pair 0 of the subband being evaluated.

The network captures a group in the cycle after the slot that completes it
has written its last record, and selects the group's two records there:

==============================  =====================  =====================
group                           beams 2g, 2g + 1       beams 2g + 2, 2g + 3
==============================  =====================  =====================
g even                          E                      O
g odd, g < 15                   O                      E
g = 15, pass 1                  O                      H
g = 15, pass 2                  O                      E
==============================  =====================  =====================

The selection is held in a capture register, and the next cycle loads it,
with the pair terms and the descriptor, into the register that drives
``ev_terms``. Counted from the cycle in which a slot fires (F), its record
is written in cycle F + 14, the network captures the group that it completes
in cycle F + 15 and loads in cycle F + 16, and ``ev_start`` follows in
cycle F + 17. A register written in cycle W is seen from cycle W + 1, so:

- In pass 1 the next slot fires SLOT cycles later and writes in cycle
  F + SLOT + 14, SLOT - 1 cycles after the capture (7 at N_R2 = 2). The
  sweep control asserts SLOT >= 6, because the beam engine needs 6 cycles
  for two beams.
- Slot 0 of a subband completes group 15 of the subband before it and writes
  pair 0 of its own subband into E in cycle F + 14. Group 15 of pass 1
  therefore reads H, and H is loaded again only at the next subband's
  group 0, SLOT cycles after that capture.
- The slot after the last subband of pass 1 writes nothing and completes
  group 15 of subband 25, whose pair 15 is still in O.
- The first slot of pass 2 fires 2 cycles after that last slot at the
  earliest, because the sweep control holds its slot timer for one cycle
  there. It writes pair g* in cycle F + 16 or later, after the last pass-1
  capture in cycle F + 15. The capture register holds the 256 record bits,
  so the load in cycle F + 16 reads no record.
- In pass 2 the two slots of a subband write pairs g* and g* + 1 (pair 0 for
  g* = 15, in E), and the next subband's first slot writes 5 cycles after
  the capture. The pair engine holds no pair term in pass 2. Beams 30 and
  31 come in the first slot and beams 0 and 1 in the second, so it forms
  every pair term of group 15 in order.
- A core reset clears the slot and descriptor pipelines but not the records,
  which are data. The first group of a report reads only records that the
  report itself has written, and H is loaded before group 15 reads it.

The model traces every record write and capture of a report, over every pair
of W1 groups, and prints the smallest margin of each case above. A negative
margin fails the model test.

The window replaced, after the first full pass, a term file of 17 records
(one a pair and a second copy of pair 0 by subband parity) and a 16:1
selection in two registered 4:1 stages. That selection held 2,176 record
bits and a 1,024-bit first stage, about 3,200 flops, to choose what the
window above holds in fixed places, and its record bits converged on the
network at the core center. In run 25 of that design the global route had
10,763 tracks of overflow, and the network's region reached 117.9%, 134.7%
and 129.1% of the tracks on M4, M5 and M6 against the 85% limit, after more
than ten floorplan and placement remedies (see the run records). The
report's cycle count does not change, because capture and load keep their
cycles.

Unit interfaces
---------------

The units meet at three boundaries. Every signal below is on the core clock
unless named otherwise. ``rst`` is the registered core reset (active high)
and ``arst`` the registered AXI reset; every unit takes ``scan_en`` for its
clock gates, whose enables are forced on while ``rst`` is high. The SRAM
banks' clock gates of release 1.3 are the one exception, and their enables
are not forced on (see SRAM clock gates). ``port_rst``
and ``port_arst`` are second registered copies of the same two resets, taken
by ``csi_front``, ``csi_evaluation`` and ``csi_regs`` only to hold their
handshake outputs (``ce_ready``, ``rpt_valid``, ``rpt_last`` and the AXI
ready and valid outputs) low during reset. They drive nothing else, so those
outputs do not wait behind the reset trees and stay inside their output
budgets.

Front end to sweep engine (``csi_cov_store`` and ``csi_sweep_ctrl``,
``csi_beam_xform``):

=================  =====  ====================================================
signal             dir    meaning
=================  =====  ====================================================
snap_rd_req        in     read one word of every bank of the snapshot set
snap_rd_addr[7:0]  in     word address 9s + i, i = 0 to 8
snap_rd_data[255]  out    bank b in [64b+63:64b], exactly 2 cycles after the request
snap_flags[25:0]   out    flags of the snapshot set, stable through a report
report_start       out    one-cycle pulse at the swap, starts pass 1
report_done        in     one-cycle pulse in the cycle after the last report word is taken
=================  =====  ====================================================

Sweep engine to evaluation (``csi_cand_net`` and ``csi_sweep_ctrl`` to the
evaluators, ``csi_argmax``, ``csi_wideband``, ``csi_cqi``, ``csi_report``):

=================  =====  ====================================================
signal             dir    meaning
=================  =====  ====================================================
ev_start           out    one-cycle pulse, first cycle of a slot
ev_pass            out    0 for pass 1, 1 for pass 2
ev_carrier         out    carrier of the slot
ev_subband[3:0]    out    subband 0 to 12
ev_group[3:0]      out    W1 group
ev_flag            out    the subband's flag; a clear flag makes the slot count for nothing
ev_rank            out    pass 2: the chosen rank minus one
ev_last            out    last slot of this carrier's pass
ev_terms[639:0]    out    the group's 40 terms, word t in [16t+15:16t]
sel_valid[1:0]     in     level per carrier, W1 and rank chosen; cleared by report_start
sel_group0[3:0]    in     carrier 0's W1 group
sel_rank0          in     carrier 0's rank minus one
sel_group1[3:0]    in     carrier 1's W1 group
sel_rank1          in     carrier 1's rank minus one
=================  =====  ====================================================

The descriptor and terms hold from ``ev_start`` until the next ``ev_start``.
Slots in pass 1 are exactly SLOT cycles apart, and slots in pass 2 at least 8.

Registers to the datapath (``csi_regs``, core side): ``cfg_k[2:0]`` for the
accumulator, copied at each occasion's first beat; ``cfg_rank_mask[1:0]``,
``cfg_i1_mask[31:0]``, ``cfg_i2_mask_p1[31:0]``, ``cfg_i2_mask_p2[31:0]``
(rank 1 in [15:0], rank 2 in [31:16]) and ``cfg_cqi_th[209:0]`` (TH_i in
[14i-1:14i-14]), copied at ``report_start``. While ``CFG_HOLD`` is set,
neither copy is taken and the previous copy stays in use.

The front end (``csi_front``, which holds ``u_ingress``, ``u_cov_accum`` and
``u_cov_store``) and the registers (``csi_regs``, ``u_regs`` at the top) have
these ports besides ``clk``, ``rst`` and ``scan_en``. Pulses last one core
cycle. When no report runs, ``report_start`` follows the reference beat's
acceptance by 24 cycles. It takes 25 when the beat is offered one or three
cycles after ``ce_ready`` rises behind a folded beat (24 behind a dropped
beat and for the first beat after ``rst_n``), because a beat starts an even
number of cycles after the previous one until that one's write-backs are
out, so that its reads never meet them on a bank pair. ``ce_ready`` stays
low from a reference beat until the swap.

======================  =====  ===============================================
``csi_front`` port      dir    meaning
======================  =====  ===============================================
ce_* (seven ports)      both   the channel-estimate pins of the interface
snap_rd_req             in     as in the table above
snap_rd_addr[7:0]       in     as in the table above
snap_rd_data[255:0]     out    as in the table above
snap_flags[25:0]        out    as in the table above
report_start            out    as in the table above
report_done             in     as in the table above
cfg_k[2:0]              in     from ``csi_regs``, read one cycle after ``occasion_start``
occasion_start          out    pulse, the first beat of an occasion starts its fold
sideband_event          out    pulse, a dropped beat or ``ce_ref`` without ``ce_last``
saturation_event        out    pulse, a fold clamped an entry
busy                    out    level, ``report_start`` seen and ``report_done`` not yet
swap_pending            out    level, a reference beat waits for ``report_done``
snapshot_set            out    level, 1 while set B holds the snapshot (after reset)
======================  =====  ===============================================

======================  =====  ===============================================
``csi_regs`` port       dir    meaning
======================  =====  ===============================================
aclk, arst              in     AXI clock and its registered reset
s_axi_* (17 ports)      both   the AXI4-Lite pins of the interface, on ``aclk``
occasion_start          in     from ``csi_front``, takes the ``cfg_k`` copy
report_start            in     from ``csi_front``, takes the report copy and ``report_seq``
report_done             in     sets REPORT_DONE and counts REPORT_COUNT
sideband_event          in     sets SIDEBAND_ERR
saturation_event        in     sets SATURATED
no_candidate_event      in     pulse from the evaluation, sets NO_CANDIDATE
busy                    in     STATUS bit 8
snapshot_set            in     STATUS bit 9
swap_pending            in     STATUS bit 10
cfg_k[2:0]              out    as above
cfg_rank_mask[1:0]      out    as above
cfg_i1_mask[31:0]       out    as above
cfg_i2_mask_p1[31:0]    out    as above
cfg_i2_mask_p2[31:0]    out    as above
cfg_cqi_th[209:0]       out    as above
report_seq[15:0]        out    REPORT_COUNT at the last ``report_start``
======================  =====  ===============================================

Floorplan
---------

The block is one 3:2 rectangle, landscape. The data flow runs west to east.
The SRAM sets line the north and south edges of the west half, with the
accumulator between them at the ``ce_*`` pins. The snapshot registers and
the beam transform follow, then the term window and the candidate network,
the evaluators and their argmax trees, and the wideband selection, CQI and
report formatter toward the east edge and the ``rpt_*`` pins. The monitor
keep-out sits in the northeast quadrant. The layout scripts in ``flow/``
take the outline from ``flow/settings.tcl`` and derive the other sizes below
from it and from the synthesized netlist. ``make floorplan`` prints the
figures and writes them to ``build/pnr/reports/floorplan.txt``. The figures
in this section come from the netlist of the RTL frozen at commit b881996
(90,764 cells, 17,126 flops).

Outline and utilization
~~~~~~~~~~~~~~~~~~~~~~~

The outline was fixed at the first RTL freeze, from the netlist of that RTL
(95,212 cells, 19,702 flops) at 46% starting utilization, and it stays fixed
whatever the netlist. The starting utilization counts the netlist's cells,
the growth from swapping every flop for its scan twin, the ``scan_en``
buffer tree and the lockup latch, and the eight SRAMs, over the core area.
Taps are not counted. The swap adds 0.0729 um² a flop (DFFHQNx1 at
0.2916 um² becomes SDFHx1 at 0.3645 um²), and the tree adds one BUFx4f for
every 24 flops and one BUFx12f for every 24 of those, level by level until a
level has at most 24 buffers.

The core height is a whole number of row pairs (0.54 um), chosen so that
both flush SRAM rows keep their M4 pins on the M4 tracks (48 nm pitch). A
macro pin lies 0.060 um above the macro's lower edge, and the south row is
flipped, so the core starts 3.24 um above the die and its height could only
change in steps of 2.16 um. The height nearest the ideal one was taken, the
width derived from the area, and the side margins widened until the die
itself is exactly 3:2. The floorplan now takes the die and core as fixed
figures and stops if the SRAM pins would leave their tracks.

=============================  ==========================================  ==========================================
quantity                       outline fixed (RTL of a2e2855)              term window (RTL of b881996)
=============================  ==========================================  ==========================================
netlist cells                  14,407.7 um²                                13,389.6 um²
scan swap                      19,702 flops, 1,436.3 um²                   17,126 flops, 1,248.5 um²
``scan_en`` tree, lockup       105.7 um²                                   91.9 um²
cells after scan               15,949.7 um²                                14,730.0 um²
SRAMs                          8 x 16.72 x 42.00 um = 5,617.9 um²          5,617.9 um²
starting utilization           46.00%                                      43.40%
=============================  ==========================================  ==========================================

The outline of the first freeze was sized as (15,949.7 + 5,617.9) / 0.46 =
46,886 um², with an ideal core height of sqrt(46,886 / 1.5) = 176.80 um.
The floorplan check holds the die to these figures and reports the measured
starting utilization beside the 46% that fixed the outline.

===========================  ===============================================
figure                       value
===========================  ===============================================
die                          272.160 x 181.440 um
die area                     49,380.7 um²
core                         266.328 x 176.040 um, at (2.916, 3.240)
core area                    46,884.4 um²
keep-out                     (189.324, 101.790) to (205.362, 117.990),
                             16.038 x 16.2 um
===========================  ===============================================

The RTL was frozen first at commit a2e2855. The term window then replaced
the term file and its selection as an architecture change after freeze,
reviewed as the design review records, because the runs of the first
freeze missed both congestion targets at the network (see Term window). The
RTL is frozen again at the content of commit b881996, and no file under
``rtl/`` changes after it. A later change to the logic is made as an ECO on
the frozen design's database, with its RTL change as a patch, so that make
still rebuilds the frozen layout.

SRAM rows and channels
~~~~~~~~~~~~~~~~~~~~~~

Set A (``u_bank_0`` to ``u_bank_3``) is flush with the north edge of the
core and set B (``u_bank_4`` to ``u_bank_7``) with the south edge, both
starting at the west edge of the core. Each set is two facing pairs, and
the pairs stand back to back. Every signal pin of a ``fakeram_256x64`` is on
its left edge, so the orientations below turn the pins of each pair into the
channel between its two macros.

========  ==============  ===========  ===================================
slot      west edge       set A        set B
========  ==============  ===========  ===================================
0         0               MY           R180
1         16.72 + 10      R0           MX
2         2 x 16.72 + 10  MY           R180
3         3 x 16.72 + 20  R0           MX
========  ==============  ===========  ===================================

Offsets are from the west edge of the core in um, and the sets end
86.88 um east of it, at x = 89.796 um. A channel is 10 um wide. Rows keep
2 um from each macro (6 um of rows across the channel) and the macro grid
1 um, so the last rail beside a macro still meets a core strap. A channel
holds its pair's request registers, 2 x 74 flops (54 um²), and room for the
hold buffers that the SRAM inputs need: about five BUFx2 an input (50 ps at
every corner), or 148 x 5 x 0.0729 = 54 um². Together that is 43% of the
252 um² of rows in a channel, so no placement blockage is set there. You
should add a partial blockage if the channels fill beyond that before the
clock tree.

Pins
~~~~

Pins are spread about the middle of their span at a whole number of tracks,
at most 1 um apart. Pins on the west and east edges are on M4 and pins on
the south edge on M5, and each is 0.192 um long.

======================================  =====  ==========================================  =====  ========
ports                                   edge   span                                        count  pitch
======================================  =====  ==========================================  =====  ========
``ce_*``                                west   between the SRAM rows, 2 um clear           265    0.288 um
``rpt_*``                               east   whole edge, 2 um clear                      35     0.960 um
``scan_in*``, ``scan_out*``, ``rst_n``  south  from set B's east end + 4 um to clk - 6 um  17     0.960 um
``scan_en``                             south  3 um west of clk                            1
``clk``                                 south  the middle of the die                       1
``aclk``, ``aresetn``, ``s_axi_*``      south  from clk + 3 um to the core's east end      108    0.960 um
======================================  =====  ==========================================  =====  ========

The ``ce_*`` span is the core height less two SRAM rows with their halos and
2 um of clearance: 176.04 - 2 x 46 = 84.04 um, or 0.317 um a pin, rounded
down to six M4 tracks.

``scan_en`` stands beside ``clk`` because it reaches the test enable of
every clock gate, and the gate of the whole sweep engine sits at the end of
the clock trunk, where its clock arrives about 270 ps before the registers'.
From the west end of its group the path to that gate missed setup by
32.1 ps.

Keep-out
~~~~~~~~

The keep-out's lower-left corner is at (0.70 W, 0.56 H) of the core, rounded
to the nearest site (0.054 um) and row (0.27 um). Its size is rounded up to
whole sites and rows, 297 sites by 60 rows, so it is 16.038 x 16.2 um. This
gives (189.324, 101.790) to (205.362, 117.990) in die coordinates. The
floorplan sets a hard placement blockage and routing blockages on M1 to M5
over it, and removes the rows inside it and the rows just below and above
it, because their rails would lie on its edges. The
grid builder keeps its M1 to M5 shapes out of the blockages, and the power
stage stops if any remain. M6 and higher layers may cross it.

Candidate-network region
~~~~~~~~~~~~~~~~~~~~~~~~

The instances under ``u_sweep/u_beam_terms`` (the term window) and
``u_sweep/u_cand_net`` form one exclusive region, ``cand_net``, where the
transform's output meets the evaluators. Its center lies at the middle
height of the core, halfway between the SRAM rows' east end with its halo
(91.796 um) and a line 10 um west of the keep-out (179.324 um), at
x = 135.56 um. The transform then lies west, north and south of it, and
the rank-2 evaluators east of it in a region of their own (below).

The floorplan counts the nets that cross the region's boundary, every net
with a pin inside and a pin or port outside, and finds 1,187: the window's
128-bit record write, the group's pair terms (24 x 16), the evaluators' 640
term bits and the control and descriptor nets.

A net crosses a west or east edge on a horizontal layer (M4, M6) and a north
or south edge on a vertical one (M5). After the straps, whose tracks are
lost with one track of spacing on each side, the free tracks are:

=====  =========  ============================================  ============
layer  pitch      straps                                        free tracks
=====  =========  ============================================  ============
M4     0.048 um   none in the core                              20.83 /um
M5     0.048 um   2 x 0.12 um every 10.8 um, 3.1% lost           20.19 /um
M6     0.064 um   2 x 0.288 um every 10.8 um, 6.5% lost          14.61 /um
=====  =========  ============================================  ============

For a region of width w and height h, the edges carry
2 h (20.83 + 14.61) + 2 w 20.19 tracks, and the crossings may use 85% of
them. A square of side 1,187 / 0.85 / (2 x 55.63) = 12.6 um would meet that,
but its rows could not hold the two units' 551.1 um² of cells (after the
scan swap). The region is therefore sized for its cells at 35% density, with
the buffer cross described below left out, at a width to height of 0.6:
w = 4.32 + sqrt(0.6 x 551.1 / 0.35) and h = 4.32 + 1,574.6 / (w - 4.32).
The sides are rounded up to two sites and two rows, giving
35.100 x 55.620 um at (117.990, 63.450), with 22.1% of its 5,359 edge tracks
used. Its east edge is 36.2 um west of the keep-out. The floorplan holds the
region within 10 um of the keep-out and between the SRAM rows, and warns if
the crossings or cells need more.

The region is taller than wide because its busiest edge is the east one:
the term bits leave there for the rank-2 evaluators (384 nets go to both
evaluators and 244 more through repair buffers), and a square region of
44.1 x 44.3 um had the east edge's column at 76% of the router's M4 capacity
on average (run 29, in the run record "Network region: the east edge, the
power grid and the hold margin"). The edge count above
treats every edge alike and so does not show this; the congestion step
does.

The region is split into four boxes by a 4.32 um cross of rows that belong
to no region, so that clock and hold buffers that join no region still find
sites within a few microns of the window's registers.

Rank-2 evaluators' region
~~~~~~~~~~~~~~~~~~~~~~~~~

The instances under ``u_evaluation/r2[0]`` and ``u_evaluation/r2[1]``
form a second exclusive region, ``rank2``, east of the network at its
height and south of the keep-out: from one buffer channel (4.32 um) east of
the network's east edge, and from the network's south edge to 2.16 um below
the keep-out, wide enough for their 1,234.2 um² of cells at 45% density,
75.816 x 36.180 um at (157.410, 63.450). Without it the placer put the
evaluators south-east of the network and filled the space east of the
network's north half with transform cells, whose outputs then entered the
network through its east edge as well, beside the term bits leaving it.
With it, the mean track use in the network's region fell from 33.8% to
29.5% on M4 and from 23.0% to 17.3% on M5 at the global route (runs 38 and
45).

Power grid
~~~~~~~~~~

=========  ========  =======  ========  =====================================
layer      width     spacing  pitch     use
=========  ========  =======  ========  =====================================
M1, M2     0.018 um           0.54 um   rails along the rows
M5         0.12 um   0.072    10.8 um   straps, and 2.16 um over each SRAM
M6         0.288 um  0.096    10.8 um   straps
M7         0.544 um  2.056    21.6 um   straps under the M9 straps
M8         1.6 um    1.0      10.8 um   straps
M9         1.6 um    1.0      21.6 um   straps and the block's supply pins
=========  ========  =======  ========  =====================================

M6 and M8 both run east and west, so vias between them would only stand where
straps overlap. The M7 straps cross both and carry the current between them,
in 12 pairs that take about 5% of the M7 tracks. Each M7 pair lies exactly
under an M9 pair (the same offset of 8.0 um, and strap centers 2.6 um apart
on both layers), so the current climbs from M7 to M9 through M8 where the
three cross instead of running along M8 to the next M9 strap. The power stage
stops if an M7 strap is not under an M9 strap of its net. M8 carries no
signals, so its pitch is half that of M7 and M9. Vias between M6 and M7 have
a cut pitch of 0.078 um and those between M8 and M9 of 0.114 um, because the
grid builder's default arrays break the cut spacing of those layers. The
SRAMs' M4 supply stripes meet M5 straps of their own, which join the core's
M6 straps. M8 and M9 are wider than 1 um and so need 1 um of spacing over
their length. No strap on M4 to M6 was added for the drop, so the tracks of
the network's region are those that the fence was sized with.

The M5 and M6 straps stood every 5.4 um until the M7 to M9 straps above
were strengthened, and now stand every 10.8 um. Each M5 strap meets the M2
rail of its net in every second row through a stack of vias, whose M3 and M4
pads took one M4 track and, off the track grid, often the next as well; the
router's M4 capacity in the gcells under a strap was about 6.4 tracks of
8.9. The stacks now put their M3 and M4 pads on the routing tracks
(``add_pdn_connect -ongrid``), which raised that capacity to about 7.3, and
the wider pitch halves the number of such columns (runs 33, 34 and 38, in
the run record "Network region: the east edge, the power grid and the hold
margin").

The grid is sized for 3% static drop on each rail (21 mV of 0.7 V) with the
block fed along its M9 pins, at the power that sign-off applies. Sign-off
takes each SRAM at its own power on the workload plus the 4 mW that the
specification gives it, 3.05 + 4.0 = 7.05 mW in run 25, which is 10.1 mA
over 702 um² (14.3 uA/um²). The logic drew 27.9 mW on the same workload,
or 0.97 uA/um² over the 46,884.4 - 5,617.9 = 41,266 um² outside the SRAMs.
The eight SRAMs therefore draw two thirds of the current on an eighth of the
core area, and the drop is set in the two SRAM rows. Resistances are the
kit's, as sign-off uses them.

The estimate starts from the drop that sign-off measured in run 25 on the
earlier grid (M7 pairs 0.64 um wide at an offset of 3.0 um, M8 at 21.6 um),
split by layer at its worst place, the clock buffer of bank 0 at the north
edge. The grid was solved again with the layers above a given one made
ideal, one layer at a time from the top, so the parts add up to the whole.
Each part is then scaled to the present grid. A strap that collects a current
i per micron drops i r L² / 8 over a span L fed at both ends and i r L² / 2
over a span fed at one end, so a strap's part scales with the square of its
span.

==========================  ============================  =======  ==============================  ========
part                        earlier grid                  drop     present grid                    estimate
==========================  ============================  =======  ==============================  ========
M1 and M2 rails             one M5 strap to a channel      2.0 mV  unchanged                       2.0 mV
                            row, 3 um to the buffer
M2 to M6 stacks and M5                                     1.5 mV  unchanged                       1.5 mV
M6 straps, M6 to M7 vias    21.6 um between M7 straps      1.7 mV  unchanged                       1.7 mV
M7 straps                   19.2 um from the last VDD      8.2 mV  8.4 um at the north edge,       1.6 mV
                            M8 strap to the north edge             (8.4 / 19.2)² of the drop
M7 to M8 vias                                              0.6 mV  twice the crossings             0.3 mV
M8 straps                   7.0 um along M8 from each      5.8 mV  none, M7 under M9               0.0 mV
                            M7 strap to an M9 strap
M8 to M9 vias                                              0.3 mV  twice the crossings             0.2 mV
total                                                     20.1 mV                                  7.3 mV
==========================  ============================  =======  ==============================  ========

The estimate is 7.3 mV, or 1.04%. Sign-off read 7.77 mV (1.11%) on VDD and
8.07 mV (1.15%) on VSS in run 25g, the first layout of this grid. The worst
places are now in the SRAM channels (the south channel of banks 4 and 5 on
VDD, the north channel of banks 2 and 3 on VSS), where the rows of a channel
are fed by the one core M5 strap that crosses it. The drop is linear in the
current, so the grid keeps the 3% limit up to about 2.6 times the power of
the workload. The drop inside the SRAM is not modelled, because its abstract
has none, and the SRAM's Liberty is typical only, so these figures are
estimates. An earlier estimate took the SRAMs at 4 mW in all and the logic
at a budget of 180 mW, and gave 2.1% where sign-off read 2.87%. The run
record of the static drop gives the cause of that gap.

The table is that of M5 and M6 straps every 5.4 um. At 10.8 um the rails'
spans between M5 straps double, so their part grows four times, to 8.0 mV,
and each M5 strap's stacks feed twice the current, so theirs doubles, to
3.0 mV; with the other parts unchanged the estimate is 14.8 mV, or 2.1%.
Sign-off read 14.7 mV (2.10%) on VDD and 11.9 mV (1.70%) on VSS on the first
layout of the wider pitch (run 34, ir, grid, slack and electrical checks
only), worst again at bank 0's clock buffer at the north edge
(22.03, 179.01 um); on the layouts of releases 1.0 and 1.1 (runs 47 and 49)
it read 15.3 mV (2.18%) on VDD at the same place and 11.6 mV (1.66%) on VSS. The block thus keeps
0.8 points of the 3% for the
workload's uncertainty; the chip's own drop to the M9 pins adds to it
(Hawfinch-CSI integration notes, Power). The denser pitch is the way back if the chip needs
that share, at a cost in the network's region: 73 hot gcells at 5.4 um
(run 30) against 51 at 10.8 um (run 34), before the stack pads were moved.

Scan and placement
~~~~~~~~~~~~~~~~~~

The scan swap follows the floorplan and leaves SE and SI open, so the first
global placement sees only the functional nets. After it, the flops are
ordered along bands 5.4 um high, west to east and back, from the south edge
up. Chain 7 takes every ``aclk`` flop, then the lockup latch (DLLx1 on the
last AXI flop's clock), then the first core flops of that order. The other
core flops are shared evenly over chains 0 to 6, so all eight chains differ
by at most one flop in length. The 17,126 flops make two chains of 2,140
(chains 0 and 1) and six of 2,141, and chain 7 starts with the 414 AXI flops.
Each chain runs from ``scan_in[i]`` to ``scan_out[i]``, QN to SI, so each
stage inverts. ``scan_en`` drives a tree of BUFx12f over BUFx4f with a
fanout of 24, grouped along the same bands.
``build/pnr/reports/scan_chains.txt`` lists every chain in order.

Placement runs for timing and routability at a target density of 0.50. At
0.60 the placer packed the band between the SRAM rows and left the strips
north and south of it half empty, and the global route of that band
overflowed by half as much again, as the run records show.
Repair then fixes slew, load and fanout, and setup at the slow corner
(SS, 0.63 V, 100 C) with the constraints' 5% derate and uncertainty, before
detailed placement. ``build/pnr/reports/5_place.txt`` gives the cell count,
utilization, SLVT share and WNS and TNS in ``func``, and
``5_place_paths.txt`` the worst ten paths.

``make check-floorplan`` holds the placed DEF of the scan stage to the
outline, utilization (46 ± 1%), the keep-out (blockages, no cell and no
supply shape on M1 to M5), the SRAM rows and orientations, pin sides and
layers, signals on M1 to M7 with supplies strapped on M8 and M9, the eight
chains with every flop on one, and the SLVT share of at most 32%. With
``FAULT=keepout`` it first moves a cell into the keep-out, and with
``FAULT=pin`` it moves ``ce_data[0]`` to the east edge, so you can see it
fail.

Clock tree
~~~~~~~~~~

``core_clk`` enters at the ``clk`` pin in the middle of the south edge. The
tree builder's root buffer stands at the pin, and a trunk of BUFx24 buffers,
at most 45 um apart, runs north from it to the center of the core, which is
beside the open cross of the network's region. A balanced tree of BUFx4 to BUFx24 grows from
the end of the trunk, with clusters of at most 24 sinks within 40 um and
clock wires estimated on M5 (19 ohm/um, against the platform's default of
51). The tree is built with no skew on purpose, which also keeps it
unchanged through the timing repairs that follow.

The stage first puts a buffer between every switching port and its logic, as
the block boundary needs. Before the tree is built, each of the 75 clock
gates is moved to the middle of its own loads, the inner gates first and the
gate of the whole sweep engine after them, so that every gated branch starts
beside its registers. The SRAM clock pins are taken off the clock net at the
same time, because the tree builder would otherwise give the macros a tree
of their own. Once the tree stands, each SRAM gets a BUFx6f beside its
``clk`` pin. Its input joins the register tree two levels above the leaf
that clocks the bank's request registers, so the macro is clocked at about
the time of those registers and its 25 fF pin does not load a shared leaf.
This is the tree of releases 1.1 and 1.2. Release 1.3 puts a clock gate in
each buffer's place, so that a macro is clocked only in the cycles that
access it (see SRAM clock gates).

``axi_clk`` has its own tree from ``aclk``. Its root is delayed by a chain
of BUFx2 buffers until its mean latency is within 10 ps of the core tree's
at the slow corner, so that the paths between the two clocks are timed as
if both trees had one root. Without the chain the AXI registers were
clocked about 220 ps before the core registers, and every path from an AXI
register to a core register would have needed that much hold padding.

After the tree, the constraints are read again with ``clock_tree_built``
set, so that the port delays count from the mean clock arrival at the
registers. Repair then fixes slew and load, setup at the slow corner and
hold at both corners with a margin of 5 ps, before detailed placement.
``scripts/clock_report.tcl`` writes the insertion delay and skew of every
clock, at each corner, over all registers and over the registers on port
paths, and the largest slew at any pin of the clock networks
(``build/pnr/reports/6_cts_clock.txt``, and ``9_final_clock.txt`` on the
extracted layout).

The routed layout of run 25, extracted, gives these figures:

==========================================  ==============  ==============
figure                                      slow            fast
==========================================  ==============  ==============
core_clk insertion delay, mean              314.1 ps        192.6 ps
core_clk skew over all registers            50.1 ps         31.2 ps
core_clk port registers, most from mean     15.6 ps         8.9 ps
axi_clk insertion delay, mean               304.8 ps        175.3 ps
axi_clk port registers, most from mean      1.2 ps          1.5 ps
largest slew on a clock net                 83.2 ps         62.7 ps
==========================================  ==============  ==============

The largest slews are at the inputs of leaf buffers behind the transform's
clock gates. At the register clock pins sign-off reads at most 35.2 ps at the
typical corner, against its limit of 60 ps, and the core clock's port
registers lie at most 30.1 ps from their mean at the slow corner, against
47 ps.

Routing
~~~~~~~

Signals route on M2 to M7 and the supplies alone use M8 and M9. The global
route holds a quarter of each layer back from the router's capacity. Its
result is judged before any detailed routing: the route must have no gcell
edge over that capacity, and setup at the slow corner must be within 20 ps
of closing after repair on the global routes. ``make route`` stops there
otherwise. ``build/pnr/reports/7_global_route.txt`` gives the overflow and
the slack, ``7_global_route.log`` keeps the router's messages of the final
global route with its congestion table, and ``7_route_grid.csv`` holds the
router's usage and capacity of every gcell edge.
``7_global_route_interface.txt``, and ``8_eco_interface.txt`` after the
ECO, report the worst setup paths from the network's registers to the
rank-2 evaluators, which the region's budget (see Congestion) can lengthen
by detours.

The detailed route follows, then the antenna check, which finds nothing
because the kit's LEF states no antenna rules, and filler cells in every row
so that the wells stay continuous. The ECO stage times the routed block on
extracted wires and repairs only what misses (slew and load, setup, or
hold under 10 ps at the fast corner), then routes again only the nets whose
pins changed or moved. The flow's own hold margin is 5 ps through the
clock-tree and routing stages, and the ECO raises the fast corner's hold to
10 ps on the extracted wires, so that the chip, timing the block flat with
its own clock tree and parasitics, still finds some margin. Adding the
buffers this late keeps them out of the global route that the congestion
step judges: a margin of 10 ps through the whole flow added 1,635 buffers
before the global route and doubled the region's hot gcells (run 42), while
the ECO added 2,204 after it with setup unchanged (run 43). Setup
repair after the clock tree, on the global routes and in the ECO stage may
spend more cell area for slack than the router's default price allows,
because the outline is fixed and the core has room. At the default price
the ECO stage left a rank-2 evaluator path 22.3 ps short.

The block is one flat level with no hardened partition inside it. Sign-off
timing on the extracted block therefore already covers every path flat, and
no separate flat timing run is needed.

Congestion
~~~~~~~~~~

The specification allows no global-route overflow and at most 85% track use
on M4, M5 and M6 in any gcell of the candidate-network region. Track use is
read in the router's own terms. On each layer the router counts, for every
gcell edge, the wires that cross it (its usage) against the tracks that it
may fill there (its capacity): the edge's tracks less those under straps and
blockages and less the quarter held back. These are the figures of its
congestion report, and overflow is usage above capacity, so an edge reaches
100% exactly where overflow starts. A gcell's track use on a layer is that of
the more crowded of its two edges on that layer. A gcell with no track left
on a layer, such as one under an M6 strap, is counted apart.

Track use is taken against the router's capacity and not against all the
tracks, because zero overflow already holds every edge to that capacity,
and 85% of all tracks would add nothing to it. The router's gcell grid
stores the lost tracks as usage, and its own ratio would count the held-back
quarter as used, so an empty gcell would read 25% on M4 and M5 and 33% on
M6.

``make route-gcells`` takes the usage and capacity from ``7_route_grid.csv``
and the lost tracks from a route of no net on the clock-tree database. It
writes every gcell of the region and of a ring around it to
``build/pnr/reports/route_gcells.csv``, with a summary in
``route_gcells.txt``. The region is the one that holds the instances of the
fence pattern, so its size and place come from the database. The ring is one
region width wide on the west and east and one region height on the south
and north, within the core. It shows congestion that has only moved next to
the region, and it is reported but not judged. ``make route-congestion``, a
step of ``make signoff``, then fails on any overflow, read from the total
line of the router's congestion table and checked against the router's
summary and the grid, and on any region gcell over 85% on M4, M5 or M6.
``make congestion-figure`` draws ``runs/congestion.png`` from the same file.

The router itself works to its full capacity and fills an edge wherever
that is the shortest way, so the route stage gives it the region's budget.
After a route of no net has laid out the gcell grid, the stage cuts the
router's capacity on M4, M5 and M6 by 15% in every gcell of the region and
in the column west and the row south of it, whose edges lead into the
region's gcells. The router applies the cut to each edge's capacity after
the layer adjustment and rounds down, so an edge of C tracks keeps
floor(0.85 C) of them:

==========================  ====  ====  ====  ====  ====  ====  ====
capacity C (tracks)         9     8     7     6     5     4     3
==========================  ====  ====  ====  ====  ====  ====  ====
after the cut               7     6     5     5     4     3     2
track use when full (%)     77.8  75.0  71.4  83.3  80.0  75.0  66.7
==========================  ====  ====  ====  ====  ====  ====  ====

A region edge at the router's cut capacity therefore reads at most 85%, and
a route without overflow meets the limit in every region gcell. Where 0.85 C
is not a whole number, the cut takes up to one track more than the limit
asks. The router cuts the first and last gcell that a box touches by the
part of the box inside it, and not by the share: a box whose west edge lay on
a gcell boundary left 1 of 9 M4 tracks in its whole first column. The budget
box therefore reaches one database unit into the gcells around it, which
then lose at most one track. Run 48 (``runs/region_budget.rst``) shows how
these figures were read.

The limit is still judged against the capacity under the layer adjustment
alone. The router counts the cut tracks as usage in its grid, so
``make route-gcells`` routes no net twice, without and with the budget, and
takes the capacity from the first and the cut from the difference. The
global-route overflow is counted against the cut capacity, so it can only
read higher than against the specification's.

Beside the track use, the file keeps the guide count by which earlier runs
judged the fence: the route guides in each gcell against the free tracks
that the fence was sized with. The guide count is not track use. It counts a
guide in every gcell that it touches, so a wire that ends in a gcell with a
via takes a whole track there, and it spreads the straps' loss evenly over
all gcells. In run 25 these gcells show both faults:

=====  ===============  =============  ==========  ==========  =========
layer  gcell (um)       guides / free  router,     router,     track use
                        tracks         low edge    high edge
=====  ===============  =============  ==========  ==========  =========
M5     (158.46, 83.22)  15 / 11.1      10 / 9      9 / 9       111.1%
                        (134.7%)
M6     (125.97, 70.68)  10 / 7.8       7 / 6       6 / 6       116.7%
                        (129.1%)
M4     (125.40, 83.79)  14 / 11.9      10 / 9      11 / 9      122.2%
                        (117.9%)
M5     (148.77, 62.13)  3 / 11.1       1 / 1       2 / 1       200.0%
                        (26.9%)
=====  ===============  =============  ==========  ==========  =========

The first M5 gcell holds 12 tracks. Of the 15 guides that touch it, 11 end
there and 4 pass through, and 10 nets cross its south edge and 9 its north
edge, as the router counts. A track use of 135% would need more tracks than
the gcell has. The last gcell lies under an M5 strap, which leaves the router
one track to fill, while the guide count reads 27% there.

Hand-off
~~~~~~~~

``make finish views`` writes these files into ``build/pnr``:

=================================  ===============================================
file                               content
=================================  ===============================================
``9_final.odb``, ``.def``          the final layout
``9_final.v``                      the final netlist, without taps and fillers
``9_final.gds``                    the layout with the cells as instances; the
                                   SRAM is a black box, as the platform has no
                                   layout of it
``9_final.lef``                    the abstract, every layer closed over the block
                                   but for the keep-out, which is open on M1 to M5
``9_final.spef``                   the extracted parasitics
``views/hawfinch_csi_slow.lib``    the timing model at SS, 0.63 V, 100 C
``views/hawfinch_csi_fast.lib``    the timing model at FF
``views/hawfinch_csi_func.sdc``    the constraints of ``func`` as the block applies
                                   them, with the port delays' reference pins
``views/hawfinch_csi_shift.sdc``   the constraints of ``shift``
=================================  ===============================================

Each timing model is written in a session that loads that corner alone, from
the functional constraints without ``set_driving_cell``, because the model
would otherwise count the driver of the clock port into every arc. The SRAM's
Liberty is typical only, so the figures of paths through it are estimates.
``make handoff`` copies these views into ``build/handoff`` under the block's
name, with a SPEF for each corner. Its GDS is ``9_final.gds`` with the empty
SRAM cell filled from the SRAM's LEF abstract (outline, pins and
obstructions), so that the chip can see the macro and replace it by name with
the memory's own layout. ``9_final.gds`` itself stays as the sign-off command
reads it, with the SRAM as a black box.
``make layout-picture`` draws ``runs/layout.png`` from the final DEF.

Monitor channel
---------------

Release 1.1 opens M1 to M5 over the keep-out in its LEF abstract, but its
M6 and M7 wires and its M6 to M9 straps cross the keep-out, and M1 to M5 stay
closed around it. A monitor placed in the keep-out can therefore not be wired
to the chip. Release 1.2 adds a channel from the keep-out to the die's north
edge. It comes after sign-off, so it is a change of metal alone, made by a
script on release 1.1's final database (``eco/``): every cell keeps its
master, place and orientation, fillers and taps included, and the frozen flow
still builds release 1.1's database unchanged.

Opening
~~~~~~~

===========  ===============================================  ==============================
part         box (um)                                         layers open in the abstract
===========  ===============================================  ==============================
keep-out     (189.324, 101.790) to (205.362, 117.990)         M1 to M7
channel      (189.368, 117.990) to (191.528, 181.440)         M6 and M7
===========  ===============================================  ==============================

The block draws no shape on M1 to M7, and no cut on V5 to V7, inside the
keep-out, and no shape on M6 or M7 inside the channel. M8 and M9 stay closed
over both, because the block's supply straps run there. M1 to M5 stay closed
over the channel, because the block's cells and wires use them. The channel
is straight and 63.45 um long, and the north edge has no pin, so nothing of
the block meets the chip's wires there.

The channel is sized for the monitor's connections as assumed here: 20
signal wires of minimum width on the M7 tracks (0.032 um wires at a 0.064 um
pitch) and one supply pair of 0.288 um wires, the narrowest wide width in the
M7 width table, for a monitor that draws up to 0.1 mA. A router keeps 0.072
um between a wire and the abstract's wide obstructions, and between a wide
wire and its neighbours, so a minimum wire's centre lies at least 0.088 um
inside each side. From 189.368 um the first track that the block's grid gives
(0.016 um plus a multiple of 0.064 um) is at 189.456 um, which is track 0.
The supply wires take tracks 2 and 29, each with 0.072 um to the sides and
0.096 um to the signals on tracks 6 to 25. That fills the channel to
191.528 um, 32 tracks in all, with no track to spare. A 0.288 um M7 wire of
63.45 um has about 88 ohm at the platform's 0.40 ohm a square (an estimate),
so 0.1 mA drops about 9 mV on each rail, and the chip must confirm this
against the monitor's own figures. The channel lies between the M7 straps at
186.044 to 186.588 um and 205.044 to 205.588 um and west of the M5 straps at
197.556 and 197.748 um, so it cuts no M7 or M5 strap. The change stops if the
channel holds fewer than 32 minimum-width tracks at that spacing.

The count holds only on the block's own M7 track grid, since a LEF abstract
carries no tracks. The chip must place the block so that its M7 tracks fall
on the block's, at x = 0.016 um plus a multiple of 0.064 um in block
coordinates, in orientation R0 or MX. Shifted by a fraction of a pitch, or
mirrored about the y axis, the channel holds 31 tracks.

What the block does not give the monitor, and the chip must provide:

- a supply. The block has no pin for the monitor, and its own ``VDD`` and
  ``VSS`` are not offered inside the keep-out. The chip brings the monitor's
  supply pair through the channel on M7.
- any signal. The block has no port for the monitor. Its wires enter the
  channel from the north edge on M7, with M6 for jogs.
- room above. The block's M8 and M9 straps cross the keep-out, so the
  monitor's layout and wiring must stay on M1 to M7.

Supply straps
~~~~~~~~~~~~~

The straps that cross the opening are cut over it, each across its whole
width, and every piece keeps a via of its net outside:

=====  ==================================================  ==============================
layer  straps                                              pieces fed through
=====  ==================================================  ==============================
M6     the ``VDD`` and ``VSS`` pair at y 111.6 to 112.3    V5 and V6 vias to the M5 and
       um over the keep-out, and the six pairs at 122.4    M7 straps on either side
       to 177.1 um over the channel
M7     the ``VSS`` strap at x 205.044 to 205.588 um,       V7 vias to the M8 straps
       which lies 0.318 um inside the keep-out's east      south and north of the keep-out
       edge, over the keep-out's height
=====  ==================================================  ==============================

No other M7 strap meets the keep-out. The vias of the cut M7 strap inside the
keep-out (one V6 and two V7) go with it. The change stops if a piece next to
the opening meets no via of its net. The abstract has no obstructions on the
cut layers, so the vias between the open metals are open too.

Wires and routing
~~~~~~~~~~~~~~~~~

Routing blockages on M6 and M7 cover the keep-out and the channel. Every
signal net with an M6 or M7 wire, or a via onto M6 or M7, closer than 0.072
um to the opening loses all its wires and is routed again, first globally
in an incremental route under the network region's budget (see Congestion),
then in detail on M2 to M7. So does every net with a wire or via on M4 to
M6 inside the network region's gcells. On a routed database the router cuts
the budget from the tracks that the kept wires leave, so only a region with
no wire left on M4 to M6 gets the budget of its whole capacity. Without
them, release 1.1's own wires, which its ECO stage routed again after the
region was judged, put 25 region gcells on M4 over the limit. An M6 wire that crossed the channel crosses it
on M4 instead, since M5 and M7 run north and south. Clock nets are among
them and keep their routing rules. The change writes its own global-route
grid and guides. No timing repair runs, because a repair would add or resize
cells. A cell is added only for a sign-off miss of any kind, in either mode
and at either corner. The change is then no longer one of metal alone: every
other cell is locked, only the fillers under the new cell are removed, and
each such cell and filler is listed as an exception of the frozen netlist,
placement and base layers, with its reason. No such cell was needed.

The change writes every hand-off view again from its own database: the GDS,
the LEF abstract, the netlist, the SPEF and the Liberty models at SS and FF.

Sign-off of the change
~~~~~~~~~~~~~~~~~~~~~~

``signoff/hawfinch_csi_monitor.toml`` takes the block's limits unchanged and
holds the change's database to release 1.1's final one: the same ports,
netlist, clock-tree cells and sinks, placement, pins and outline. Every
target of the block holds on the changed database. The keep-out check covers
the channel, in the GDS and in the LEF, reads the opening's width and M7
track count from the LEF, and checks that the opening reaches the north edge.
The network region's track use is judged on the change's own global route,
with the budget's cut read on the database that the route started from.

SRAM clock gates
----------------

Release 1.3 clocks each SRAM bank's macro through a clock gate, so that the
macro gets a clock edge only in a cycle that reads or writes it. It is a
change for power, made as an ECO on release 1.2's final database. In
releases 1.1 and 1.2 the covariance store has no clock gate, and all eight
macros are clocked in every cycle. The macro's Liberty charges 1.345 pJ at
each rising and each falling edge of ``clk``, whatever ``ce_in`` is, so a
bank draws about 2.86 mW whether it is accessed or not, and the SRAMs take
half of the power that sign-off simulates.

Gated macro clock
~~~~~~~~~~~~~~~~~

In ``csi_sram_256x64`` the macro's ``clk`` comes from a ``csi_clock_gate``
on the core clock. Its enable is ``req_q``, the registered request that the
macro samples as ``ce_in`` at the same edge, and its test enable is
``scan_en``, so in ``shift`` the macro is clocked as before. The path from
``req_q`` to the gate's enable has a full cycle. No port, cycle count or
stored value changes. Between accesses the macro's read data holds the last
word read instead of turning unknown, and nothing reads it then.

Unlike every other clock gate of the block, this gate's enable is not forced
on while ``rst`` is high, because the macro holds no state that a reset
clears. The four-state reset simulation must show the enable known once the
reset has acted.

The request registers (``req_q``, ``write_q``, ``addr_q`` and ``wdata_q``)
stay on the free clock. A gate of their own in each bank would save about
0.35 mW, but it would also move their clock, and with it the hold of every
macro input, which the change keeps as close to release 1.2 as it can.

Change on the database
~~~~~~~~~~~~~~~~~~~~~~

Release 1.2's RTL, flow and database stay as they are, and make still builds
them. The RTL change is ``eco/sram_clock_gates.patch``, which make applies to
a copy of the frozen RTL in ``build/power/rtl``. ``eco/power_design.json``
names the patched copy as the design.

A script in ``eco/`` makes the same change on release 1.2's final database.
There each macro is clocked through a BUFx6f_ASAP7_75t_L beside its ``clk``
pin (``u_front_u_cov_store_u_bank_0_clock_buffer`` for bank 0), whose input
joins the register tree two levels above the leaf that clocks the bank's
request registers (see Clock tree). The script replaces each of the eight
buffers by a clock gate, connected as follows:

=====  ======================================================================
pin    net
=====  ======================================================================
CLK    the buffer's input net (tap 0, chosen by the timing reading below)
GCLK   the buffer's output net, which drives the macro's ``clk`` pin
ENA    the net on the macro's ``ce_in`` pin (``req_q``)
SE     the ``scan_en`` net of the bank's request register
=====  ======================================================================

The gate (ICGx5_ASAP7_75t_SL, 22 sites against the buffer's 10) is placed
over the buffer's sites and the nearest sites beside them in the same row,
and only the fillers under it are removed (six a gate, 48 in all). A site
that it leaves free would be filled again, but none is left. Every other
instance keeps its master, place and orientation. The touched nets are
routed again, and so are the nets of the network region, as release 1.2
does, so that the region is judged on the change's own global route. The
keep-out and the monitor channel stay exactly as in release 1.2. The change
writes every hand-off view again from its own database.

Timing
~~~~~~

The change moves the macro's clock by D, the gate's clock-to-output delay
less the buffer's, with the 5% late derate included. A later macro clock
(D above zero) changes the slack of the paths at the macro as follows:

==============================================  ======  ============
check                                           corner  slack
==============================================  ======  ============
hold at the 592 macro inputs                    FF      less by D
setup of the read data                          SS      less by D
setup at the macro inputs                       SS      more by D
hold of the read data                           FF      more by D
==============================================  ======  ============

The 592 inputs are the 74 pins of each of the 8 banks: request, write,
8 address and 64 data bits. The block's hold margin at FF in release 1.2 is
9.0 ps. D is read at SS and FF on release 1.2's database before the change
(``make gate-delay``), with placement estimates on every net, for 16 gates
(ICGx2 to ICGx5 and the four DC sizes, in LVT and SLVT) on the buffer's
input net (tap 0) and on the net one tree level higher (tap 1). The reading
also gives the worst slack of the whole block and the worst rising slew at
the macro ``clk`` pins, because a gate loads its tap net and drives the
macro's 25 fF pin. A tap one level higher pulls D below zero but loads a
net that clocks many other registers, so the change keeps tap 0 and takes
the gate with the least D there:

=============================  ========  ========  ===============================
gate at tap 0                  D at SS   D at FF   worst macro-input hold at FF
=============================  ========  ========  ===============================
BUFx6f (release 1.2)           0         0         12.2 ps
ICGx5_ASAP7_75t_L              +17.3 ps  +11.7 ps  3.2 ps
ICGx4_ASAP7_75t_SL             +7.9 ps   +7.8 ps   7.0 ps
ICGx5_ASAP7_75t_SL (chosen)    +5.4 ps   +7.4 ps   7.5 ps
ICGx8DC_ASAP7_75t_SL           +4.8 ps   +14.1 ps  1.9 ps
=============================  ========  ========  ===============================

D here is the late arrival's change, the largest over the eight banks. The
SRAM has a typical view only, so the figures at the macro pins are
estimates.

Hold cells on the macro inputs are added only if sign-off hold misses at FF,
and each is listed in the exceptions of the [frozen] table with its reason.
Setup and hold are judged in both modes at SS and FF on the change's own
extraction.

Power
~~~~~

Release 1.2 draws 79.41 mW at TT on the workload (run 52, in the run record
"Monitor channel (runs 50 to 52)"). Of that, 32.0 mW is the 4 mW for each
SRAM that the limits add, and 47.4 mW is simulated. Leakage, 1.4 mW in all,
is included in each group:

=========================================  ========
group                                      power
=========================================  ========
eight SRAMs                                24.3 mW
flops                                      9.8 mW
combinational cells                        9.7 mW
clock buffers and gates                    3.7 mW
simulated                                  47.4 mW
the limits' 4 mW for each SRAM             32.0 mW
sign-off power                             79.41 mW
=========================================  ========

Run 52's power by instance and its sign-off activity (25,670 core cycles of
the ``workload`` run) give each bank these figures:

=========  ========  =======  ========  =====================================
banks      internal  leakage  in all    ``ce_in`` high
=========  ========  =======  ========  =====================================
0 to 3     2.87 mW   0.13 mW  3.05 mW   57.9% of cycles (about 14,868)
4 to 7     2.86 mW   0.13 mW  3.01 mW   29.9% of cycles (about 7,668)
=========  ========  =======  ========  =====================================

The internal power is almost all clock-pin energy, which the gate saves in
every cycle in which ``ce_in`` is low:
4 x 2.87 x (1 - 0.579) + 4 x 2.86 x (1 - 0.299) = 4.83 + 8.02 = 12.85 mW,
so the block is expected to draw about 66.6 mW. This corrects an earlier
estimate, which took the accumulating set as busy in nearly every cycle and
counted only the snapshot set's idle edges,
4 x 2.86 x (1 - 470/3,714) = 10.0 mW, or about 69.4 mW for the block. Both
figures rest on the SRAM's typical-only Liberty, so they are estimates.

The target is a sign-off power of at most 71.0 mW at TT on the workload,
with every target of the block kept.

Sign-off of release 1.3
~~~~~~~~~~~~~~~~~~~~~~~

``signoff/hawfinch_csi_power.toml`` includes the locked
``signoff/hawfinch_csi_power.limits.toml``, which takes the block's limits
unchanged. Its design is the patched RTL, and ``files.synth`` is the
synthesized patched copy, so equivalence, the testbench and the gate-level
runs are all on the patched design. Its [frozen] table starts from release
1.2's final DEF (``build/eco/9_final.def``) and keeps ports, netlist, clock
tree, placement, base layers, pins, pin order and outline. Every cell that
the change adds or removes is listed in the table's exceptions with its
reason: the 8 buffers removed, the 8 clock gates added and the 48 fillers
removed under the gates. The change's own goals are ``power_mw`` at most
71.0 and ``cells_moved`` 0.

The testbench is frozen for this change. It must pass unchanged on the
patched RTL and on the change's netlist. A mutant that changes only a RAM's
pins while the RAM is idle, such as one that holds the gate's enable high,
is set aside by the sign-off command. The unchanged bench must meet the
mutant bars on its own, because a test in a new bench file counts for the
mutant check only outside a release. A survivor that no locked test can
reach is listed with its reason.

``make power-signoff`` builds releases 1.1, 1.2 and 1.3 from an empty build
folder and runs the sign-off with the project's own steps: the scan flush of
the 8 chains, the four-state reset, the floorplan check, the keep-out and
channel check, and the region's track use on the change's own global route.

Speed grade at 1.125 GHz
------------------------

Release 1.4 is a second grade of release 1.3 for a modem that runs the
engine's clock source one step higher. The core clock is 1.125 GHz and the
AXI4-Lite clock is half of it, from the same source. The grade has the same
RTL (the frozen RTL with ``eco/sram_clock_gates.patch``), outline, pins,
keep-out, monitor channel and abstract as release 1.3. The chip keeps its
floorplan and its wiring to the block, and takes every other view of the
grade with the new clocks: the GDS, the netlist, the SPEF and the Liberty
models. Keeping release 1.3's views would run its slower cells at 888 ps,
and no chip-level check would see it, because the abstract is the same.
Release 1.3 stays the 1.0625 GHz hand-off, and make builds both.

Clocks and targets
~~~~~~~~~~~~~~~~~~

========  ============  =========  ==========================================
clock     port          mode       period
========  ============  =========  ==========================================
core_clk  ``clk``       func       888 ps (1.125 GHz, rounded down to the ps)
axi_clk   ``aclk``      func       1,776 ps, exactly twice the core period
both      both          shift      5,000 ps (200 MHz), as before
========  ============  =========  ==========================================

Uncertainty (30 ps setup, 8 ps hold) and the 5% OCV derate are unchanged.
Every other target of the block holds as it stands. The port budgets stay in
ps, because the neighbours have not moved, so the block's own share of a
core-clock port path shrinks by 53 ps and that of an AXI4-Lite, ``aresetn``
or ``scan_in[7]`` path by 106 ps. The port-skew bar is 5% of the core period,
44.4 ps instead of 47.0 ps. No step of the change moves or resizes a clock
cell, but the repair routes the network region's clock wires again, so port
skew is read at sign-off against the new bar (release 1.3: 20.6 ps, run 54).
The grade also keeps the SLVT limit of 32% of
cells, the IR-drop limit of 3% per rail, zero global-route overflow, at most
85% track use on M4 to M6 in the network region, 3,800 report cycles, the
keep-out and channel, DRC and LVS.

The grade has two targets of its own: no cell moves, and hold at FF stays at
least +8.0 ps, so that the chip gets no less hold margin from the grade than
from release 1.3 (+8.06 ps at sign-off, run 54).

Timing before the change
~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.3's final database, timed on its own SS extraction with the two
periods set to 888 and 1,776 ps, misses setup as follows:

=========================  =====================
figure                     value
=========================  =====================
WNS                        -25.3 ps
TNS                        -3.30 ns
failing endpoints          353
below -20 ps               14
above -10 ps               192
hold at SS                 +24.2 ps
=========================  =====================

=====================================  ===================
unit                                   failing endpoints
=====================================  ===================
beam transform (dot products)          278
accumulator                            43
rank-2 evaluators                      21
covariance store                       6
CQI                                    5
=====================================  ===================

The worst path is a 17-stage FAx1 carry chain in a dot product, 11 of whose
stages are LVT. Hold does not depend on the period, and no pulse-width or
period check fails at 888 ps. The SRAM read paths keep about 206 ps.
``make fast-reading`` repeats this reading on the database that the build
made, and the run record gives its figures.

Method
~~~~~~

The grade is a change on release 1.3's final database, because every failing
path can be made faster without moving a cell. The LVT and SLVT cells of the
kit differ only in their threshold implant layers. They have the same
footprint and pin shapes, so a cell swapped for its twin keeps its place and
its wires, and only the GDS changes. At SS an SLVT cell takes 0.81 to 0.83 of
its LVT twin's delay at equal slew and load, so a swapped FAx1 carry stage
gains 5 to 8 ps, and four or five swaps close the worst path. FAx1 has no
larger size, so the carry chains can only be swapped.

The change script takes these steps:

1. It times the database at SS and FF with the grade's constraints and the
   release's extraction.
2. It takes the worst path of each endpoint that misses setup at SS, plus a
   small margin, and scores every LVT cell on those paths by the delay that
   its swap is expected to save, summed over the paths through it. It swaps
   the cells with the largest score first, a batch at a time, and times the
   block again after each batch.
3. A swap also speeds every short path through the cell, by 3 to 5 ps a
   stage at FF, so two swapped stages on one short path would take a
   +8.06 ps hold path to about zero. After each batch the script reads the
   hold slack through every cell of the batch at both corners and takes
   back each swap whose cell now lies on a hold path below 9.56 ps
   (+8.06 ps and a guard of 1.5 ps, because the flow's timing reads hold at
   FF about 1 ps better than sign-off does). Such a cell is not tried again.
4. It stops when no endpoint misses setup at SS, when no candidate is left,
   or before the SLVT count passes 32% of the cells, and reports what is
   left.

The script reads hold in the functional mode. The D-pin hold arc of the scan
flops has no condition, so the shift mode times the same paths, and the
change reads the shift mode's hold after the swaps. Setup is closed on the
flow's own extraction, which puts about 20% more capacitance on a net than
sign-off's and reads setup at SS about 8 ps worse (run 54: +19.7 ps against
sign-off's +27.7 ps at 941 ps), so the margin is on the safe side.

Where swaps cannot close an endpoint, for example a carry chain that is SLVT
throughout, a repair follows on the swapped database in two more steps,
neither of which moves a cell of release 1.3:

5. Upsizing. The fillers are taken out. On the worst path of each endpoint
   below the repair's target, each cell gets the larger drive of its kind and
   Vt that helps the endpoint most, if that size fits in the free sites east
   of the cell's lower left corner. A mirrored cell is put back at that
   corner after the change of master, so that it grows east too. FAx1 has no
   larger size.
6. Buffers. With every cell of the database locked, the layout tool's setup
   repair may only add buffers. It takes the side loads of late nets onto new
   buffers, which are placed in free sites. Nothing else is sized, moved or
   removed.

Registers, latches, clock gates, the SRAMs, tie cells and every cell on a
clock net are kept out of both steps, so the clock tree, the SRAM clock gates
and every register stay as they are. The repair aims at +6 ps at SS on the
flow's timing, because its new and resized nets are timed on estimated wires
until they are routed, and sign-off reads the block a few ps better than the
flow. The script refuses a repair that takes hold at either corner below the
swaps' floor, or below its start where that is lower, before routing and
again on the routed extraction, and it fails if any cell of the start moved
or was removed.

The repair routes its changed nets again, so the network region's M4 to M6
wires come off too and are routed with the changed nets under the region's
budget, as in release 1.3's change. Routing the changed nets alone left 25
region gcells over 85% in run 50a. The region is then judged on the repair's
own global route. The fillers are placed again in the free sites, and the
change checks that no signal wire enters the keep-out or the channel.

The change gives back the SLVT share, the cells swapped by unit and by kind,
the cells upsized and the buffers added by unit and by kind, and the nets
routed again. Delay cells for hold come only if hold misses.

Budgets
~~~~~~~

Release 1.3 has 14,435 SLVT cells of 108,009 (13.4%), so the 32% limit
leaves about 20,100 swaps, against an expected 3,000 to 6,000. An SLVT input
also loads its driver 3 to 5% more, which the timing after each batch
includes.

Dynamic power rises with the clock by 941/888, or 6.0%. Of release 1.3's
66.51 mW, 32.0 mW is the fixed allowance of 4 mW a SRAM, so about 34.5 mW
scales to 36.6 mW. With at most 0.4 mW of added leakage, the grade should
draw about 69 mW at TT on the workload. There is no power target. IR drop
scales with the current, from 1.92% to about 2.0%. The SRAM keeps its
typical-only view and its 10% derate, so paths through a macro are sped up
only on their logic, and the power and IR figures are estimates.

Constraints and design file
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The frozen constraints, design file and flow stay as they are, so that
releases 1.1 to 1.3 build as before. The grade has its own functional
constraints, ``constraints/fast_func.sdc``, which differ from
``constraints/func.sdc`` only in the two periods, and its own design file,
``eco/fast_design.json``, which differs from ``eco/power_design.json`` only
in the two clocks' ``period_ns`` and ``target_ns`` (0.888 and 1.776). The
testbench, and with it the sign-off workload that gives the power, runs at
the design file's period, and the power check needs the constraints' period
within 1%. ``make fast-check-files`` fails if either file differs in
anything else, and CI runs it. The shift constraints serve both grades.

Sign-off and hand-off
~~~~~~~~~~~~~~~~~~~~~

``signoff/hawfinch_csi_fast.toml`` includes the locked
``signoff/hawfinch_csi_fast.limits.toml``, which holds the block's limits at
the new periods. Its design is the grade's design file on release 1.3's
patched RTL, and ``files.synth`` is release 1.3's synthesis. Its [frozen]
table starts from release 1.3's final DEF and keeps ports, logic, clock tree,
placement, pins, pin order and outline. A Vt swap and an upsizing are changes
of size, and a buffer is an addition that the logic check allows. No cell
of the start is moved or removed, so the table lists no exception. It keeps
no wiring layer, because the repair routes nets again. The grade's goals
are ``cells_moved`` at most 0 and ``hold_slack_ns`` at least 0.008.
The testbench is locked and must pass unchanged.

``make fast-signoff`` builds releases 1.1, 1.2 and 1.3 and the grade from an
empty build folder and runs the sign-off with the project's own steps: the
scan flush of the 8 chains on the grade's netlist, the four-state reset, the
floorplan check of its DEF (with the SLVT share), the keep-out and channel
check of its GDS and LEF, and the region's track use on the route that the
grade judges.

The hand-off is the GDS, the LEF (which must equal release 1.3's, and make
checks that), the netlist with its SPEF, Liberty models at SS and FF, and the
SDC of each mode at the new periods.

If the change cannot close
~~~~~~~~~~~~~~~~~~~~~~~~~~

If swaps and the allowed repairs cannot close setup within the SLVT limit and
the hold target, the second attempt is a new placement onward at the new
clocks on the same floorplan, in its own build folder and configuration. The
third is a change of the limiting path's RTL, with its reason from the
report, under the locked testbench and the 3,800-cycle bound. A target that
all three miss is listed as pending with its best figure, its run and what
limits it.

The swaps alone left eight endpoints short of setup at sign-off (-11.3 ps,
run 58): four 24-bit subtractions of the beam transform, SLVT throughout, and
four ``scan_en`` paths to the SRAM clock gates' test enables. Upsizing alone
would mend the second kind but not the first, so the second attempt was
built first. ``make fast-place`` runs the layout stages of releases 1.1, 1.2
and 1.3 with the grade's constraints in ``build/fast_place``, from the same
netlist and floorplan, so the pins, outline, keep-out, channel and abstract
come out as release 1.3's. Its configuration,
``signoff/hawfinch_csi_fast_place.toml``, includes the same locked limits and
the goal of hold at least +8.0 ps, and has no [frozen] table, because every
cell is placed again. ``make fast-place-signoff`` builds it from an empty
build folder and runs its steps, which also compare its abstract with
release 1.3's. It signs off (run 57), but it moves every cell.

The repair then closed the swapped database without moving a cell: the
buffers take the side loads off the subtractions' carry nets and the
upsizing speeds their inverters and the ``scan_en`` buffers. Release 1.4 is
therefore the change with the repair, signed off by
``signoff/hawfinch_csi_fast.toml``, and its hand-off comes from
``build/fast/repair``. The placement attempt stays buildable as the record
of the second attempt.

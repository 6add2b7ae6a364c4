Mutant survivors
================

The sign-off command's mutant check draws 30 mutants over all modules and 20
more in control logic, and the twelve bench runs must catch 26 and 14 of
them. The figures below come from this command on the commit named:

::

    signoff run signoff/hawfinch_csi.toml --only mutants --out build/signoff_mutants -j 4

=======  =====================================  ================  ==============  =========================
commit   bench                                  all               control         survivors
=======  =====================================  ================  ==============  =========================
2bb3f7c  twelve runs, no group 15 case          27 of 30 (90%)    17 of 20 (85%)  11, 14, 20, 99, 104, 105
4f38fb0  ``codebook`` plays ``group15_wrap``    29 of 30 (96.7%)  17 of 20 (85%)  14, 99, 104, 105
=======  =====================================  ================  ==============  =========================

Two further mutants over all modules were proved equivalent in both runs and
were replaced in the draw. Before the term window replaced the term file,
the check on commit 29cc188 caught 29 of 30 and 17 of 20.

Term window of group 15
-----------------------

The term window brought two survivors, both in the record that feeds beams 0
and 1 to W1 group 15 in pass 1:

- 11, ``csi_beam_terms.sv:48``, ``rst`` stuck at 1 in ``hold || rst``. The
  held record H is then loaded in every cycle.
- 20, ``csi_cand_net.sv:53``, ``cap_group == 4'd0`` inverted in
  ``hold_first``. H is then loaded at every capture but that of group 0.

A monitor in a scratch copy of the bench (not committed) showed that with
either mutant H holds the record of pair 14 (beams 28 and 29) at the capture
of group 15 in every subband, in place of pair 0. Pass 2 reads pair 0 from
E, so only the pass-1 sums of group 15 change, and the report shows it only
when group 15 wins W1. No case made group 15 win, so every run passed.

The new case ``group15_wrap`` puts its paths across the wrap from beam 31 to
beam 0, where only group 15 holds both sides. Each report has one carrier at
rank 2, with cross-polarized paths on beams 31 and 0 (i2 = 10), and one at
rank 1, with a path on beam 1 in ten subbands and a weaker one on beam 30 in
subbands 3, 7 and 11. The model and its ideal path both choose i1 = 15 on
every carrier of both reports. With beams 28 and 29 in place of beams 0 and
1, the rank-1 terms of group 15 become those of group 14, and the model
moves every choice to group 0 or 14 (the model test
``test_group15_wrap_chooses_group_15_from_its_own_pair_0``). The
``codebook`` run plays the case after ``noise_scale`` and also checks that
each header gives i1 = 15 at the expected rank.

Both mutants now fail the ``codebook`` run, in the check's own runs and in
scratch copies of the RTL with each mutant applied:

::

    error: cycle 70686: report 0 word 0: got 5ecd0000, expected 5fcd0000
    error: cycle 70840: report 0 word 8: got c0dd0000, expected cfdd0000

Carrier 0 reports rank 2 with i1 = 14 and carrier 1 rank 1 with i1 = 0, and
every subband's i2 follows.

Remaining survivors
-------------------

The four survivors below were listed before the term window. Their files
(``csi_eval_seq.sv``, ``csi_wideband.sv``, ``csi_log2.sv``) and lines have
not changed since, and the slot and result timing that the reasons rely on
is the same, because the report still takes 3,714 cycles. No
port-visible behaviour was found that any of them changes. The command's
proof did not decide them within its time, so they count as survivors, not
as proved equivalent.

=====  ========================================  ================================================
no.    mutant                                    why no output changes
=====  ========================================  ================================================
14     ``csi_eval_seq.sv:88``, reset value of    It adds one rank-1 result in the first cycle after
       ``r1_valid_q`` bit 1                      a core reset, tagged with the slot that was
                                                 running. Every value it writes is cleared at the
                                                 next ``report_start`` or reloaded at subband 0
                                                 before use. On the RTL before the term window, a
                                                 minimum-length core reset swept over 425 points of
                                                 a report, then a workload, passed on this mutant
                                                 (a scratch bench, not committed).
99     ``csi_wideband.sv:171``, the carrier      ``no_candidate`` bit 0 is then written at carrier
       select of ``no_candidate`` bit 0          1's choice instead of carrier 0's. Both carriers
                                                 read the same mask copy, and carrier 0's header
                                                 leaves after its pass 2, well after carrier 1's
                                                 choice, so the bit is the same.
104    ``csi_wideband.sv:80``, the load          ``fresh_carrier_q`` is loaded in every cycle but
       condition of ``fresh_carrier_q``          the normal one, so it holds the tag of the cycle
                                                 before. The argmax sets that tag with ``done``, two
                                                 cycles ahead of the capacity, and results are at
                                                 least 8 cycles apart, so it is already the same
                                                 result's tag.
105    ``csi_log2.sv:137``, ``valid_q`` of       The capacity register then loads in every cycle,
       ``u_log2_1`` stuck at 1                   but it is read only while its valid output is
                                                 high, which always follows the cycle of the
                                                 normal load.
=====  ========================================  ================================================

Not checked: the core-reset sweep for survivor 14 was not repeated on the
RTL with the term window, and the mutants were not run on any netlist.

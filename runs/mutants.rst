Mutant survivors
================

The sign-off command's mutant check passes (29 of 30 drawn mutants caught,
and 17 of 20 in control logic), as the CI run on commit 29cc188 shows. Four
mutants survive the twelve bench runs. Each was read against the RTL, and no
port-visible behaviour was found that it changes, so none has a test that
catches it. They are listed here so that a later change of the design can
look at them again.

=========================================  ================================================
mutant                                     why no output changes
=========================================  ================================================
``csi_eval_seq.sv:88``, reset value of     it adds one rank-1 result in the first cycle after
``r1_valid_q`` bit 1                       a core reset, tagged with the slot that was
                                           running; every value it writes is cleared at the
                                           next ``report_start`` or reloaded at subband 0
                                           before use. A minimum-length core reset swept over
                                           425 points of a report, then a workload, passed on
                                           this mutant (a scratch bench, not committed).
``csi_wideband.sv:171``, the carrier       ``no_candidate`` is then written at carrier 1's
index of ``no_candidate``                  choice instead of carrier 0's; both carriers read
                                           the same mask copy, and carrier 0's header leaves
                                           only after its pass 2, well after carrier 1's
                                           choice, so the bit is the same.
``csi_wideband.sv:80``, the load           ``fresh_carrier_q`` is loaded one cycle early; the
condition of ``fresh_carrier_q``           tag it copies changes only at a result, and results
                                           are at least 8 cycles apart.
``csi_log2.sv:137``, ``valid_q`` of        the capacity register then loads every cycle, but
``u_log2_1`` stuck at 1                    it is read only while its valid output is high,
                                           which always follows the cycle of the normal load.
=========================================  ================================================

The sign-off command's proof did not decide these four within its time, so
they count as survivors, not as proved equivalent.

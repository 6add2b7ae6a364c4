First synthesis and the rank-2 evaluator count
==============================================

The integrated RTL was synthesized at full size with N_R2 = 2 (``make
synth``, slow corner, LVT with SLVT allowed, 4 threads). The first netlist
(commit 4e316b2) had 102,963 cells. The beam transform alone was 58,849
cells against the plan's 22,000, because its 21 complex twiddle products were
built from four real multipliers each and every register copy cost an
inverter (the only scan-capable flop has an inverted output only). The
transform was then rebuilt with three-multiplier products and inverted
register copies, bit-exact to the model, which gave 94,071 cells at commit
f3c6708.

=====================================  =========  ===========
unit                                   cells      plan budget
=====================================  =========  ===========
beam transform (``u_beam_xform``)      52,730     22,000
covariance accumulator                 8,426      6,000
rank-2 evaluators (2)                  7,860      9,000
candidate network                      4,843      8,000
rank-1 evaluators (16)                 3,044      3,000
registers                              2,861      4,000 (with sweep control and report)
wideband                               2,677      3,000 (with log2 and CQI)
CQI                                    2,611
beam-term file                         2,349      8,000
covariance store                       1,958      5,000
argmax (both ranks)                    2,200
ingress                                564        1,500
sweep control                          484
log2 (two)                             640
report, sequencing, wrappers           824
total                                  94,071     75,500
=====================================  =========  ===========

The netlist has 19,175 registers and 19,771 um2 of cells and SRAMs. SLVT
cells are 20.3% of the netlist.

The beam-term file is smaller than planned because only beam terms are
stored, while the current group's pair terms stay in the transform's output
registers. The transform is larger than planned because the specification
keeps its column vectors at full width, so each product is 20 to 24 bits by
12 bits.

Rank-2 evaluator count
----------------------

The plan's rule takes the N_R2 in 2 to 4 that meets the 3,800-cycle bound
with a cell count nearest 50,000. The model's count of the planned schedule
is 3,746 cycles at N_R2 = 2 and 2,908 at N_R2 = 3 (``python3 -m model
--schedule``), and the bench measures 3,712 cycles at N_R2 = 2 on every
unstalled report (``FIGURE report_cycles``, bench runs ``workload``,
``codebook``, ``nodata`` and ``fullscale``). A third evaluator would add
about 3,900 cells and move the count further from 50,000, so N_R2 stays 2.
The margin of 88 cycles is thin: a change that adds more than about 3 cycles
to each pass-2 subband would break the bound.

The measured count, 94,071, replaces the plan's budget. It is 1.9 times the
requirements' estimate and below the 150,000 cells that the locked ceiling of
100,000 allows a synthesized netlist.

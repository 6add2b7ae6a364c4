Sum stage of the transform's dot products
=========================================

Run 5 missed setup at placement by 84.2 ps, and its worst paths ended in
the pre-add that the row units give the beam unit. These runs looked for
the cause, split the sum stage of every dot unit in two and moved the
transform's sequencing by the two cycles that the split adds. Each run was
``make BUILD=build/xform_timing place`` (synthesis, then the layout flow
through placement repair, 4 threads), so the figures are at the slow corner
in ``func`` on placement estimates with ideal clocks.

Failing path
------------

The run on commit 3b52b6d, which has the sweep RTL of run 5, gave run 5's
figures exactly (-84.2 ps, TNS -2,724.9 ps). A run on 71b8e7f, whose change
to the transform leaves its arithmetic as it was, failed the same way::

    Startpoint: u_sweep/u_beam_xform/g_row[2].u_dot.g_cmul[1].k1_floor[6]$_DFF_P_
    Endpoint: u_sweep/u_beam_xform/g_row[2].u_dot.y_sum[23]$_DFF_P_
                                    -87.35   slack (VIOLATED)

The path runs through 25 cells, most of them full adders and AND-OR gates.

Diagnosis
---------

The sum stage added the three floored k1, k2 and k3 products of a unit with
their borrow and carry bits into the real and the imaginary sum, and the row
units then added those two sums for the beam unit's pre-add in the same
cycle. That put two carry-propagate adds in series behind a six-operand sum.
Whether the stage met the clock depended on how synthesis happened to build
it. On commit eec5740, which changed only the handshake outputs, the run met
with +16.9 ps and left the pre-add at +21.4 ps, and the next small change to
the transform (71b8e7f) brought the miss back. Synthesis builds each path just
fast enough for its own estimate of the layout, and that estimate misjudges
this stage. It reported the clock met with 28 ps to spare for the netlist of
71b8e7f. With a late derate of 1.10 for synthesis alone, the estimate had
33 ps to spare and placement found -245.8 ps on the same endpoint, so more
margin in synthesis cannot mend the stage.

Fix
---

Commit a2e2855 registers three parts in every dot unit: the sum of the k1
floors, the sum of the k2 floors with the carries and the sum of the k3
floors with the borrows. The next stage forms the real part k1 - k3, the
imaginary part k1 + k2 and, in the row units, the pre-add 2 k1 + k2 - k3
straight from the parts. The row units' parts carry one bit more than their
sums, which holds the pre-add exactly, because a column vector stays within
2.64 million. Every result is unchanged.

The row units, the beam unit and the pair units each gain a cycle, so the
beam and the pair terms both arrive two cycles later. The transform's token
taps move by one cycle behind the row units and by two behind the beam and
pair units, and the network's capture and load move from 13 and 14 to 15
and 16 cycles after the fire. The slot spacing is unchanged, the first slot
of a report reaches the evaluators 32 cycles after ``report_start`` instead
of 30, and ``report_cycles`` goes from 3,712 to 3,714.

Commit 71b8e7f also removed every x of the sweep engine from the
equivalence reference. The pair engine's program tables had eight entries
for six steps, and synthesis kept only the six reachable ones, so
``SOURCE_A[pair_step]`` and ``SOURCE_B[pair_step]`` read past them. The
steps now read the tables at constant indices. The sweep control's pass-2
branch named the state again, which left the next value of three registers
open, and it now takes every fire that pass 1 does not.

Results
-------

==============================  ===============  ==============  ==============  ===============
figure                          3b52b6d (run 5)  eec5740         71b8e7f         a2e2855
==============================  ===============  ==============  ==============  ===============
synthesis estimate              missed, 13 ps    met, 25 ps      met, 28 ps      met, 1 ps
synthesized cells               94,071           93,991          96,231          95,212
registers                       19,175           19,177          19,177          19,702
placed cells                    102,953          103,387         106,787         107,274
cell area (um²)                 16,494.5         16,545.2        16,796.7        17,102.7
SLVT share after placement      11.0%            12.2%           13.7%           20.8%
WNS (ps)                        -84.2            +16.9           -87.3           +1.2
TNS (ps)                        -2,724.9         0.0             -3,873.1        0.0
hold at the fast corner (ps)    -14.7            -14.8           -14.8           -14.7
worst endpoint                  row 2 pre-add    row 3 product   row 2 pre-add   rank-1 metric
==============================  ===============  ==============  ==============  ===============

The worst slack by stage comes from timing each saved database again with
the flow's settings. Those figures differ from the flow's own by up to 9 ps,
so they rank the stages but do not replace the WNS above.

==============================  ===============  ==============  ==============  ===============
worst slack (ps)                3b52b6d (run 5)  eec5740         71b8e7f         a2e2855
==============================  ===============  ==============  ==============  ===============
row units, pre-add              -81.7            +21.4           -86.1           +27.0
row units, real and imaginary   -3.7             +19.9           -49.2           +35.2
beam unit, sums                 +5.6             +24.8           +15.6           +75.3
pair units, sums                +7.8             +31.6           +9.6            +44.8
parts, worst unit               none             none            none            +20.3
row units, products             -25.2            +15.5           -28.2           +21.2
beam unit, products             -26.9            +17.5           -44.3           +25.6
pair units, products            -12.9            +17.4           -21.7           +8.3
covariance accumulator          -73.4            +18.3           -71.6           +24.4
evaluation                      -26.3            +20.5           -52.0           +9.7
==============================  ===============  ==============  ==============  ===============

The sum stages now hold 20 ps or more in every unit. The worst path of the
chip is in a rank-1 evaluator (+1.2 ps), and the worst in the sweep engine is
a pair unit's product stage, at +3.7 ps in the flow's report::

    Startpoint: u_sweep/u_beam_xform/g_pair[0].tw_diff[2]$_DFF_P_
    Endpoint: u_sweep/u_beam_xform/g_pair[0].u_dot.g_cmul[1].k2_floor[25]$_DFF_P_
                                      3.65   slack (MET)

The product stages hold a whole multiplier with its final add, and their
slack moved by tens of picoseconds from one synthesis to the next. A trial
of a2e2855 with the late derate of 1.10 in synthesis alone gave +18.8 ps
(worst in a row unit's product stage) for 94.6 um² more placed cell area.
The synthesis script was not changed.

Checks and gaps
---------------

After a2e2855 the sweep engine's unit bench passed at seeds 1 to 3 in both
simulators, with every ``ev_terms`` word equal to the model's, ``make sim``
passed all 12 runs, and the equivalence check of the placed netlist proved it
equal to the RTL. The equivalence job still treats x as don't-care, because
the reference keeps one x finding (``x Index in csi_cov_accum``) outside
the sweep engine. The clock tree, routing, the four-state top-level runs
and the gate-level bench were not run. The model's schedule
(``python3 -m model --schedule``) still counts the transform's depths
before the split.

Hand-off views of run 49
========================

The Liberty models of the hand-off were compared with the timing of the block
they stand for. ``make handoff`` gathered the views of run 49 (the final
database of ``make signoff`` on the flow of commit 8d2e32c) in
``build/handoff``, and ``make view-arcs`` then timed each corner in two
sessions of OpenSTA (``sta``), one corner loaded in each:

- the block: the final netlist with the corner's SPEF and
  ``constraints/func.sdc``, clocks propagated from the built tree and the
  constraints' 5% on-chip variation, as sign-off times it;
- the model: the corner's Liberty model in a wrapper with the same ports,
  under the same constraints, so that both see the same port drivers, loads
  and derates.

A setup or hold value counts from the clock edge at the clock pin to the data
at the data pin, and a clock-to-output value from the clock edge at the clock
pin to the output pin, so the drivers in front of the pins stay outside both.
On the block side they are taken from the worst path of the arc: the data
path from the port, the capture clock from its port, and the library check.
Each arc is shown for the edge of the data pin that is worst in the block.

Figures
-------

All figures are in ps, from run 49's database. The same comparison on runs
25 and 47 agreed within 0.6 ps as well. "Liberty" is the model as the
timer applies it with the constraints' derates, "as read" the same arc with
the derates unset.

==========================  ======  ==========  ========  =======  ==========  ==========
arc                         corner  as read     Liberty   block    difference  database
==========================  ======  ==========  ========  =======  ==========  ==========
ce_data[0] setup, fall      SS      -151.76     -151.49   -151.28  -0.21       run 49
ce_data[0] hold, fall       SS      236.50      236.82    236.53   +0.29       run 49
s_axi_wdata[5] setup, fall  SS      -158.42     -158.26   -158.25  -0.01       run 49
s_axi_wdata[5] hold, fall   SS      257.60      257.77    257.72   +0.05       run 49
clk to rpt_valid max, fall  SS      560.16      588.17    587.74   +0.43       run 49
clk to rpt_valid min, rise  SS      476.30      452.49    452.34   +0.15       run 49
aclk to s_axi_rdata[0] max  SS      479.54      503.51    503.05   +0.46       run 49
aclk to s_axi_rdata[0] min  SS      450.65      428.12    428.11   +0.01       run 49
ce_data[0] setup, rise      FF      -103.46     -103.32   -103.23  -0.09       run 49
ce_data[0] hold, fall       FF      154.41      154.58    154.46   +0.12       run 49
s_axi_wdata[5] setup, rise  FF      -95.73      -95.65    -95.76   +0.11       run 49
s_axi_wdata[5] hold, fall   FF      151.83      151.91    151.86   +0.05       run 49
clk to rpt_valid max, fall  FF      325.95      342.25    341.97   +0.28       run 49
clk to rpt_valid min, rise  FF      275.82      262.02    262.00   +0.02       run 49
aclk to s_axi_rdata[0] max  FF      262.27      275.39    275.14   +0.25       run 49
aclk to s_axi_rdata[0] min  FF      252.56      239.93    239.94   -0.01       run 49
==========================  ======  ==========  ========  =======  ==========  ==========

``s_axi_rdata[0]`` is worst on its rising edge for the maximum and on its
falling edge for the minimum at both corners. The ``ce_data[0]`` arcs end at
its pin register ``u_front/u_ingress/beat_data[0]`` and the
``s_axi_wdata[5]`` arcs at ``u_regs/wdata_q[5]``; the latter was the path
that sign-off of run 25 found worst for hold at FF, and the same arcs were
kept for runs 47 and 49 so that the runs compare.

Every arc of the model is within 0.6 ps of the block once the derates are
applied. As read from the file, the clock-to-output arcs are about 5% short
of the block (560.16 against 587.74 ps for ``rpt_valid`` at SS in run 49) and the
minimum arcs about 5% long, while the setup and hold arcs agree within
0.5 ps either way. The model therefore holds the delay arcs without on-chip
variation and the setup and hold arcs with it. A chip that times the block
with the same 5% derate on cell delays gets the block's own figures, and one
that times it without a derate is 5% optimistic on every clock-to-output arc.

Block sessions against sign-off
-------------------------------

The block sessions' slacks were compared with the sign-off command's at the
same end points, on run 25 and again on the release run of run 49's build
(``signoff run --release``, see the record Whole sign-off runs). The
sign-off figures are the worst slack of each end point in
``build/signoff_release/timing/func/SS/sta.tsv`` and ``.../FF/sta.tsv``,
read with ``awk`` from the ``slack`` lines; the block figures are the worst
edge of the same arc in ``build/view_arcs/block_slow.tsv`` and
``block_fast.tsv``. Each sign-off path starts at the port of its row, or
for the outputs at the register that drives the port (``rpt_valid`` setup
from the reset register ``port_rst``), as in the block session.

===============================  ======  ==============  ==============  ==============  ==============
end point                        corner  run 25,         run 25,         release run,    release run,
                                         sign-off        block           sign-off        block
===============================  ======  ==============  ==============  ==============  ==============
ce_data[0] setup                 SS      331.01          328.31          339.25          341.69
ce_data[0] hold                  SS      62.39           64.64           53.06           52.92
s_axi_wdata[5] hold              SS      22.29           23.05           41.78           42.21
rpt_valid output setup           SS      198.53          199.90          200.34          198.85
rpt_valid output hold            SS      172.73          169.12          145.19          146.89
s_axi_rdata[0] output setup      SS      657.90          654.47          671.86          670.02
s_axi_rdata[0] output hold       SS      124.15          127.04          111.00          112.18
ce_data[0] setup                 FF      426.80          423.33          426.14          425.80
ce_data[0] hold                  FF      23.51           23.02           21.58           20.24
s_axi_wdata[5] hold              FF      4.83            5.09            16.39           16.52
rpt_valid output setup           FF      301.33          304.84          311.27          312.47
rpt_valid output hold            FF      87.01           86.91           69.18           71.30
s_axi_rdata[0] output setup      FF      736.97          735.52          744.41          743.68
s_axi_rdata[0] output hold       FF      61.55           63.02           54.91           55.56
===============================  ======  ==============  ==============  ==============  ==============

On the release run the two agree within 2.44 ps at every end point (within
3.7 ps in run 25), with neither side always the more pessimistic: the
block session reads 1.34 ps less hold slack than sign-off at ``ce_data[0]``
at FF and 2.12 ps more at ``rpt_valid``. The difference comes from the
sign-off command's own extraction and libraries. It was not compared on
run 47. Only these 14 end points were compared, not the block's worst
paths, which the record Whole sign-off runs gives from sign-off alone.

Paths between the clocks
------------------------

The model has no arc between ``clk`` and ``aclk``, so the paths between the
two clocks inside the block are not seen by a chip that times the model. The
block session reports their worst slack between registers:

====================  ======  ============  ===========
paths                 corner  setup slack   hold slack
====================  ======  ============  ===========
axi_clk to core_clk   SS      618.02        74.13
core_clk to axi_clk   SS      579.92        51.30
axi_clk to core_clk   FF      765.78        19.04
core_clk to axi_clk   FF      719.70        31.17
====================  ======  ============  ===========

The hold slacks bound the phase of ``aclk`` at its pin against ``clk``: an
``aclk`` edge that comes early shortens the hold of the AXI-to-core paths,
and one that comes late shortens that of the core-to-AXI paths. At FF in run
49 ``aclk`` may lead ``clk`` by at most 19.0 ps and lag it by at most
31.2 ps (20.8 and 30.5 ps in run 47, 20.1 and 51.6 ps in run 25).

Not compared
------------

- The ``shift`` mode. The models are written from ``func``, which holds no
  case analysis, so they contain the scan arcs, but no scan arc was compared.
- The other 421 data ports, the minimum period and pulse width of the
  clock pins, and the typical corner, for which no model is written.
- Paths through the SRAM. None of the arcs above passes through it, and its
  Liberty is typical only, so any such arc is an estimate.
- The SPEF of the two corners is one extraction, because the kit's rules
  have one corner. The sign-off command extracts again with its own rules.
- The GDS with the SRAM abstract, the LEF and the SDC views were gathered
  but not compared with anything here. The keep-out of the LEF is checked by
  ``make check-keepout``.

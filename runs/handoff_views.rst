Hand-off views of run 25
========================

The Liberty models of the hand-off were compared with the timing of the block
they stand for. ``make handoff`` gathered the views of run 25 (the final
database of ``make signoff`` on the flow of commit 734e169) in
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

All figures are in ps, from run 25's database. "Liberty" is the model as the
timer applies it with the constraints' derates, "as read" the same arc with
the derates unset.

==========================  ======  ==========  ========  =======  ==========  ==========
arc                         corner  as read     Liberty   block    difference  database
==========================  ======  ==========  ========  =======  ==========  ==========
ce_data[0] setup, fall      SS      -131.42     -131.14   -130.94  -0.20       run 25
ce_data[0] hold, rise       SS      217.05      217.38    217.13   +0.25       run 25
s_axi_wdata[5] setup, fall  SS      -159.85     -159.70   -159.69  -0.01       run 25
s_axi_wdata[5] hold, fall   SS      251.52      251.67    251.56   +0.11       run 25
clk to rpt_valid max, fall  SS      552.46      580.08    579.73   +0.35       run 25
clk to rpt_valid min, rise  SS      491.22      466.66    466.89   -0.23       run 25
aclk to s_axi_rdata[0] max  SS      466.38      489.70    489.60   +0.10       run 25
aclk to s_axi_rdata[0] min  SS      439.62      417.64    417.65   -0.01       run 25
ce_data[0] setup, rise      FF      -95.52      -95.36    -95.23   -0.13       run 25
ce_data[0] hold, fall       FF      146.32      146.49    146.31   +0.18       run 25
s_axi_wdata[5] setup, rise  FF      -98.01      -97.93    -97.93   0.00        run 25
s_axi_wdata[5] hold, fall   FF      150.23      150.30    150.29   +0.01       run 25
clk to rpt_valid max, fall  FF      328.21      344.62    344.06   +0.56       run 25
clk to rpt_valid min, rise  FF      286.43      272.10    272.24   -0.14       run 25
aclk to s_axi_rdata[0] max  FF      256.01      268.81    268.73   +0.08       run 25
aclk to s_axi_rdata[0] min  FF      246.72      234.39    234.40   -0.01       run 25
==========================  ======  ==========  ========  =======  ==========  ==========

``s_axi_rdata[0]`` is worst on its rising edge for the maximum and on its
falling edge for the minimum at both corners. The ``ce_data[0]`` setup arc is
the path through the four hold buffers in front of its pin register
(``u_front/u_ingress/beat_data[0]``), and the ``s_axi_wdata[5]`` hold arc is
the path that sign-off of run 25 found worst for hold at FF.

Every arc of the model is within 0.6 ps of the block once the derates are
applied. As read from the file, the clock-to-output arcs are about 5% short
of the block (552.46 against 579.73 ps for ``rpt_valid`` at SS) and the
minimum arcs about 5% long, while the setup and hold arcs agree within
0.5 ps either way. The model therefore holds the delay arcs without on-chip
variation and the setup and hold arcs with it. A chip that times the block
with the same 5% derate on cell delays gets the block's own figures, and one
that times it without a derate is 5% optimistic on every clock-to-output arc.

The block sessions agree with the sign-off command of run 25 within 3.7 ps of
slack at the same end points. The difference comes from the sign-off
command's own extraction and libraries.

===============================  ======  ===============  =============
end point                        corner  sign-off slack   block session
===============================  ======  ===============  =============
ce_data[0] setup                 SS      331.01           328.31
ce_data[0] hold                  SS      62.39            64.64
s_axi_wdata[5] hold              SS      22.29            23.05
rpt_valid output setup           SS      198.53           199.90
rpt_valid output hold            SS      172.73           169.12
s_axi_rdata[0] output setup      SS      657.90           654.47
s_axi_rdata[0] output hold       SS      124.15           127.04
ce_data[0] setup                 FF      426.80           423.33
ce_data[0] hold                  FF      23.51            23.02
s_axi_wdata[5] hold              FF      4.83             5.09
rpt_valid output setup           FF      301.33           304.84
rpt_valid output hold            FF      87.01            86.91
s_axi_rdata[0] output setup      FF      736.97           735.52
s_axi_rdata[0] output hold       FF      61.55            63.02
===============================  ======  ===============  =============

Paths between the clocks
------------------------

The model has no arc between ``clk`` and ``aclk``, so the paths between the
two clocks inside the block are not seen by a chip that times the model. The
block session reports their worst slack between registers:

====================  ======  ============  ===========
paths                 corner  setup slack   hold slack
====================  ======  ============  ===========
axi_clk to core_clk   SS      523.02        80.69
core_clk to axi_clk   SS      425.13        93.82
axi_clk to core_clk   FF      720.71        20.08
core_clk to axi_clk   FF      633.86        51.58
====================  ======  ============  ===========

The hold slacks bound the phase of ``aclk`` at its pin against ``clk``: an
``aclk`` edge that comes early shortens the hold of the AXI-to-core paths,
and one that comes late shortens that of the core-to-AXI paths. At FF
``aclk`` may lead ``clk`` by at most 20.1 ps and lag it by at most 51.6 ps.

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

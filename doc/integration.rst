Hawfinch-CSI integration notes
==============================

``hawfinch_csi`` is the CSI engine of the modem as one flat ASAP7 hard macro.
It takes channel estimates on its west edge, reports rank, PMI and CQI on its
east edge, and is configured over AXI4-Lite on its south edge. Inside are
eight ``fakeram_256x64`` SRAMs, a core clock of 1.0625 GHz and an AXI clock
at half that rate. This guide gives what you need to place, connect, clock,
reset, test and time the block in the chip.

The block is signed off, as the README says. Every figure below comes from
run 49, which is ``make signoff`` of the flow at commit 8d2e32c on the RTL
frozen at commit b881996, from an empty build folder. The section Sources
at the end says where each one is read, so that you can check them against a
later build.

Footprint
---------

==================  ================================================
figure              run 49
==================  ================================================
die (LEF ``SIZE``)  272.160 x 181.440 um, 49,380.7 um²
origin              lower-left corner of the die at (0, 0)
core                266.328 x 176.040 um, lower-left at (2.916, 3.240)
LEF class           ``BLOCK``
signal layers       M1 to M7
supply layers       M8 and M9, with the supply pins on M9
==================  ================================================

The LEF abstract closes every layer from M1 to M9 over the whole die, except
for the monitor keep-out described below. You must route around the block,
not over it.

Pins
----

Every signal pin is a 0.024 x 0.192 um rectangle on the die edge, on M4 on
the west and east edges and on M5 on the south edge. The north edge has no
pin. Coordinates are the pin centers along the edge, from the final DEF of
run 49 (the same as in runs 25 and 47). The LEF and DEF give every pin exactly.

=====  =====  =================  =====  ====================  ========
edge   layer  ports              count  span (um)             pitch
=====  =====  =================  =====  ====================  ========
west   M4     ``ce_*``           265    y 53.244 to 129.276   0.288 um
east   M4     ``rpt_*``          35     y 74.940 to 107.580   0.960 um
south  M5     ``scan_in[7:0]``   8      x 104.268 to 110.988  0.960 um
south  M5     ``scan_out[7:0]``  8      x 111.948 to 118.668  0.960 um
south  M5     ``rst_n``          1      x 119.628
south  M5     ``scan_en``        1      x 133.068
south  M5     ``clk``            1      x 136.092
south  M5     ``aclk``           1      x 151.788
south  M5     ``aresetn``        1      x 152.748
south  M5     ``s_axi_*``        106    x 153.708 to 254.508  0.960 um
=====  =====  =================  =====  ====================  ========

``scan_en`` stands 3 um west of ``clk`` because it reaches the test enable of
every clock gate, and the gates' clock tree starts at the clock pin (the
specification, Floorplan, Pins).

Monitor keep-out
----------------

The chip's process and thermal monitor goes into a keep-out in the northeast
quadrant of the block:

=============  =======================================================
figure         run 49
=============  =======================================================
lower left     (189.324, 101.790) um
upper right    (205.362, 117.990) um
size           16.038 x 16.2 um
=============  =======================================================

The block places no cell there and draws no shape of any net on M1 to M5
inside it, power rails included. ``make check-keepout`` confirmed this in the
GDS and the LEF of run 49. The block's own wires cross the keep-out on M6 and
M7, and its supply straps on M6 to M9.

In the LEF abstract, M1 to M5 are open over the keep-out, so the monitor and
its wiring can use those layers inside it. M6 to M9 stay closed over it,
because the block uses them there, so you must route nothing of the chip on
M6 and above over the keep-out. Note that the opening is enclosed on M1 to M5
by the block's obstructions and covered on M6 to M9. A wire of the monitor
therefore cannot leave the keep-out in release 1.1's abstract. Release 1.2
adds the channel below.

Monitor channel (release 1.2)
-----------------------------

Release 1.2 is release 1.1 with a change of metal alone: every cell, pin
and the outline are the same, and the block's wires and straps leave the
keep-out and a channel from it to the north edge. Take the hand-off views of
release 1.2 from ``make monitor-handoff`` (``build/handoff_monitor``).

===========  ===============================================  =====================  ==================
part         box (um)                                         open in the LEF        block shapes inside
===========  ===============================================  =====================  ==================
keep-out     (189.324, 101.790) to (205.362, 117.990)         M1 to M7               none on M1 to M7,
                                                                                     none on V5 to V7
channel      (189.368, 117.990) to (191.528, 181.440)         M6, M7                 none on M6, M7
===========  ===============================================  =====================  ==================

M8 and M9 stay closed over both, because the block's supply straps cross
them there, so the monitor's own layout and wiring must stay on M1 to M7.
M1 to M5 stay closed over the channel. The abstract has no obstruction on
any cut layer, so vias between the open metals are free.

The channel is 2.160 um wide and holds 32 M7 tracks of 0.032 um wires at
the 0.064 um pitch, with 0.072 um from each side, on the block's own M7
track grid at x = 0.016 + 0.064 k um (tracks 189.456 to 191.440 um). You
must place the block so that your M7 tracks fall on those, in orientation R0
or MX: placed a fraction of a pitch off, or mirrored about the y axis, the
channel holds 31 tracks. It was sized for 20 signal wires of minimum width
(tracks 6 to 25) and one supply pair of 0.288 um wires (tracks 2 and 29),
which fills it exactly. The block gives the monitor no supply and no signal,
and the north edge has no pin, so you bring the monitor's supply and signals
through the channel on M7, with M6 for jogs. At 0.1 mA a 0.288 um M7 wire
over the channel's length drops about 9 mV (0.40 ohm a square, an
estimate), so check this against the monitor's own current.

Release 1.2's figures come from run 52, ``make monitor-signoff`` of commit
4720cb4 from an empty build folder. Its ports, netlist, clock tree and
placement are release 1.1's, and the figures of the other sections hold for
it within these differences:

==================================  ======================  ======================
figure                              release 1.1 (run 49)    release 1.2 (run 52)
==================================  ======================  ======================
setup at SS, hold at FF             +27.6 ps, +8.96 ps      +27.8 ps, +8.99 ps
core clock arrival SS/FF, sign-off  322.9 / 199.3 ps        323.3 / 199.7 ps
IR drop, VDD / VSS (estimate)       2.18% / 1.66%           2.18% / 1.66%
Liberty arcs against the block      within 0.46 ps          within 0.46 ps
==================================  ======================  ======================

The block's M6 and M7 wires come no closer than 0.072 um to the channel's
sides, and its M4 and M5 wires run beneath it. The block's SPEF and Liberty
models cannot show the coupling between those and your wires in the channel,
so extract it at the chip level.

SRAM clock gates (release 1.3)
------------------------------

Release 1.3 is release 1.2 with each SRAM bank's macro clocked through a
clock gate on its registered request, so that a macro gets a clock edge only
in a cycle that accesses it. Its ports, pins, outline, keep-out and monitor
channel are release 1.2's, and its LEF is open exactly as release 1.2's.
Take its hand-off views from ``make power-handoff``
(``build/handoff_power``).

Inside, eight BUFx6f clock buffers became ICGx5_ASAP7_75t_SL clock gates in
the same rows, and 48 fillers under them were removed. No port, cycle count
or register value changes, so the port budgets, resets and scan chains below
hold unchanged. In ``shift`` the gates pass the clock, because their test
enable is ``scan_en``.

Release 1.3's figures come from run 54, ``make power-signoff`` of commit
d7ba63e from an empty build folder, and differ from release 1.2's as
follows:

==================================  ======================  ======================
figure                              release 1.2 (run 52)    release 1.3 (run 54)
==================================  ======================  ======================
power at TT on the workload         79.41 mW                66.51 mW
setup at SS, hold at FF             +27.8 ps, +8.99 ps      +27.7 ps, +8.06 ps
                                                            (estimate)
core clock arrival SS/FF, sign-off  323.3 / 199.7 ps        324.0 / 200.1 ps
IR drop, VDD / VSS (estimate)       2.18% / 1.66%           1.92% / 1.52%
Liberty arcs against the block      within 0.46 ps          within 0.46 ps
==================================  ======================  ======================

The worst hold path at FF now ends at a macro input (bank 7's address), whose
clock arrives about 5 ps later than through the buffer. Power, IR drop and
the timing of that path rest on the SRAM's typical-only Liberty and are
estimates.

Release 1.4, the 1.125 GHz grade
--------------------------------

Release 1.4 runs the core clock at 888 ps (1.125 GHz) and ``aclk`` at
1,776 ps, exactly twice, from the same source. Scan shift stays at 200 MHz.
Its ports, pins, outline, keep-out, monitor channel and LEF are release
1.3's, byte for byte, and so are its RTL, reset rules, cycle counts and
scan chains. It is a change on release 1.3's final database: 1,953 cells
swapped to their SLVT twins, 228 cells upsized in place and 920 buffers
added in free sites, with every cell of release 1.3 in its place and the
changed nets and the network region's nets routed again (108,930 cells,
15.1% SLVT). You must take every view of release 1.4 from ``make
fast-handoff`` (``build/handoff_fast``): the GDS, the netlist, the SPEF, both
Liberty models and both SDC files. Release 1.3's netlist and GDS would miss
setup at 888 ps by up to 25 ps, and no check at the chip would see it,
because the abstract is the same.

The port budgets below hold in ps, as for release 1.3. With the shorter
period, the block's share of a core-clock port path is 53 ps smaller, and
that of an AXI4-Lite, ``aresetn`` or ``scan_in[7]`` path 106 ps smaller. The
functional SDC view carries the new periods, and its Liberty arcs agree with
the block's timing within 0.45 ps at SS and 0.28 ps at FF (run 60).

Release 1.4's figures come from run 60, ``make fast-signoff`` of commit
fbdef73 from an empty build folder:

==================================  ======================  ======================
figure                              release 1.3 (run 54)    release 1.4 (run 60)
==================================  ======================  ======================
core clock period                   941 ps                  888 ps
setup at SS, hold at FF             +27.7 ps, +8.06 ps      +5.9 ps, +8.06 ps
                                    (estimate)              (estimate)
port skew, core clock at SS         20.6 ps                 20.5 ps
clock slew at TT                    27.5 ps                 28.3 ps
power at TT on the workload         66.51 mW                68.64 mW
IR drop, VDD / VSS (estimate)       1.92% / 1.52%           1.99% / 1.58%
Liberty arcs against the block      within 0.46 ps          within 0.45 ps
==================================  ======================  ======================

The worst hold path at FF ends at bank 7's ``addr_in[0]``, as in release
1.3. The drops of 1.99% on ``VDD`` and 1.58% on ``VSS`` lie within the
2.18% and 1.66% that the Power section below leaves for your grid. Power,
IR drop and the timing of that path rest on the SRAM's typical-only Liberty
and are estimates.

The placement attempt (``make fast-place``, run 57) also meets the grade's
clocks, but it places every cell again. It is kept as the record of the
second attempt and is not a hand-off. Commit 5d4da55 named it release 1.4,
so if you took views from ``build/fast_place/handoff_power``, replace every
one of them, the LEF aside, with this release's.

Power
-----

The block has one supply pair, ``VDD`` and ``VSS``, and its pins are M9
straps that run north and south over the whole height of the core:

============  =======================================================
figure        run 49
============  =======================================================
straps        12 of ``VDD`` and 12 of ``VSS``, 1.6 um wide
extent        y 3.231 to 179.289 um
``VDD``       centers at x = 13.516 + 21.6 k um, k = 0 to 11
``VSS``       centers at x = 10.916 + 21.6 k um, k = 0 to 11
============  =======================================================

Inside, M1 and M2 rails along the rows meet M5 and M6 straps at 10.8 um, M7
straps at 21.6 um carry the current up to M8, and M8 crosses the M9 pins
(the specification, Floorplan, Power grid). Your grid must connect to every
M9 strap of both nets, over its length, from the chip's layers above M9.
Sign-off measured the block's drop with every strap held at the supply over
its whole length, so a strap that you feed at one end only, or leave out,
adds drop that the figures below do not contain.

The static IR-drop limit is shared between the levels, because the chip's
drop to the M9 pins adds to the block's drop behind them. The block's own
share is 3% of the 0.7 V supply, and it uses this much of it:

=====  ===========================  ====================  ===============
rail   block drop (estimate)        share of the 3%       left for margin
=====  ===========================  ====================  ===============
VDD    2.18%, 15.3 mV               73%                   0.82%
VSS    1.66%, 11.6 mV               55%                   1.34%
=====  ===========================  ====================  ===============

The worst point on ``VDD`` is the clock buffer of SRAM bank 0 in the
northwest corner. If the chip's limit for the total drop at a cell is N%,
your grid may drop at most N - 2.18% to the ``VDD`` pins and N - 1.66% to
the ``VSS`` pins. Both figures are estimates, because they take each SRAM
at 4 mW from its typical-only Liberty. The block drew 79.4 mW at the typical
corner on the testbench workload, also an estimate. Release 1.3 draws
66.5 mW on the same workload and drops 1.92% (13.4 mV) on ``VDD`` and 1.52%
(10.7 mV) on ``VSS`` (run 54), its worst ``VDD`` point a clock buffer at
(27.16, 163.35) um, so the figures above, which are release 1.1's and
1.2's, bound it.

Clocks
------

==========  =========  ========  ======================  ====================
pin         SDC clock  period    pin capacitance, SS/FF  mean insertion, SS/FF
==========  =========  ========  ======================  ====================
``clk``     core_clk   941 ps    2.54 / 3.00 fF          321.5 / 198.1 ps
``aclk``    axi_clk    1,882 ps  1.00 / 1.08 fF          331.9 / 189.1 ps
==========  =========  ========  ======================  ====================

``aclk`` is the source of ``clk`` divided by two outside the block, so the
two clocks are synchronous and their rising edges are aligned. The block
times every path between them as an ordinary synchronous path with no
exception, and its AXI tree is delayed to end near the core tree: in run 49
its mean insertion is 10.4 ps later at SS and 9.0 ps earlier at FF. The insertion delays above run from the pin to the registers on the
extracted layout. The Liberty models carry them as clock-tree arcs of the
clock pins, so your tree builder can balance the block against your own
registers.

At the pins, each rising edge of ``aclk`` must fall on a rising edge of
``clk``. The paths between the two clocks inside the block bound how far
apart they may arrive:

======  ===========================  ===========================
corner  ``aclk`` before ``clk``      ``aclk`` after ``clk``
======  ===========================  ===========================
SS      at most 74.1 ps              at most 51.3 ps
FF      at most 19.0 ps              at most 31.2 ps
======  ===========================  ===========================

The Liberty models have no arc between the two clock pins, so a chip that
times the block by its models cannot see this limit. You must hold it by
construction and check it on the block's netlist with its SPEF if the two
trees are built apart.

Port budgets
------------

The block was closed on the port budgets below, in ``func``. A delay counts
from the clock edge at the block's own registers, that is the clock at the
pin plus the mean insertion above, so a budget of 375 ps gives your logic
375 ps after the edge at those registers. Every input is driven by a
``BUFx4_ASAP7_75t_R`` in the block's timing, and the minimum delay of every
port is 0.

======  ==============  ================================================  =========  ==================  ======
edge    interface       ports                                             clock      budget, in and out  load
======  ==============  ================================================  =========  ==================  ======
west    estimates       ``ce_valid``, ``ce_data``, ``ce_carrier``,        core_clk   375 ps              3 fF
                        ``ce_subband``, ``ce_last``, ``ce_ref``,
                        ``ce_ready``
east    reports         ``rpt_valid``, ``rpt_ready``, ``rpt_data``,       core_clk   470 ps              10 fF
                        ``rpt_last``
south   AXI4-Lite       ``s_axi_*``, ``aresetn``                          axi_clk    1,035 ps            10 fF
south   core reset      ``rst_n``                                         core_clk   470 ps
south   scan, in func   ``scan_in[6:0]``, ``scan_out[7:0]``               core_clk   470 ps              10 fF
south   scan, in func   ``scan_in[7]``                                    axi_clk    470 ps
south   scan, in func   ``scan_en``                                       both       470 ps
======  ==============  ================================================  =========  ==================  ======

In ``shift`` both clocks run at 200 MHz and every port has a budget of
2.0 ns against its own clock, with a load of 10 fF on every output.

Resets
------

``rst_n`` resets the core clock's domain and ``aresetn`` the AXI clock's.
Both are synchronous, active low and registered at the pin, and they are
timed as data against their clocks with the budgets above. You must
therefore assert and release each one synchronously to its own clock, not
from an asynchronous source. The minimum lengths are 2 ``clk`` cycles for
``rst_n`` and 2 ``aclk`` cycles for ``aresetn``.

A reset of one domain alone leaves the other running. ``rst_n`` alone
abandons a running report without ``rpt_last`` and clears all accumulated
data, and the software registers keep their values. ``aresetn`` alone returns
every software register to its reset value, while the core keeps
accumulating and a running report ends with the configuration it copied at
its start. No port accepts a transfer while its domain is in reset. The
interface description (Hawfinch-CSI interface, section Clocks and resets)
gives the exact cycles of each port and what each reset clears.

Scan
----

=========================  ===============================================
item                       run 49
=========================  ===============================================
chains                     8, from ``scan_in[i]`` to ``scan_out[i]``
flops                      17,126, every flop on a chain
chain lengths              2,140 in chains 0 and 1, 2,141 in chains 2 to 7
chain 7                    the 414 ``aclk`` flops, the lockup latch
                           ``scan_lockup_7``, then 1,727 ``clk`` flops
=========================  ===============================================

Every scan flop has only an inverted output, and each stage takes QN to the
next SI, so a chain with an odd number of flops (chains 2 to 7) delivers the
complement of what was loaded. The lockup latch adds no shift cycle. A load
or unload therefore takes 2,141 shift cycles.

``scan_en`` high selects the scan inputs of every flop and opens every clock
gate through its test enable. In ``shift`` it is held high, and both ``clk``
and ``aclk`` must run at 200 MHz with their edges aligned as above, because
chain 7 crosses from one clock to the other. In ``func`` you must hold
``scan_en`` low. ``build/pnr/reports/scan_chains.txt`` lists every chain in
order, for the test program.

Views
-----

``make handoff`` gathers the views in ``build/handoff``, and the README lists
them. They are valid as follows:

==========================  ============================================================
view                        valid at
==========================  ============================================================
``hawfinch_csi_slow.lib``   SS, 0.63 V, 100 C, in ``func``
``hawfinch_csi_fast.lib``   FF, 0.77 V, 0 C, in ``func``
SPEF, slow and fast         both corners, because the kit's extraction has one corner
``hawfinch_csi_func.sdc``   ``func``, as the block applies it
``hawfinch_csi_shift.sdc``  ``shift``, as the block applies it
GDS, LEF, netlist           every corner and mode
==========================  ============================================================

Each model was written in a session with only its corner loaded, from the
``func`` constraints without ``set_driving_cell``, so no driver in front of
the clock pin is counted into its arcs. ``func`` holds no case analysis, so
the models contain the scan arcs as well, but none of them was compared for
``shift``. No model exists for the typical corner.

The models hold their delay arcs without on-chip variation and their setup
and hold arcs with the block's 5% already in them. Time the block with a 5%
derate on cell delays, as its own constraints do, and you get the block's
own figures within 0.5 ps on every arc that was compared (the record Hand-off
views of run 49). Without that derate every clock-to-output arc is 5%
optimistic.

The GDS holds every standard cell as a layout. The platform has no layout
of ``fakeram_256x64``, so its cell in the hand-off GDS holds the SRAM's LEF
abstract: its outline, its pins (datatype 251) and labels (datatype 2), and
its obstructions on M1 to M4 (datatype 3). You must replace that cell by
name with the memory's own layout before the chip's checks.

Estimates
---------

These figures rest on the SRAM's typical-only Liberty and are estimates:

- the IR drop of both rails and the 79.4 mW of power above, which take each
  SRAM at 4 mW;
- the timing of every path that starts or ends at an SRAM, which the
  constraints derate by 10% on the typical view at both corners. No port arc of the
  models passes through an SRAM, so the port budgets above do not rest on
  it.

Sources
-------

================================  =========================================================
figures                           read from, run 49
================================  =========================================================
die, core, keep-out               ``build/pnr/reports/floorplan.txt`` and the final DEF
pins and supply straps            the final DEF (``PINS``) and the LEF abstract
IR drop and power                 the sign-off command's report (the record Whole sign-off
                                  runs, run 49)
insertion delay                   ``build/pnr/reports/9_final_clock.txt``
phase between the clocks          ``build/view_arcs/crossing_*.tsv`` (``make view-arcs``)
port budgets                      ``constraints/func.sdc`` and ``constraints/shift.sdc``
scan chains                       ``build/pnr/reports/scan_chains.txt``
view corners, pin capacitance     the hand-off Liberty models
================================  =========================================================

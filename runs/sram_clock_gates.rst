SRAM clock gates (runs 53 and 54)
=================================

Release 1.3 clocks each SRAM bank's macro through a clock gate on its
registered request, as a change on release 1.2's final database (the
specification, SRAM clock gates). Run 53 ran the change's scripts on a copy
of run 52's build, which holds releases 1.1 and 1.2, and then the sign-off
command on it in groups (``--only``), each with its own output folder. Run 54
is ``make power-signoff SIGNOFF_FLAGS=--record`` of commit d7ba63e from an
empty build folder in a clean clone, which builds releases 1.1, 1.2 and 1.3
and signs off the change.

Reading before the change
-------------------------

The per-bank access counts were read from run 52's sign-off activity, the
``workload`` run of release 1.2's final netlist over 25,670 core clock
cycles (``make bank-access BANK_ACTIVITY=...``):

::

    bank 0 ce_in high 57.9% of 25670 cycles, 14868 accesses
    bank 4 ce_in high 29.9% of 25670 cycles, 7668 accesses

Banks 0 to 3 read the same, and so do banks 4 to 7. ``ce_in`` stays high
over long stretches (4.6 million changes a second against a 1.06 GHz clock),
because the accumulator reads and writes a bank on alternate cycles while a
beat streams. Run 52 charged each bank 2.87 mW of internal power in every
cycle, so the gates were expected to save 4 x 2.87 x 0.421 + 4 x 2.86 x 0.701
= 12.9 mW, against the 10.0 mW that the first estimate gave.

``make gate-delay`` then swapped each candidate gate into release 1.2's
database in memory, timed the block with placement estimates on every net
and compared the arrival at the eight macro ``clk`` pins with the buffer's
(``reports/gate_delay.txt``, largest change over the banks, late arrival):

==========================  ===  ======  ======  ============  ==========  ==========  =========
gate                        tap  D, SS   D, FF   macro-input   block hold  block       clk slew
                                                 hold, FF      FF          setup SS    SS
==========================  ===  ======  ======  ============  ==========  ==========  =========
BUFx6f (release 1.2)        -    0       0       12.2          8.6         2.6         44.2
ICGx5_ASAP7_75t_L           0    +17.3   +11.7   3.2           3.2         -6.8        53.8
ICGx4_ASAP7_75t_SL          0    +7.9    +7.8    7.0           7.0         2.6         55.8
ICGx5_ASAP7_75t_SL          0    +5.4    +7.4    7.5           7.5         2.6         47.1
ICGx8DC_ASAP7_75t_SL        0    +4.8    +14.1   1.9           -8.8        -32.4       32.0
ICGx3_ASAP7_75t_SL          1    -13.9   -3.8    14.0          8.6         -31.8       72.4
ICGx5_ASAP7_75t_SL          1    -22.3   -6.8    17.0          8.6         -29.1       47.7
==========================  ===  ======  ======  ============  ==========  ==========  =========

All figures are in ps. A gate one tree level higher (tap 1) pulls D below
zero, but its pin and wire load a net that clocks thousands of registers,
and the block's setup falls by about 30 ps. The DC sizes have a larger
clock pin and cost the same at tap 0. The change keeps tap 0 and takes
ICGx5_ASAP7_75t_SL, which moves the macro clocks least and leaves the
block's setup as it was. The block figures here are on placement estimates
and lie below the extracted ones (release 1.2 signs off at +27.8 ps and
+9.0 ps).

Run 53
------

The change on run 52's release 1.2 put each gate over its buffer's 10 sites
and the 12 sites beside them, took out 6 fillers a gate and left no free
site. It routed 24 nets of the gates and 2,087 nets of the network region
again, with no overflow and no router violation. Its own timing on the
extracted result, against release 1.2 read the same way:

::

    before the change: setup 19.857 hold 9.967
    after the change: setup 19.665 hold 9.380
    macro_hold_in_ps 13.7 9.7
    macro_setup_out_ps 264.2 259.5

On extracted wires the macro clocks moved by +3.3 to +5.8 ps. The first
frozen check failed on the netlist and clock-tree items: each macro's
``clk`` pin is driven by the gate after the change, so the macros changed as
well, and they were added to the table's exceptions with their reason. The
other items (ports, placement, base layers, pins, pin order, outline)
passed, and no exception matched nothing. The other groups run on this
build passed: lock, design, structure, crossings, equiv, coverage, bench,
mutants, rtl, power, electrical and slack. The scan flush of the 8 chains,
the four-state reset with the gate enables (known from the second edge after
reset in every start), the floorplan check (12 of 12) and the keep-out and
channel check passed as well. Run 54's final DEF is identical to run 53's.

The four-state reset check of the enables was run once with
``+gate_check_from=0``, which checks them from the start state: every
enable read unknown in 2 samples, in clk cycle 5 and 6, while the reset was
asserted, and the run failed as it should.

Run 54
------

Run 54 built releases 1.1 and 1.2 again, with final DEFs identical to runs
49 and 52, then the patched RTL's synthesis (90,571 cells), the reading and
the change, which wrote the same DEF as run 53. The sign-off command gave:

::

    SIGNOFF PASS hawfinch_csi_power: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

with the record check writing its 13 figures to ``runs/signoff.csv``, and
the project's steps all passed:

::

    power-build              PASS    575 s
    power-signoff-run        PASS   5124 s
    power-scan-shift         PASS      9 s
    power-reset-4state       PASS      9 s
    power-check-floorplan    PASS     69 s
    power-check-keepout      PASS     15 s
    power-route-congestion   PASS     22 s

The power fell by 12.90 mW, against the 12.85 mW that the access counts
predicted, all of it in the SRAMs: each bank of the first set now draws
1.85 mW and each of the second 1.01 mW, where all drew about 3.0 mW. The
eight gates add 0.06 mW. The worst hold path at FF now ends at a macro input, bank 7's ``addr_q[0]``
at +8.1 ps, where release 1.2's worst was +9.0 ps inside the candidate
network. The macro clocks of the stage's own extraction moved by +3.3 to
+5.8 ps, within the reading's estimate of +5.4 and +7.4 ps.

===========================================  ======================  ======================
figure                                       release 1.2 (run 52)    release 1.3 (run 54)
===========================================  ======================  ======================
power at TT on the workload (target 71.0)    79.41 mW                66.51 mW
SRAMs, simulated                             24.26 mW                11.43 mW
flops                                        9.81 mW                 9.80 mW
combinational cells                          9.69 mW                 9.68 mW
clock buffers and gates                      3.66 mW                 3.59 mW
leakage, in the groups above                 1.36 mW                 1.36 mW
ce_in high, banks 0 to 3 / 4 to 7            57.9% / 29.9%           57.9% / 29.9%
D at SS / FF, reading (estimate)             0 / 0                   +5.4 / +7.4 ps
macro clock shift, stage extraction          0                       +3.3 to +5.8 ps
setup at SS, func                            +27.8 ps                +27.7 ps
hold at FF                                   +8.99 ps                +8.06 ps
clock skew / port skew                       28.0 / 17.0 ps          29.9 / 20.6 ps
worst macro-input hold at FF, stage          +13.7 ps                +9.7 ps
worst macro-input hold at FF, sign-off       not listed              +8.1 ps
IR drop VDD / VSS (estimate)                 2.18% / 1.66%           1.92% / 1.52%
region gcells over 85%, M4 / M5 / M6         0 / 0 / 0               0 / 0 / 0
region worst gcell, M4 / M5 / M6             77.8 / 55.6 / 83.3%     77.8 / 55.6 / 83.3%
cells added / removed, fillers counted       0 / 0                   8 / 56
cells added / removed, sign-off              0 / 0                   8 / 8
nets routed again (stage / sign-off)         2,499 / 2,191           2,111 / 1,333
DRC, LVS                                     0 of 258 rules, clean   0 of 258 rules, clean
===========================================  ======================  ======================

On run 54's build, ``make power-view-arcs`` wrote the hand-off views in one
session a corner and compared 16 arcs of the Liberty models with the block's
own timing on its SPEF: the largest difference over SS and FF is 0.46 ps,
as for release 1.2. The pictures ``runs/power_layout.png``,
``runs/power_gates.png`` and ``runs/power_congestion.png`` are drawn from
run 54's DEF and global route.

On run 54's build, at commit ade8b74, which adds run 54's rows to
``runs/signoff.csv``, ``signoff run signoff/hawfinch_csi_power.toml
--release`` gave, in 6,134 s:

::

    SIGNOFF PASS hawfinch_csi_power: 30 passed; not applicable: antenna, rebuilt, levels, faults

with the record check 15 of 15 and the frozen check 9 of 9.

Release 1.2's sign-off report lists ten hold paths at FF, from +9.0 to
+12.2 ps, and none of them ends at a macro input, so its worst macro-input
hold was not read there.

Not checked: the power on traffic other than the bench's workload, and the
macro's clock-pin energy beyond what its typical-only Liberty states. The
gate delay reading times placement estimates, not extracted wires.

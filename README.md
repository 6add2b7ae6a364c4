# Hawfinch-CSI

Hawfinch-CSI is the LTE transmission-mode-9 CSI engine of the modem. It
takes channel estimates for eight CSI-RS ports on two carriers, averages
their covariance per subband in eight 256x64 SRAMs, and reports rank, PMI
(W1 and W2 of the Release-10 dual codebook) and CQI for 13 subbands a
carrier on a 32-bit report stream. It is one flat ASAP7 hard macro,
`hawfinch_csi`, with a 1.0625 GHz core clock and an AXI4-Lite register port
at half that rate.

![Placed layout](runs/layout.png)

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers
are in [doc/interface.rst](doc/interface.rst), and the design review is
[doc/design_review.rst](doc/design_review.rst). Runs are recorded in
[runs/runs.rst](runs/runs.rst).

## Targets

The block is not signed off. Every figure below names the run and commit
that measured it; figures from placement use ideal clocks and placement
wire estimates.

| target | limit | measured | run | commit |
|---|---|---|---|---|
| core clock, setup at SS with 5% OCV | 941 ps, WNS >= 0 | WNS +1.2 ps at placement | runs/xform_timing.rst | a2e2855 |
| hold at FF | >= 0 | -14.7 ps at placement, ideal clocks | runs/xform_timing.rst | a2e2855 |
| two-carrier report | <= 3,800 cycles | 3,714 (bench `workload`) | bench | a2e2855 |
| SLVT share | <= 32% of cells | 20.8% at placement | runs/xform_timing.rst | a2e2855 |
| starting utilization | 46% | 46.0% planned, 48.5% after repair | runs/xform_timing.rst | a2e2855 |
| outline | 3:2 | 278.694 x 185.796 um die | runs/first_placement.rst | 4e316b2 |
| keep-out | 16 x 16 um at (0.70 W, 0.56 H), no cell, no M1 to M5 | 16.038 x 16.2 um at (193.212, 104.220), floorplan check passes | runs/first_placement.rst | 4e316b2 |
| cells | about 50,000 (ceiling 100,000) | 94,071 synthesized, 107,274 placed | runs/first_synthesis.rst, runs/xform_timing.rst | f3c6708, a2e2855 |
| fence congestion, M4 to M6 | <= 85% in every gcell | M5 up to 108% (estimate at placement) | runs/fence_density.rst | 4e316b2 |
| global-route overflow | 0 | not routed yet | | |
| static IR drop | <= 3% per rail | not analysed | | |
| clock, I/O budgets, DRC, LVS, antennas | sign-off | not run | | |

## Building

You need the machine's tools: synthesis, layout, simulation and equivalence
(their versions and the steps they run are in [tools/README.rst](tools/README.rst)),
Verilator, OpenROAD with the ASAP7 platform in `$FLOW_HOME`, Python 3 with
NumPy and pytest, tcllib, and the sign-off command `signoff`, which is the
project's only sign-off.

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the sign-off command's lock, design, bench and mutant checks, the
model's tests, synthesis, the layout flow through scan stitching, the
equivalence check of that netlist, the early sign-off run on the placed DEF,
and the floorplan check. Other targets:

| target | does |
|---|---|
| `make sim` | the twelve bench runs in Verilator |
| `make sim-4state` | the same runs in the four-state simulator |
| `make synth` | synthesis into `build/syn/` |
| `make place` | the layout flow through placement repair, into `build/pnr/` |
| `make eqcheck`, `make eqcheck-placed` | equivalence of the synthesized or placed netlist with the RTL |
| `make check-floorplan` | the floorplan and scan check on the placed DEF |
| `make model-test` | the reference model's tests |

Make `build/` a link to a folder of your own under `/var/cache` before the
first build. Each stage is redone when the content of its inputs changes.

## Status

Closed: the specification, the reference model with its vectors, the full
RTL at N_R2 = 2, the self-checking bench (twelve runs, with mutants), the
constraints of both modes, synthesis, and the layout flow through placement
with WNS within 5% of the period. Open: the clock tree, routing, the
hand-off views and the whole sign-off run; the fence congestion estimate
above the 85% target; the cell count, which is 1.9 times the requirements'
estimate.

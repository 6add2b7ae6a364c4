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

The block is not signed off. The last whole sign-off run (`signoff run
signoff/hawfinch_csi.toml`) read the routed layout of run 11 in
[runs/runs.rst](runs/runs.rst), built from the RTL of commit a2e2855 with the
flow as committed in 2419e59. Its netlist had buffers named like their nets, which
stopped the netlist-based checks; after the renaming fix (commit 70740ab) the
same layout was built again and those checks were run on it alone (run 11r).
The misses are listed in [signoff/pending](signoff/pending).

| target | limit | measured | run | commit |
|---|---|---|---|---|
| core clock, setup at SS, 5% OCV, both modes | 941 ps, slack >= 0 | sign-off slack 36 of 36 items pass | 11, sign-off | 2419e59 |
| hold at SS and FF, both modes | slack >= 0 | +5.5 ps worst (FF) | 11, sign-off | 2419e59 |
| two-carrier report | <= 3,800 cycles | 3,714 (bench `workload`) | bench | e6b329c |
| SLVT share | <= 32% of cells | 12.6% | 11 | 70740ab |
| starting utilization | 46% | 46.0%, 50.5% after routing | 11 | 70740ab |
| outline | 3:2 | 272.160 x 181.440 um die | 11 | 70740ab |
| keep-out | 16 x 16 um at (0.70 W, 0.56 H), no cell, no M1 to M5 | (189.324, 101.790) to (205.362, 117.990), floorplan check passes | 11r | 70740ab |
| signal and power layers | M1 to M7, M8 and M9 | floorplan check passes | 11r | 70740ab |
| global-route overflow | 0 | 18,559 tracks over the derated capacity; detailed route with no violation | 11 | 70740ab |
| fence track use, M4 to M6 | <= 85% in every gcell | worst gcell M4 117.9%, M5 125.7%, M6 129.1% | 11 | 70740ab |
| DRC, LVS | no marker | pass | 11, sign-off | 2419e59 |
| static IR drop | <= 3% per rail | not judged yet (signoff/pending) | 11r | 70740ab |
| cells | about 50,000 (ceiling 100,000) | 95,212 synthesized, 121,262 placed and routed | 11 | 70740ab |
| scan | 8 chains, every flop | 8 chains of 2,462 to 2,463 flops, flush passes | 10 | d807dd1 |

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
| `make finish ROUTE_ANYWAY=1` | clock tree, routing, ECO, GDS and the final netlist (routing waits for a clean global route unless told) |
| `make views` | LEF abstract, Liberty at SS and FF, SPEF and SDC for hand-off |
| `make signoff` | every stage to GDS, the whole sign-off command, the scan flush, the four-state reset check, the floorplan check on the final DEF and the fence congestion figure |
| `make eqcheck`, `make eqcheck-placed` | equivalence of the synthesized or placed netlist with the RTL |
| `make check-floorplan` | the floorplan and scan check on the placed DEF |
| `make model-test` | the reference model's tests |

Make `build/` a link to a folder of your own under `/var/cache` before the
first build. Each stage is redone when the content of its inputs changes.

## Status

Closed: the specification, the reference model with its vectors, the full
RTL at N_R2 = 2, the self-checking bench (twelve runs, mutants and 100%
line and branch coverage), the constraints of both modes, synthesis, and the
layout flow from the floorplan to a routed, streamed layout with its
hand-off views. Open: global-route overflow and track use in the
candidate-network fence, which miss their targets although the detailed
router finishes clean; a whole sign-off run on one layout with every check
passing; the cell count, which is 1.9 times the requirements' estimate. RTL
freeze is not declared yet.

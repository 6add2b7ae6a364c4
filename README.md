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

The last whole sign-off run, run 25 in [runs/runs.rst](runs/runs.rst), is
`make signoff` of commit 734e169 from an empty build folder, on the RTL
frozen at commit a2e2855. The sign-off command gave
`SIGNOFF PASS hawfinch_csi: 28 passed`. The block is not signed off, because
two targets that the command does not measure are missed: the global-route
overflow and the track use in the candidate-network fence. They stand in
[signoff/pending](signoff/pending) with their figures and cause
([runs/fence_term_file.rst](runs/fence_term_file.rst)). Figures from the
sign-off command are marked "sign-off", the others come from the project's
own steps of the same run. Power and IR drop rest on the SRAM's typical-only
Liberty, so they are estimates.

| target | limit | measured | run | commit |
|---|---|---|---|---|
| core clock, setup at SS, 5% OCV, both modes | 941 ps, slack >= 0 | +15.2 ps worst, func at SS (sign-off) | 25 | 734e169 |
| hold at SS and FF, both modes | slack >= 0 | +4.8 ps worst, at FF (sign-off) | 25 | 734e169 |
| port budgets and port skew | per interface | pass; core_clk port skew 30.1 ps against 47 ps (sign-off) | 25 | 734e169 |
| two-carrier report | <= 3,800 cycles | 3,714 (bench `workload`, sign-off) | 25 | 734e169 |
| SLVT share | <= 32% of cells | 15.6% | 25 | 734e169 |
| outline | 3:2 at 46% starting utilization | die 272.160 x 181.440 um (49,380.7 um²), core 266.328 x 176.040 um, 46.00% at the start, 50.5% after routing | 25 | 734e169 |
| keep-out | 16 x 16 um in the northeast quadrant, no cell, no M1 to M5 | (189.324, 101.790) to (205.362, 117.990); floorplan check passes on the final DEF, and the keep-out check finds no M1 to M5 shape in the GDS or the LEF (run on run 25's database after it) | 25 | 734e169 |
| pin edges | estimates west, reports east, AXI and scan south | floorplan check passes | 25 | 734e169 |
| signal and power layers | M1 to M7, M8 and M9 | sign-off routing check and floorplan check pass | 25 | 734e169 |
| static IR drop | <= 3% per rail | VDD 2.87%, VSS 2.22% (sign-off, estimate) | 25 | 734e169 |
| global-route overflow | 0 | 10,763 tracks over the derated capacity; detailed route with no violation | 25 | 734e169 |
| fence track use, M4 to M6 | <= 85% in every gcell | gcells over 85% of the router's capacity: M4 5,503, M5 15,070, M6 3,269 of 18,360; worst M4 133.3%, M5 and M6 200% ([runs/congestion_figure.rst](runs/congestion_figure.rst)) | 25 | 734e169 |
| DRC, LVS | no marker | pass (sign-off) | 25 | 734e169 |
| scan | 8 chains, every flop | 8 chains of 2,462 and 2,463 flops, flush passes | 25 | 734e169 |
| cells | about 50,000 estimated, 100,000 in the limits | 95,212 synthesized, 119,448 placed and routed, size check passes (sign-off) | 25 | 734e169 |
| power | no limit | 84.3 mW at the typical corner on the bench workload (sign-off, estimate) | 25 | 734e169 |

## Building

You need the machine's tools: synthesis, layout, simulation and equivalence
(their versions and the steps they run are in [tools/README.rst](tools/README.rst)),
Verilator, OpenROAD with the ASAP7 platform in `$FLOW_HOME`, Python 3 with
NumPy and pytest, tcllib, and the sign-off command `signoff`, which is the
project's only sign-off.

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the sign-off command's lock, design, bench, mutant and coverage checks, the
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
| `make views` | Liberty at SS and FF and the SDC of each mode, one corner a session (the LEF abstract, netlist, SPEF and GDS come from `make finish`) |
| `make handoff` | every hand-off view of the final database, gathered in `build/handoff/` (see Hand-off) |
| `make view-arcs` | arcs of the Liberty models against the timing of the final netlist on its SPEF, at SS and FF |
| `make signoff` | every stage to GDS, the whole sign-off command, the scan flush, the four-state reset check, the floorplan check on the final DEF, the keep-out check of the GDS and LEF and the congestion of the network's region and its ring; `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv` |
| `make congestion-figure` | `runs/congestion.png`, the track use of the network's region and its ring on M4 to M6 from the final global route in `build/pnr` |
| `make eqcheck`, `make eqcheck-placed` | equivalence of the synthesized or placed netlist with the RTL |
| `make check-floorplan` | the floorplan and scan check on the placed DEF |
| `make model-test` | the reference model's tests |

Make `build/` a link to a folder of your own under `/var/cache` before the
first build. Each stage is redone when the content of its inputs changes.

## Hand-off

`make handoff` builds the views below from the final database in `build/pnr/`
and gathers them in `build/handoff/`, with their checksums in `SHA256SUMS`.
It redoes no layout stage that is up to date, and nothing it writes is
committed. `make view-arcs` compares arcs of the Liberty models with the
timing of the final netlist on its SPEF, as recorded in
[runs/handoff_views.rst](runs/handoff_views.rst).

| file | content | corner or mode |
|---|---|---|
| `hawfinch_csi.gds` | the layout, with the SRAM cell filled from its LEF abstract (outline, pins, obstructions), because the platform has no layout of it | all |
| `hawfinch_csi.lef` | the abstract, every layer closed over the block but the monitor keep-out, which is open on M1 to M5 | all |
| `hawfinch_csi.v` | the final netlist, without taps and fillers | all |
| `hawfinch_csi_slow.lib` | the timing model, written in a session with only SS loaded, from `func` without `set_driving_cell` | SS, 0.63 V, 100 C |
| `hawfinch_csi_fast.lib` | the timing model, written the same way | FF |
| `hawfinch_csi_slow.spef` | the parasitics of the final layout | SS |
| `hawfinch_csi_fast.spef` | the same extraction, because the kit's extraction rules have one corner | FF |
| `hawfinch_csi_func.sdc` | the functional constraints as the block applies them, with the port delays' reference pins | `func` |
| `hawfinch_csi_shift.sdc` | the scan shift constraints, written the same way | `shift` |

## Status

The RTL is frozen at commit a2e2855, and the outline above is fixed with it
(see the specification, Floorplan). Closed: the specification, the reference
model with its vectors, the RTL at N_R2 = 2, the self-checking bench (twelve
runs, mutants 29 of 30 and 17 of 20 caught, 100% line and branch coverage),
the constraints of both modes, synthesis, scan, the designed clock tree, the
layout flow from the floorplan to a routed, streamed layout, the hand-off
views and a whole sign-off run that passes the sign-off command.

Open: the global-route overflow and the fence's track use, which miss their
targets although the detailed router finishes clean. More than ten placement
and routing remedies have been tried, and the best, the term file inside the
network's fence, is kept. Thin margins: IR drop 2.87% of 3%, hold +4.8 ps at
FF and 86 cycles under the report bound. The cell count is 1.9 times the
requirements' estimate, most of it in the beam transform.

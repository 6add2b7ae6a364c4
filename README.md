# Hawfinch-CSI

Hawfinch-CSI is the LTE transmission-mode-9 CSI engine of the modem. It
takes channel estimates for eight CSI-RS ports on two carriers, averages
their covariance per subband in eight 256x64 SRAMs, and reports rank, PMI
(W1 and W2 of the Release-10 dual codebook) and CQI for 13 subbands a
carrier on a 32-bit report stream. It is one flat ASAP7 hard macro,
`hawfinch_csi`, with a 1.0625 GHz core clock and an AXI4-Lite register port
at half that rate.

![Placed and routed layout of run 29](runs/layout.png)

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers
are in [doc/interface.rst](doc/interface.rst), the design review is
[doc/design_review.rst](doc/design_review.rst), and the integration notes
for the chip are in [doc/integration.rst](doc/integration.rst). Runs are recorded in
[runs/runs.rst](runs/runs.rst).

## Targets

The RTL is frozen at commit b881996, where a term window replaced the term
file and its 16:1 selection after the first freeze
([doc/plan.rst](doc/plan.rst), Term window). Its layout has been built to
the final database and judged in parts, not yet by a whole `make signoff`.
Run 28 is `make finish` of commit e72c9f4 with a sign-off run of the slack,
electrical, clocks and IR checks on its database. Run 29 built the routing
stages again with the congestion step of commit ea5dcd3 (same figures as
run 28) and ran the congestion step, the floorplan check, the equivalence
check and the early sign-off run on it. The block is not signed off: the
track use in the network's region is missed and stands in
[signoff/pending](signoff/pending), and DRC, LVS, the bench on netlists,
power and the other whole-run checks have not run on this RTL's layout.

The last whole sign-off, run 25 (`make signoff` of commit 734e169 on the RTL
of the first freeze, a2e2855), gave `SIGNOFF PASS hawfinch_csi: 28 passed`,
with 10,763 tracks of global-route overflow in its own congestion step.
Figures marked "sign-off" come from the sign-off command. Power and IR drop
rest on the SRAM's typical-only Liberty, so they are estimates.

| target | limit | measured | run | commit |
|---|---|---|---|---|
| core clock, setup at SS, 5% OCV, both modes | 941 ps, slack >= 0 | +20.8 ps worst, func at SS (sign-off, slack check) | 28 | e72c9f4 |
| hold at SS and FF, both modes | slack >= 0 | +3.8 ps worst, at FF (sign-off, slack check) | 28 | e72c9f4 |
| port budgets and port skew | per interface | pass; port skew 22.1 ps, clock skew 32.8 ps (sign-off, clocks check) | 28 | e72c9f4 |
| clock slew | 60 ps | 28.0 ps (sign-off, clocks check) | 28 | e72c9f4 |
| two-carrier report | <= 3,800 cycles | 3,714 (bench `workload`, sign-off bench check) | function run of b881996 | b881996 |
| bench, mutants, coverage | pass, 90% lines and branches | pass (sign-off); after the bench case `group15_wrap`, 29 of 30 mutants caught and 17 of 20 in control logic, 4 survivors with written reasons ([runs/mutants.rst](runs/mutants.rst)) | function run of b881996; mutant check of the bench at 4f38fb0 | b881996, 863ec30 |
| equivalence of the placed netlist | equivalent | equivalent | 29 | ea5dcd3 |
| SLVT share | <= 32% of cells | 11.3% of the final cells | 28 | e72c9f4 |
| outline | 3:2 at 46% starting utilization, fixed | die 272.160 x 181.440 um (49,380.7 um²), core 266.328 x 176.040 um; the window's netlist starts at 43.40%, 46.33% after routing | 28 | e72c9f4 |
| keep-out | 16 x 16 um in the northeast quadrant, no cell, no M1 to M5 | (189.324, 101.790) to (205.362, 117.990); the floorplan check passes on the placed DEF; the GDS and LEF check has not run on this layout | 29 | ea5dcd3 |
| pin edges, layers | estimates west, reports east, AXI and scan south; M1 to M7, M8 and M9 | floorplan check passes (12 of 12) on the placed DEF | 29 | ea5dcd3 |
| static IR drop | <= 3% per rail | 2.85% worst (sign-off, ir check, estimate) | 28 | e72c9f4 |
| global-route overflow | 0 | 0 tracks, the router's own total (congestion step passes) | 29 | ea5dcd3 |
| region track use, M4 to M6 | <= 85% in every gcell | gcells over 85% of the router's capacity: M4 85, M5 0, M6 38 of 6,084; worst 100.0% ([runs/congestion.png](runs/congestion.png)) | 29 | ea5dcd3 |
| detailed route | no violation | 0 router violations; sign-off DRC and LVS not run on this layout | 28 | e72c9f4 |
| scan | 8 chains, every flop | 8 chains of 2,140 and 2,141 flops on the placed DEF; the flush has not run on this layout | 29 | ea5dcd3 |
| cells | about 50,000 estimated, 100,000 in the limits | 90,764 synthesized, 105,725 placed and routed | 28 | e72c9f4 |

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
| `make equiv`, `make equiv-placed` | equivalence of the synthesized or placed netlist with the RTL |
| `make check-floorplan` | the floorplan and scan check on the placed DEF |
| `make model-test` | the reference model's tests |

Make `build/` a link to a folder of your own under `/var/cache` before the
first build. Each stage is redone when the content of its inputs changes.

## Hand-off

`make handoff` builds the views below from the final database in `build/pnr/`
and gathers them in `build/handoff/`, with their checksums in `SHA256SUMS`.
It redoes no layout stage that is up to date, and nothing it writes is
committed. The chip team's guide to the block is
[doc/integration.rst](doc/integration.rst). `make view-arcs` compares arcs
of the Liberty models with the timing of the final netlist on its SPEF, as
recorded in [runs/handoff_views.rst](runs/handoff_views.rst).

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

The RTL is frozen at commit b881996, and the outline above stays as it was
fixed at the first freeze, a2e2855 (see the specification, Floorplan).
Closed: the specification, the reference model with its vectors and a
schedule that counts the bench's 3,714 cycles, the RTL at N_R2 = 2 with the
term window, the self-checking bench (twelve runs, 100% line and branch
coverage), the constraints of both modes, synthesis, scan, the designed
clock tree, the layout flow from the floorplan to a routed, streamed layout
with no global-route overflow, and the hand-off views and their target.

Open: the track use in the network's region (123 gcells over 85% of the
router's capacity on M4 and M6 in run 29, against 23,842 in run 25), and a
whole `make signoff` of the frozen RTL, which has not run, so DRC, LVS, the
bench on netlists, the scan flush, the four-state reset check, the keep-out
check of the GDS and LEF, power and the recorded figures belong to run 25's
design. Thin margins: IR
drop 2.85% of 3% and hold +3.8 ps at FF (run 28), and 86 cycles under the
report bound. The cell count is 1.8 times the requirements' estimate, most
of it in the beam transform.

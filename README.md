# Hawfinch-CSI

Hawfinch-CSI is the LTE transmission-mode-9 CSI engine of the modem. It
takes channel estimates for eight CSI-RS ports on two carriers, averages
their covariance per subband in eight 256x64 SRAMs, and reports rank, PMI
(W1 and W2 of the Release-10 dual codebook) and CQI for 13 subbands a
carrier on a 32-bit report stream. It is one flat ASAP7 hard macro,
`hawfinch_csi`, with a 1.0625 GHz core clock and an AXI4-Lite register port
at half that rate.

![Placed and routed layout of run 49](runs/layout.png)

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers
are in [doc/interface.rst](doc/interface.rst), the design review is
[doc/design_review.rst](doc/design_review.rst), and the integration notes
for the chip are in [doc/integration.rst](doc/integration.rst). Runs are recorded in
[runs/runs.rst](runs/runs.rst).

## Targets

The RTL is frozen at commit b881996, where a term window replaced the term
file and its 16:1 selection after the first freeze
([doc/plan.rst](doc/plan.rst), Term window). Every figure below comes from
run 49, `make signoff SIGNOFF_FLAGS=--record` of commit 8d2e32c from an
empty build folder. The sign-off command gave
`SIGNOFF PASS hawfinch_csi: 28 passed`, and all seven steps of
`make signoff` passed, the congestion step among them.

**The block is signed off**: every target is met in that one run, and
[signoff/pending](signoff/pending) is empty. Figures marked "sign-off" come
from the sign-off command. Power and IR drop rest on the SRAM's
typical-only Liberty, so they are estimates.

| target | limit | measured | run | commit |
|---|---|---|---|---|
| core clock, setup at SS, 5% OCV, both modes | 941 ps, slack >= 0 | +27.6 ps worst, func at SS (sign-off, slack check) | 49 | 8d2e32c |
| hold at SS and FF, both modes | slack >= 0 | +9.0 ps worst, at FF (sign-off, slack check) | 49 | 8d2e32c |
| port budgets and port skew | per interface, port skew <= 47 ps | pass; port skew 17.4 ps, clock skew 28.0 ps (sign-off, clocks check) | 49 | 8d2e32c |
| clock slew | 60 ps | 27.4 ps (sign-off, clocks check) | 49 | 8d2e32c |
| two-carrier report | <= 3,800 cycles | 3,714 (bench `workload`, sign-off bench check) | 49 | 8d2e32c |
| bench, mutants, coverage | pass, 90% lines and branches | pass; 29 of 30 mutants caught and 17 of 20 in control logic, 4 survivors with written reasons ([runs/mutants.rst](runs/mutants.rst)); 100% of lines and branches (sign-off) | 49 | 8d2e32c |
| equivalence, gate-level bench, scan flush, four-state reset | pass | pass (sign-off equiv and gatesim; scan flush of 8 chains; reset from an unknown start) | 49 | 8d2e32c |
| DRC and LVS | no violation | 0 DRC violations of 258 rules, LVS clean (sign-off); 0 router violations | 49 | 8d2e32c |
| SLVT share | <= 32% of cells | 13.4% of the final cells | 49 | 8d2e32c |
| outline | 3:2 at 46% starting utilization, fixed | die 272.160 x 181.440 um (49,380.7 um²), core 266.328 x 176.040 um; the window's netlist starts at 43.40%, 46.95% after routing (sign-off) | 49 | 8d2e32c |
| keep-out | 16 x 16 um in the northeast quadrant, no cell, no M1 to M5 | (189.324, 101.790) to (205.362, 117.990); no shape on M1 to M5 inside it in the GDS or the LEF | 49 | 8d2e32c |
| pin edges, layers | estimates west, reports east, AXI and scan south; M1 to M7, M8 and M9 | floorplan check passes (12 of 12) on the final DEF | 49 | 8d2e32c |
| static IR drop | <= 3% per rail | 2.18% VDD, 1.66% VSS (sign-off, ir check, estimate) | 49 | 8d2e32c |
| power | recorded | 79.40 mW at TT on the workload (sign-off, estimate) | 49 | 8d2e32c |
| global-route overflow | 0 | 0 tracks, the router's own total (congestion step passes it) | 49 | 8d2e32c |
| region track use, M4 to M6 | <= 85% in every gcell | met: 0 of 6,076 region gcells over 85% of the capacity on each layer, with the global router given 85% there ([doc/plan.rst](doc/plan.rst), Congestion); worst 77.8% on M4, 55.6% on M5, 83.3% on M6 ([runs/congestion.png](runs/congestion.png)); 16 gcells over in run 47, 123 in run 29 | 49 | 8d2e32c |
| scan | 8 chains, every flop | 8 chains of 2,140 and 2,141 flops, flushed | 49 | 8d2e32c |
| cells | about 50,000 estimated, 100,000 in the limits | 90,764 synthesized, 108,034 placed and routed | 49 | 8d2e32c |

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

## Release 1.1

Release 1.1 is commit 5542043 on main. Its flow and RTL are those of commit
8d2e32c, which run 49 built from an empty build folder in a clean clone
(`make signoff SIGNOFF_FLAGS=--record`, every step passing). On that build,
at commit 5542043, which adds only `runs/signoff.csv` from run 49, the
pictures and the emptied `signoff/pending`,
`signoff run signoff/hawfinch_csi.toml --release` gave, in 5,842 s:

    SIGNOFF PASS hawfinch_csi: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

with the record check passing 15 of 15 figures against `runs/signoff.csv`.
The commits after 5542043 change only documents and records. Release 1.1
differs from release 1.0 by the network region's budget for the global
router, which brings the region's track use within its target, and by the
floorplan's checks of the rank-2 evaluators' region
([runs/region_budget.rst](runs/region_budget.rst)).

## Release 1.0

Release 1.0 is commit f2068df on main (the repository carries no tags). Its flow
and RTL are those of commit 08fa5b8, which run 47 built from an empty build
folder in a clean clone (`make signoff SIGNOFF_FLAGS=--record`). On that
build, at commit 452efe1, which adds only documents, records and
`runs/signoff.csv`, `signoff run signoff/hawfinch_csi.toml --release` gave,
in 6,296 s:

    SIGNOFF PASS hawfinch_csi: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

with the record check passing 15 of 15 figures against `runs/signoff.csv`.
The commits after 452efe1 change only documents, records,
`signoff/pending`, the pictures and the congestion figure's titles.

Release 1.0 missed the track use in the network's region in 16 gcells
(run 47), which the sign-off command does not judge, so it was not signed
off.

## Status

Closed: the specification, the reference model with its vectors and a
schedule that counts the bench's 3,714 cycles, the RTL at N_R2 = 2 with the
term window, the self-checking bench (twelve runs, 100% line and branch
coverage), the constraints of both modes, synthesis, scan, the designed
clock tree, the layout flow from the floorplan to a routed, streamed layout
with no global-route overflow and the network's region within its track
use, the hand-off views, and a whole `make signoff` (run 49) in which the
sign-off command and every project step pass.

Open:

- The LEF abstract opens M1 to M5 over the monitor keep-out and closes M6 to
  M9, so a monitor wire cannot leave the keep-out; the chip team and the
  block must agree on a channel ([doc/integration.rst](doc/integration.rst)).
- The Liberty models have no arc between `clk` and `aclk`; at FF `aclk` may
  lead `clk` by at most 19.0 ps and lag it by at most 31.2 ps (run 49).

Thin margins: hold +9.0 ps at FF, IR drop 2.18% of 3% (the chip's own drop
adds to it), 86 cycles under the report bound, and the network's region at
83.3% on M6 and 77.8% on M4, which is as full as the router's budget lets a
gcell get. The ring around the region is not judged, and 151 of its M4
gcells are over 85%, 82 of them in the 5 um strip east of the region. The cell
count is 1.8 times the requirements' estimate, most of it in the beam
transform.

# Hawfinch-CSI

Hawfinch-CSI is the LTE transmission-mode-9 CSI engine of the modem. It
takes channel estimates for eight CSI-RS ports on two carriers, averages
their covariance per subband in eight 256x64 SRAMs, and reports rank, PMI
(W1 and W2 of the Release-10 dual codebook) and CQI for 13 subbands a
carrier on a 32-bit report stream. It is one flat ASAP7 hard macro,
`hawfinch_csi`, with a 1.0625 GHz core clock and an AXI4-Lite register port
at half that rate, and release 1.4 is a grade of it at 1.125 GHz.

![Release 1.4 (run 60): standard cells, the eight SRAMs and the supply straps](runs/fast_layout.png)

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers
are in [doc/interface.rst](doc/interface.rst), the design review is
[doc/design_review.rst](doc/design_review.rst), and the integration notes
for the chip are in [doc/integration.rst](doc/integration.rst). Runs are recorded in
[runs/runs.rst](runs/runs.rst).

## Targets

The RTL is frozen at commit b881996, where a term window replaced the term
file and its 16:1 selection after the first freeze
([doc/plan.rst](doc/plan.rst), Term window). Release 1.2 is release 1.1
with a routing channel from the monitor keep-out to the north edge, made as a
change of metal alone on release 1.1's final database
([doc/plan.rst](doc/plan.rst), Monitor channel). Release 1.3 is release 1.2
with a clock gate on each SRAM bank's macro, made as a change on release
1.2's final database with the RTL change as a patch
([doc/plan.rst](doc/plan.rst), SRAM clock gates). Release 1.4 is a second
grade of release 1.3 at a 1.125 GHz core clock (888 ps) and a 562.5 MHz
AXI4-Lite clock, with release 1.3's RTL, outline, pins and abstract, made as
a change on release 1.3's final database that moves no cell: Vt swaps, then
upsizing into free sites and buffers on side loads
([doc/plan.rst](doc/plan.rst), Speed grade at 1.125 GHz). Release 1.3 stays
the 1.0625 GHz grade.

The Vt swaps alone left 8 endpoints 11.3 ps short of setup (run 58). The
plan's second attempt, the layout of releases 1.1 to 1.3 placed and routed
again at the grade's clocks (`make fast-place`, run 57), signed off on
`signoff/hawfinch_csi_fast_place.toml` but moves every cell. A setup repair
after the swaps then closed the change with no cell moved, and release 1.4
is that change, signed off on `signoff/hawfinch_csi_fast.toml`
([runs/speed_grade.rst](runs/speed_grade.rst)). The placement attempt stays
buildable as the record of the second attempt.

The figures of release 1.4 come from run 60, `make fast-signoff
SIGNOFF_FLAGS=--record` of commit fbdef73 from an empty build folder, which
builds releases 1.1, 1.2 and 1.3 and the grade. The sign-off command gave
`SIGNOFF PASS hawfinch_csi_fast: 29 passed`, and all eight steps passed.
Those of release 1.3 come from run 54, `make power-signoff
SIGNOFF_FLAGS=--record` of commit d7ba63e (`SIGNOFF PASS
hawfinch_csi_power: 29 passed`, all seven steps passing), and those of
releases 1.1 and 1.2 from runs 49 and 52 (see below).

**Releases 1.1 to 1.4 are signed off**, release 1.4 by its `--release` run
as well (see Release 1.4), and nothing is pending. Figures marked
"sign-off" come from the sign-off command. Power, IR drop and the
timing of paths that start or end at an SRAM rest on the SRAM's
typical-only Liberty, so they are estimates.

| target | limit | release 1.4, run 60 (fbdef73) | release 1.3, run 54 (d7ba63e) |
|---|---|---|---|
| core clock, setup at SS, 5% OCV, both modes | 888 ps (1.4), 941 ps (1.3), slack >= 0 | +5.9 ps worst, func at SS (sign-off) | +27.7 ps (sign-off) |
| hold at SS and FF, both modes | slack >= 0; (1.4) at least +8.0 ps | +8.06 ps worst, at FF, at an SRAM address input (sign-off, estimate) | +8.06 ps worst, at FF, at the same input (sign-off, estimate) |
| port budgets and port skew | per interface, port skew <= 5% of the period (44.4 ps, 47.0 ps) | pass; port skew 20.5 ps, clock skew 29.5 ps (sign-off) | pass; port skew 20.6 ps, clock skew 29.9 ps (sign-off) |
| clock slew | 60 ps | 28.3 ps (sign-off) | 27.5 ps (sign-off) |
| power at TT on the workload | (1.3) at most 71.0 mW; (1.4) none, about 69 mW expected | 68.64 mW, the workload at 888 ps (sign-off, estimate) | 66.51 mW (sign-off, estimate) |
| two-carrier report | <= 3,800 cycles | 3,714 (bench `workload`, sign-off) | 3,714 (bench `workload`, sign-off) |
| bench, mutants, coverage | pass, 90% lines and branches | pass on the patched RTL with the locked bench at 888 ps; 29 of 30 mutants caught and 17 of 20 in control logic; 100% of lines and branches (sign-off) | pass with the unchanged bench; 29 of 30 and 17 of 20 mutants caught; 100% (sign-off) |
| equivalence, gate-level bench, scan flush, four-state reset | pass | pass (sign-off equiv against the synthesized patched RTL, rtl and gatesim; scan flush of 8 chains; reset with the eight gate enables known) | the same |
| DRC and LVS | no violation | 0 DRC violations of 258 rules, LVS clean (sign-off); 0 router violations | the same |
| SLVT share | <= 32% of cells | 15.1% (16,396 of 108,930 cells) | 13.4% of the final cells |
| outline | 3:2 at 46% starting utilization, fixed | die 272.160 x 181.440 um (49,380.7 um²), the same core; the abstract equals release 1.3's, byte for byte | the same die and core; 46.96% after routing (sign-off) |
| keep-out | 16 x 16 um in the northeast quadrant, no cell, no M1 to M5 | (189.324, 101.790) to (205.362, 117.990); no cell inside, no shape on M1 to M7 or V5 to V7 inside it in the GDS or the LEF | the same |
| monitor channel | (from release 1.2) an opening from the keep-out to the north edge | (189.368, 117.990) to (191.528, 181.440), open on M6 and M7 in the LEF, 32 M7 tracks, no M6 or M7 shape inside | the same |
| frozen design | (1.4) no cell moved; (1.3) no cell moved | ports, logic, clock tree, placement, pins, pin order and outline unchanged; 1,953 Vt swaps and 228 upsized cells in place, 920 buffers added, 0 cells moved or removed (sign-off) | ports, netlist, clock tree, placement, base layers, pins, outline unchanged but for the 8 gates, 8 buffers and 48 fillers listed; 0 cells moved (sign-off) |
| pin edges, layers | estimates west, reports east, AXI and scan south; M1 to M7, M8 and M9 | floorplan check passes (12 of 12) on the final DEF | the same |
| static IR drop | <= 3% per rail | 1.99% VDD, 1.58% VSS (sign-off, estimate) | 1.92% VDD, 1.52% VSS (sign-off, estimate) |
| global-route overflow | 0 | 0 tracks on the repair's incremental route | 0 on the clock gate change's incremental route |
| region track use, M4 to M6 | <= 85% in every gcell | 0 of 6,076 region gcells over 85% on each layer of the repair's own global route; worst 77.8% on M4, 55.6% on M5, 83.3% on M6 ([runs/fast_congestion.png](runs/fast_congestion.png)) | 0 over; worst 77.8%, 55.6%, 83.3% ([runs/power_congestion.png](runs/power_congestion.png)) |
| scan | 8 chains, every flop | 8 chains, all 17,126 flops, flushed | the same |
| cells | about 50,000 estimated, 100,000 in the limits | 90,571 synthesized (patched RTL), 108,930 placed and routed | 90,571 synthesized, 108,034 placed and routed |

## Building

You need the machine's tools: synthesis, layout, simulation and equivalence
(their versions and the steps they run are in [tools/README.rst](tools/README.rst)),
Verilator, OpenROAD with the ASAP7 platform in `$FLOW_HOME`, Python 3 with
NumPy and pytest, tcllib, and the sign-off command `signoff`, which is the
project's only sign-off.

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the sign-off command's lock, design, bench, mutant and coverage checks, the
model's tests, the lint and the bench of release 1.3's patched RTL, the check
that release 1.4's constraints and design file differ from the frozen ones
only in the clock periods, synthesis,
the layout flow through scan stitching, the equivalence check of that
netlist, the early sign-off run on the placed DEF, and the floorplan check. Other targets:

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
| `make monitor` | release 1.2's change on release 1.1's final database, into `build/eco/`, with its GDS (release 1.1's stages first) |
| `make monitor-signoff` | every stage of both, the whole sign-off command on `signoff/hawfinch_csi_monitor.toml` and release 1.2's own copy of each step: scan flush, four-state reset, floorplan check, keep-out and channel check (`FAULT=gds_m7`, `gds_via`, `lef_channel`, `lef_north`, `lef_narrow` or `lef_cut` shows it failing) and the region's track use on the change's global route |
| `make monitor-handoff`, `make monitor-view-arcs` | release 1.2's hand-off views in `build/handoff_monitor/`, and their Liberty arcs against its timing |
| `make monitor-wired-gcells` | a reading of the region's track use by the final wires of both releases, for the records |
| `make power-lint`, `make power-sim`, `make power-synth` | release 1.3's patched copy of the RTL in `build/power/rtl/`: lint, the twelve bench runs, and synthesis into `build/power/syn/` |
| `make gate-delay` | the reading of each candidate clock gate's delay against the buffer's on release 1.2's database, into `build/power/pnr/reports/gate_delay.txt` |
| `make power` | release 1.3's change on release 1.2's final database, into `build/power/pnr/`, with its GDS (the stages of releases 1.1 and 1.2 first) |
| `make power-signoff` | releases 1.1, 1.2 and 1.3 from an empty build folder, the whole sign-off command on `signoff/hawfinch_csi_power.toml` and release 1.3's own copy of each step: scan flush, four-state reset with the gate enables, floorplan check, keep-out and channel check and the region's track use on the change's global route |
| `make power-handoff`, `make power-view-arcs` | release 1.3's hand-off views in `build/handoff_power/`, and their Liberty arcs against its timing |
| `make fast-check-files` | fails unless `constraints/fast_func.sdc` and `eco/fast_design.json` differ from `constraints/func.sdc` and `eco/power_design.json` only in the two periods (`FAST_SDC=file` or `FAST_DESIGN=file` checks another copy) |
| `make fast-reading` | release 1.3's database timed at the grade's clocks, by unit, into `build/fast/pnr/reports/reading_before.txt` |
| `make fast` | release 1.4: the Vt swaps on release 1.3's database into `build/fast/pnr/`, then the setup repair into `build/fast/repair/`, with its GDS |
| `make fast-upsize-reading` | the bound on what upsizing alone could add to the swaps, free sites left aside |
| `make fast-signoff` | releases 1.1 to 1.3 and release 1.4 from an empty build folder, the sign-off command on `signoff/hawfinch_csi_fast.toml` and release 1.4's own copy of each step, with the comparison of its abstract with release 1.3's and the region's track use on the repair's route |
| `make fast-handoff`, `make fast-view-arcs` | release 1.4's hand-off views in `build/handoff_fast/`, and their Liberty arcs against its timing at the grade's clocks |
| `make fast-layout-picture`, `make fast-congestion-figure` | `runs/fast_layout.png` and `runs/fast_congestion.png` of release 1.4 |
| `make fast-place` | the second attempt at the grade: the layout of releases 1.1 to 1.3 placed and routed again at the grade's clocks, into `build/fast_place/` |
| `make fast-place-signoff` | releases 1.1 to 1.3 and the placement attempt from an empty build folder, the sign-off command on `signoff/hawfinch_csi_fast_place.toml` and its own copy of each step |
| `make fast-place-handoff`, `make fast-place-view-arcs` | the placement attempt's views in `build/fast_place/handoff_power/`, and their Liberty arcs |
| `make fast-wired-gcells` | a reading of the region's track use by the final wires of release 1.3, the swap change before and after its repair, and the placement attempt |
| `make bank-access` | the SRAM banks' access counts from a sign-off run's workload activity (`BANK_ACTIVITY=folder`) |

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

`make monitor-handoff` writes the same files for release 1.2 from the
change's database in `build/eco/` into `build/handoff_monitor/`. Its LEF is
open on M1 to M7 over the keep-out and on M6 and M7 over the channel to the
north edge. Run 52's Liberty arcs agreed with its block timing within
0.46 ps at SS and FF.

`make power-handoff` writes them for release 1.3 from the change's database
in `build/power/pnr/` into `build/handoff_power/`. Its LEF is open exactly as
release 1.2's. Run 54's Liberty arcs agreed with its block timing within
0.46 ps at SS and FF.

`make fast-handoff` writes them for release 1.4 from the repaired database
in `build/fast/repair/` into `build/handoff_fast/`. The functional SDC and
both Liberty models are at 888 and 1,776 ps, and the LEF is release 1.3's.
Take every file of it, not only the new clocks, because release 1.3's
netlist and GDS at 888 ps would miss setup. On run 60's build, the Liberty
arcs agreed with the block's timing within 0.45 ps at SS and 0.28 ps at
FF. `make fast-place-handoff` writes the
placement attempt's views, which are not a hand-off.

## Release 1.4

Release 1.4 is commit 34f708b on main. Its flow, constraints and change are
those of commit fbdef73, which run 60 built from an empty build folder in a
clean clone (`make fast-signoff SIGNOFF_FLAGS=--record`, every step
passing); releases 1.1, 1.2 and 1.3 in that run gave final DEFs and LEFs
identical to runs 54 and 57. The commits from fbdef73 to 34f708b add
`runs/signoff.csv` rows from run 60, its picture and congestion figure, the
make targets that draw them, and the placement attempt's pictures under new
names. On run 60's build, at commit 34f708b, `signoff run
signoff/hawfinch_csi_fast.toml --release` gave, in 4,919 s:

    SIGNOFF PASS hawfinch_csi_fast: 30 passed; not applicable: antenna, rebuilt, levels, faults

with the record check passing 15 of 15 figures against `runs/signoff.csv`.
The commits after 34f708b change documents (`tools/README.rst` among them),
records and this README. CI on commit fbdef73, a fresh clone with an empty
HOME, gave "10 passed, 0 failed" in 11 minutes 34 seconds.

Release 1.4 has release 1.3's RTL (the frozen RTL with
`eco/sram_clock_gates.patch`), outline, pins, keep-out, monitor channel,
placement and LEF, and its own constraints, `constraints/fast_func.sdc`, and
design file, `eco/fast_design.json`, which differ from release 1.3's only in
the two periods (`make fast-check-files`, in CI). The change swapped 1,953
cells to SLVT, upsized 228 cells into free sites to their east and added
920 buffers in free sites, and routed 4,410 nets again, 2,015 of them in
the network region, so the chip takes all of its views but the LEF
([doc/integration.rst](doc/integration.rst)). The swaps alone (run 58:
`SIGNOFF OPEN hawfinch_csi_fast`, setup -11.3 ps) and the placement attempt
(run 57: `SIGNOFF PASS hawfinch_csi_fast_place`, every cell placed again)
are kept as the records of the first steps. Commit 5d4da55 had named the
placement attempt release 1.4; its views differ from these in every cell,
and release 1.4 now means the repaired change.

## Release 1.3

Release 1.3 is commit ade8b74 on main. Its flow, RTL patch and change are
those of commit d7ba63e, which run 54 built from an empty build folder in a
clean clone (`make power-signoff SIGNOFF_FLAGS=--record`, every step
passing); releases 1.1 and 1.2 in that run gave final DEFs identical to runs
49 and 52. The commits from d7ba63e to ade8b74 add `runs/signoff.csv`
rows from run 54, its pictures and records, documents, and a picture option
of `scripts/layout_picture.tcl` with the make target that uses it. On run
54's build, at commit ade8b74, `signoff run signoff/hawfinch_csi_power.toml --release` gave, in 6,134 s:

    SIGNOFF PASS hawfinch_csi_power: 30 passed; not applicable: antenna, rebuilt, levels, faults

with the record check passing 15 of 15 figures against `runs/signoff.csv`
and the frozen check 9 of 9. The commits after ade8b74 change only this
README, the run record, and the picture recipes, which redraw the same
pictures.

Release 1.3 differs from release 1.2 by eight clock gates: each SRAM bank's
macro clock buffer became an ICGx5_ASAP7_75t_SL gate on the bank's
registered request, 48 fillers under the gates were removed, and 2,111 nets
were routed again, 2,087 of them in the network region
([runs/sram_clock_gates.rst](runs/sram_clock_gates.rst)). Its RTL is the
frozen RTL with `eco/sram_clock_gates.patch`, which make applies to a copy in
`build/power/rtl/`.

## Release 1.2

Release 1.2 is commit 8e13c00 on main. Its flow and RTL are those of commit
4720cb4, which run 52 built from an empty build folder in a clean clone
(`make monitor-signoff SIGNOFF_FLAGS=--record`, every step passing); release
1.1's stages in that run gave a final DEF identical to run 49's. The
commits from 4720cb4 to 8e13c00 add `runs/signoff.csv` from run 52, its
pictures, the runs table, documents, a make target for the Liberty arcs, a
change to the lines that the wired reading prints, and a check that no
cut-layer shape of the abstract lies over the opening, which passed on run
52's files at commit 8e13c00. On run 52's build, at commit 8e13c00,
`signoff run signoff/hawfinch_csi_monitor.toml --release` gave, in 6,187 s:

    SIGNOFF PASS hawfinch_csi_monitor: 30 passed; not applicable: antenna, rebuilt, levels, faults

with the record check passing 15 of 15 figures against `runs/signoff.csv`
and the frozen check 8 of 8. The commits after 8e13c00 change documents and
records, and one comment in `eco/monitor_channel.tcl` that had said the
region's own wires were not held to the limit. That comment is part of the
change's stage, so `make monitor` redoes the stage; on run 50d's build it then
wrote a DEF, LEF and global-route grid identical, byte for byte, to run 52's,
and a GDS that differs only in its dates.

Release 1.2 differs from release 1.1 only in metal: the keep-out is clear of
the block's shapes on M1 to M7 and the channel on M6 and M7, the straps
over them are cut, and 2,499 nets were routed again, those in the network
region among them ([runs/monitor_channel.rst](runs/monitor_channel.rst)).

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
use, the hand-off views, a whole `make signoff` (run 49), for release 1.2 a
whole `make monitor-signoff` (run 52), for release 1.3 a whole `make
power-signoff` (run 54) and for release 1.4 a whole `make fast-signoff`
(run 60), in each of which the sign-off command and every project step
pass.

Open:

- The Liberty models have no arc between `clk` and `aclk`; at FF `aclk` may
  lead `clk` by at most 19.0 ps and lag it by at most 31.2 ps (run 49).
- The channel's 32 M7 tracks hold only if the chip places the block with its
  M7 tracks on the block's, in orientation R0 or MX, and no route of the
  assumed monitor connections through it was made
  ([doc/integration.rst](doc/integration.rst), Monitor channel).
- Read on the final databases, the routed wires put 28 region gcells on M4
  over 85% in release 1.2 and 25 on M4 and 2 on M6 in release 1.1, because
  the detailed router leaves the global route's guides in places; the limit
  is judged on the global route ([runs/monitor_channel.rst](runs/monitor_channel.rst)).
- The sign-off command's DRC checks 107 of the die's 532 windows of 10 um,
  and which ones it drew over the opening's edges was not read.
- Release 1.3's power figures rest on the SRAM's typical-only Liberty, which
  charges a fixed energy at each clock edge, and on the bench's workload, in
  which the first set of banks is accessed in 57.9% of the cycles and the
  second in 29.9%; other traffic gives other savings.
- Read the same way, the routed wires put 25 region gcells on M4 and 3 on
  M6 over 85% in release 1.3, and 17 on M4 and 3 on M6 in release 1.4
  ([runs/speed_grade.rst](runs/speed_grade.rst)).

Thin margins: setup +5.9 ps at SS in release 1.4, on a `scan_en` path;
hold +8.06 ps at FF in releases 1.3 and 1.4, at an SRAM input, 0.06 ps
above release 1.4's goal (+9.0 ps in releases 1.1 and 1.2), IR drop 1.92% of 3% (2.18% in release
1.2; the chip's own drop adds to it), 86 cycles under the report bound, and
the network's region at 83.3% on M6 and 77.8% on M4, which is as full as
the router's budget lets a gcell get. The ring around the region is not
judged, and 149 of its M4 gcells are over 85% in release 1.3 (150 in
release 1.2, 151 in release 1.1). The cell count is
1.8 times the requirements' estimate, most of it in the beam transform.

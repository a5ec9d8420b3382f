# Kilmar-CSS

Kilmar-CSS is the chirp sounder scanner of an oblique-sounding network receiver, implemented as one flat block in IHP SG13G2. It takes 16-bit complex baseband samples at 32 MS/s, dechirps them against four hypotheses in each of three lanes, transforms each 256-point frame, averages eight frames of power, reports the four strongest bins of every hypothesis, tracks detections and accumulates ionogram rows that the host reads over AHB-Lite. The specification is `doc/specification.rst`, the ports and registers `doc/interface.rst`.

<img src="runs/r28_route.png" alt="Routed layout, run r28" width="110">

Routed layout of run r28 (signal wires; macros in the east column, lanes north and south of the center band).

## Status

**The design is not signed off.** The sign-off command passes both revisions, and every own check of both passes, but `signoff/pending` lists the targets that the layouts miss: the `clk_sample` skew across the registers and within the center tap, the workload power of release 1.2, and the flow-to-sign-off timing of the metal-only revision. The design counts as signed off only once that list holds no miss.

The main line holds the spare cells of release 1.2 (specification section 13) and the RTL changes since the freeze for nine faults found at the ports (section 10), the last two in the ionogram's row drain, laid out in run r28 (`runs/r28_row_mends.rst`). Run r29 laid the leaky revision again on that base with a routed repair that keeps the release 1.1 margins, and tried shallower clock trees for the power cap without keeping them (`runs/r29_leaky_power.rst`). The outline, pins, macros and power grid are those of release 1.1. One `make signoff` in one work tree built both layouts and gave:

```
== sign-off verdicts ==
base: SIGNOFF PASS (kilmar_css: 4 n/a, 30 pass); own checks 17 of 17 passed
leaky: SIGNOFF PASS (kilmar_css_eco: 3 n/a, 31 pass); own checks 10 of 10 passed
```

The sign-off command passes the base (SIGNOFF PASS, 30 checks): setup +0.572 ns, hold +0.049 ns, 139.68 mW at the workload, static IR drop 0.41%, no DRC violation, LVS matched, and all 17 of its own checks pass. The leaky revision, laid on it by its ECO script with 310 cells added and none moved, passes too (SIGNOFF PASS, 31 checks): setup +0.544 ns, hold +0.049 ns, 139.71 mW at the workload, no DRC violation, LVS matched, and all 10 of its own checks pass. `make signoff-release` on the same build passed both revisions too (base 31 checks, leaky revision 32), which does not sign the design off while `signoff/pending` lists a miss. The metal-only revision is not built here.

Release 1.1 is commit 7f1c282 (runs r21 and r22, `runs/r21_release11.rst`, `runs/r22_release11_signoff.rst`), the last release that passed `signoff run --release` on both revisions. Release 1.2 was not released: its metal-only revision was laid on the base of commit 84226d8 (runs r23 to r25, `runs/r23_release12.rst`) and is not laid on the present base.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sustained sample rate | at least 32.0 MS/s | 32.0 MS/s, no drops; 32.0 MS/s also with seven lanes (bench run `lanes7_workload`) | r28 (bench `workload`) |
| Outline | at most 5,465,000 um2 (locked at RTL freeze), 4:1 | 5,464,374 um2 (1,168.8 x 4,675.2 um), fixed since release 1.1 (specification section 7.1) | r28 |
| Utilization at start of placement | below 58%, spares counted (release 1.2) | 57.50% by `make check-floorplan`, 56.65% without the spares | r28 |
| Cells | about 102,000 | 103,543 synthesized (20,615 registers), 140,337 placed | r28 sign-off |
| Spare cells | grid and pools (release 1.2) | 2,754 spare cells in 32,148 um2 on a 167 um grid and two pools | r28 |
| Power (workload, typical) | at most 139 mW (release 1.2) | 139.68 mW, **missed**, in `signoff/pending` (run r27: 139.15 mW, run r23: 139.06 mW); shallower clock trees read 136.56 to 138.57 mW in trials of run r29 that were not kept | r28 sign-off |
| Setup, slow corner, func | at least +0.40 ns (release 1.1) | +0.572 ns (shift +2.071 ns) | r28 sign-off |
| Hold, every corner, both modes | at least +0.030 ns (release 1.1) | +0.049 ns (fast corner) | r28 sign-off |
| `clk_sample` skew across registers, slow | at most 0.45 ns (release 1.1) | 0.519 ns, **missed**, in `signoff/pending` (run r27: 0.480 ns, run r23: 0.483 ns; 0.382 ns in a trial of run r28 and 0.360 ns in one of run r29, neither kept) | r28 (`make check-clocks`) |
| `clk_sample` skew within each tap, slow | at most 0.35 ns (release 1.1) | center 0.471 ns (**missed**, in `signoff/pending`; 0.317 ns in a trial of run r29 that was not kept), north 0.084 ns, south 0.205 ns | r28 (`make check-clocks`) |
| `clk_fabric` skew, slow | at most 0.35 ns (release 1.1) | 0.226 ns | r28 (`make check-clocks`) |
| Hold delay cells | at most 1,604 (release 1.1) | 1,068 (run r27: 2,231) | r28 (`make hold-cells`) |
| Memory clock lead | 0.30 to 0.80 ns | 0.476 to 0.711 ns for all 13 memories | r28 (`make check-clocks`) |
| Global-route overflow | 0 | 0 | r28 |
| Setup at placement, ideal clocks | no miss | +0.436 ns, reset recovery +2.23 ns | r28 (`make check-place`) |
| Static IR drop | at most 3% | 0.41% (4.9 mV) | r28 sign-off |
| DRC and LVS (kit decks) | clean | 0 DRC violations (extra rules included), LVS matched | r28 sign-off |
| Ionogram adder-stage reserve | at least 3 ns | 3.886 ns | r28 (`make check-adder-stage`) |
| Room for the late change | 300 cells, leaves, chains | 5,810 sites for 3,307, a leaf with room for 2 flops at 48.2 um, chains at 639, 638 and 636 | r28 (`make check-eco-room`) |
| Scan chains | 32, at most 1,000 flops | 32, 634 to 953 flops, none ending on a synchronizer's first stage (21 of them); shift through all 32 | r28 |
| Output ports | transition at most 0.75 ns (constraints) | 0.192 ns at most in the slow model (`scan_out[29]`), each long output net buffered at its pin | r28 (committed views) |
| Lines and branches covered | 90% | 98.7% and 98.3% | r28 sign-off |
| Mutants caught | 26 of 30, 14 of 20 in control | 26 of 30, 18 of 20 in control | r28 sign-off |
| Routed netlist equal to the RTL | proof | proved in two steps (RTL to synthesis, synthesis to routed), and the spares unread in a third | r28 (`make equiv`) |
| ECO cells added or moved | at most 400 | 310 added, 0 moved, 0 resized (`make check-leaky-size`) | r29 |
| ECO sign-off | SIGNOFF PASS | SIGNOFF PASS, 31 checks, own checks 10 of 10 | r29 |
| ECO setup and hold | as the base's targets | setup +0.544 ns (`u_host.hrdata_q[1]`; the adder stage through the change +0.628 ns), hold +0.049 ns (the scan link into `u_ionogram.old_q[18]` +0.139 ns) | r29 sign-off |

What stays open or thin: the `clk_sample` skew targets, missed across the registers and in the center tap, where the trees of run r28 came out deeper than on the one placement that met them; the power cap of release 1.2 (139.68 mW for 139 mW), higher than in run r27 mostly in the clock trees, which the shallower trees of run r29 met only with a skew target or a global-route track lost; the spare grid of 167 um, so a logic spare lies up to 169 um from a row point where run r23 had 130 um; the survivor of sign-off's mutant check in the transform's pair-free test, which bench run `ratio_mixed` kills but which is not one of sign-off's twelve runs (bench notes, Table 7); the metal-only revision, not laid on this base. Each stands in `signoff/pending` or the run record with its figures.

The figures come from the commit that adds them. `runs/README.rst` lists every run, and each run's record gives its reports.

## Use

Tools needed: the `signoff` sign-off command, the synthesis, layout, simulation and equivalence tools named in `tools/README.rst`, OpenROAD, KLayout with its Python module, Verilator, Python 3 with NumPy, and the IHP SG13G2 kit in `$PDK_ROOT` with the flow platform in `$FLOW_HOME`.

| Command | What it does |
|---|---|
| `bash .ci/run` | the test command: `make ci` (23 minutes on a fresh clone beside a sign-off run in run r29, 65 in run r28; `runs/r29_leaky_power.rst`) |
| `make ci` | sign-off's lock, design, bench, mutant and coverage checks, the 22 bench runs, the flow through detailed routing and the ECO, the early sign-off on the placed DEF, the placement, routing and floorplan checks, equivalence (spares included), scan shift, the four-state check and the spare check, and the leaky revision through its ECO with its size and frozen checks, each check with its failing case |
| `make flow` | synthesis, floorplan, scan swap, power grid, placement, clock trees, their evening on the first global route with timing repair, routing and the ECO, each stage redone only when its inputs change |
| `make gds` | the GDS of the routed layout, streamed by KLayout |
| `make signoff` | both configurations from a clean checkout: both layouts with their GDS and views, then `signoff run signoff/kilmar_css.toml --record` with the base's own checks (`make signoff-base`), then the leaky revision's run and checks (`make signoff-eco`); ends with one verdict line a configuration and fails if either part fails |
| `make views` | the base's hand-off views in `build/handoff/base` (GDS, LEF, Liberty at three corners, netlists, SPEF at three corners, SDC by mode); `make views-update` refreshes `views/base` |
| `make signoff-eco` | the leaky revision's half of `make signoff`: patched RTL, its synthesis, the ECO stage on the routed base, GDS, views, one whole `signoff run signoff/kilmar_css_eco.toml --record`, and its own checks |
| `make signoff-release` | `signoff run --release` on both configurations of the build that `make signoff` left, each in its own folder under `build/release` |
| `make check-spares` | the spare cells of the routed base by type and cluster, their ties, open outputs, clocks, chains and reach from every row |
| `make spare-picture` | the routed base with every spare cell marked |
| `make flow-vs-signoff` | the flow's worst slack of every path group, each layout timed as sign-off times it, against the configurations' sign-off runs |
| `make leaky-picture` | the ECO region with the cells that the ECO added marked |
| `make check-eco-room` | free sites, clock leaves and scan chains for the late change |
| `make hold-cells` | hold delay cells by mode, clock, band and cause |
| `make path-excerpts` | the worst path of each timing group from a sign-off run's reports |
| `make check-route` | the routed layout held to its constraints, router violations, wiring, supplies and legality |
| `make check-clocks` | insertion delay, skew and slew by domain at the slow and fast corners, and each memory's clock lead |
| `make power-split` | the shares of a power change between an earlier sign-off run (`POWER_BEFORE`, its output folder) and this build's, by class of cell and by unit of the gated registers |
| `make check-adder-stage` | setup slack of the ionogram's adder stage |
| `make check-floorplan` | the floorplan and scan targets |
| `make equiv` | proves the routed netlist equal to the RTL, scan held off |
| `make equiv-synth` | proves the synthesized netlist equal to the RTL, without a layout |
| `make clock-gates` | clock gates and gated registers by unit, and cells before and after gating (`build/synth/reports/clock_gates.rpt`) |
| `make scan-shift` | shifts a pattern through each of the 32 chains of the routed netlist |
| `make xcheck` | four-state check that no output of the routed netlist is unknown after reset |
| `make picture` | the layout picture |
| `tests/bench/run.sh` | the 22 bench runs in Verilator, the twelve of sign-off and ten more (`-p` binds the probes, `-l` the latency probes) |
| `make bench` | the 22 bench runs, eight at a time |

Only SIGNOFF PASS from `signoff run signoff/kilmar_css.toml` signs the base off, and from `signoff run signoff/kilmar_css_eco.toml` the leaky revision, and only while `signoff/pending` lists no miss.

The metal-only revision of the leaky change (specification section 14) runs at commit 84226d8, on the base laid there: `flow/eco_metal.tcl`, `mk/eco_metal.mk` (`make eco-metal`, `make signoff-eco-metal`, `make check-metal-*`), `tools/eco_metal.mk`, `tools/synth_spare_piece.tcl`, `tools/hooks_metal.tcl`, the scripts `scripts/eco_metal_*.py`, `scripts/check_masks.py` and `scripts/gds_move_cell.py`, `signoff/kilmar_css_eco_metal.toml` and `views/eco_metal`. The spare-pool generator (`make spare-pools`, `make check-spare-pools`) reads that revision's synthesis and runs there too. They stay in the tree, and neither `make signoff` nor continuous integration runs them on the present layout.

## Layout of the repository

`rtl/` RTL (one module a file, `rtl/files.f` lists them), `tb/` testbench, `model/` reference model, `tests/` cases, unit tests and checks, `constraints/` SDC by mode, `flow/` the layout scripts by stage, `scripts/` the GDS merge and the project's own checks, `tools/` everything that names a tool, `signoff/` sign-off configuration, locked limits and pending list, `doc/` specification, interface, integration notes and design review, `runs/` run records.

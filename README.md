# Kilmar-CSS

Kilmar-CSS is the chirp sounder scanner of an oblique-sounding network receiver, implemented as one flat block in IHP SG13G2. It takes 16-bit complex baseband samples at 32 MS/s, dechirps them against four hypotheses in each of three lanes, transforms each 256-point frame, averages eight frames of power, reports the four strongest bins of every hypothesis, tracks detections and accumulates ionogram rows that the host reads over AHB-Lite. The specification is `doc/specification.rst`, the ports and registers `doc/interface.rst`.

<img src="runs/r27_route.png" alt="Routed layout, run r27" width="110">

Routed layout of run r27 (signal wires; macros in the east column, lanes north and south of the center band).

## Status

The main line holds the spare cells of release 1.2 (specification section 13) and the RTL changes since the freeze for seven faults found at the ports (section 10), laid out in run r27 (`runs/r27_memory_lead.rst`), which hangs every memory inside its clock lead window. The outline, pins, macros and power grid are those of release 1.1. One `make signoff` in one work tree with an empty build folder built both layouts and gave:

```
== sign-off verdicts ==
base: SIGNOFF PASS (kilmar_css: 4 n/a, 30 pass); own checks 17 of 17 passed
leaky: SIGNOFF PASS (kilmar_css_eco: 3 n/a, 31 pass); own checks 10 of 10 passed
```

The base is signed off by the command (SIGNOFF PASS, 30 checks): setup +0.412 ns, hold +0.087 ns, 139.15 mW at the workload, static IR drop 0.40%, no DRC violation, LVS matched, and all 17 of its own checks pass. The leaky revision, laid on it by its ECO script with 312 cells added and none moved, is signed off too (SIGNOFF PASS, 31 checks): setup +0.412 ns, hold +0.057 ns, 139.18 mW at the workload, no DRC violation, LVS matched, and all 10 of its own checks pass. The release runs that `make signoff-release` makes, `signoff run --release` on each configuration, were run one after the other on the same build and both passed (base SIGNOFF PASS, 31 checks; leaky revision SIGNOFF PASS, 32 checks). The metal-only revision is not built here.

Release 1.1 is commit 7f1c282 (runs r21 and r22, `runs/r21_release11.rst`, `runs/r22_release11_signoff.rst`), the last release that passed `signoff run --release` on both revisions. Release 1.2 was not released: its metal-only revision was laid on the base of commit 84226d8 (runs r23 to r25, `runs/r23_release12.rst`) and is not laid on the present base.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sustained sample rate | at least 32.0 MS/s | 32.0 MS/s, no drops; 32.0 MS/s also with seven lanes (bench run `lanes7_workload`) | r27 (bench `workload`) |
| Outline | at most 5,465,000 um2 (locked at RTL freeze), 4:1 | 5,464,374 um2 (1,168.8 x 4,675.2 um), fixed since release 1.1 (specification section 7.1) | r27 |
| Utilization at start of placement | below 58%, spares counted (release 1.2) | 57.56% by `make check-floorplan` (57.90% by the placement report), 56.73% without the spares | r27 |
| Cells | about 102,000 | 103,277 synthesized (20,606 registers), 141,568 placed | r27 sign-off |
| Spare cells | grid and pools (release 1.2) | 156 clusters on a 167 um grid and two pools, 2,685 cells (66 flip-flops) in 31,307 um2 (`runs/r26_spares.png`, the same placement) | r27 |
| Power (workload, typical) | at most 139 mW (release 1.2) | 139.15 mW, **missed**, in `signoff/pending`; 34.3 mW of it in clocks | r27 sign-off |
| Setup, slow corner, func | at least +0.40 ns (release 1.1) | +0.412 ns (shift +1.433 ns) | r27 sign-off |
| Hold, every corner, both modes | at least +0.030 ns (release 1.1) | +0.087 ns (fast corner) | r27 sign-off |
| `clk_sample` skew across registers, slow | at most 0.45 ns (release 1.1) | 0.480 ns, **missed**, in `signoff/pending` (run r26: 0.475 ns, run r21: 0.622 ns) | r27 (`make check-clocks`) |
| `clk_sample` skew within each tap, slow | at most 0.35 ns (release 1.1) | center 0.480 and south 0.409 ns (**missed**, in `signoff/pending`), north 0.112 ns | r27 (`make check-clocks`) |
| `clk_fabric` skew, slow | at most 0.35 ns (release 1.1) | 0.192 ns | r27 (`make check-clocks`) |
| Hold delay cells | at most 1,604 (release 1.1) | 2,231, **missed**, in `signoff/pending` (run r26: 2,356) | r27 (`make hold-cells`) |
| Memory clock lead | 0.30 to 0.80 ns | 0.455 to 0.635 ns for all 13 memories | r27 (`make check-clocks`) |
| Global-route overflow | 0 | 1 track on one gcell edge at the south-west corner of detector memory `g_pair[1]`, **missed**, in `signoff/pending`; the edge has free tracks, and detailed routing ends without a violation | r27 |
| Static IR drop | at most 3% | 0.40% (4.8 mV) | r27 sign-off |
| DRC and LVS (kit decks) | clean | 0 DRC violations (extra rules included), LVS matched | r27 sign-off |
| Ionogram adder-stage reserve | at least 3 ns | 3.751 ns | r27 (`make check-adder-stage`) |
| Room for the late change | 300 cells, leaves, chains | 4,105 sites for 3,307, a leaf with room for 2 flops at 65.6 um, chains at 640 and 635 | r27 (`make check-eco-room`) |
| Scan chains | 32, at most 1,000 flops | 32, 634 to 952 flops, none ending on a synchronizer's first stage (20 of them); shift through all 32 | r27 |
| Output ports | transition at most 0.75 ns (constraints) | 0.175 ns at most in the slow model, each long output net buffered at its pin | r27 |
| Lines and branches covered | 90% | 98.7% and 98.3% | r27 sign-off |
| Mutants caught | 26 of 30, 14 of 20 in control | 26 of 30, 18 of 20 in control | r27 sign-off |
| Routed netlist equal to the RTL | proof | proved in two steps (RTL to synthesis, synthesis to routed), and the spares unread in a third | r27 (`make equiv`) |
| ECO cells added or moved | at most 400 | 312 added, 0 moved, 0 resized (`make check-leaky-size`) | r27 |
| ECO sign-off | SIGNOFF PASS | SIGNOFF PASS, 31 checks, own checks 10 of 10 | r27 |

What stays open or thin: the global route's overflow of one track on one gcell edge at a macro corner; the `clk_sample` skew targets, missed by the center and south taps; the power cap of release 1.2 (139.15 mW for 139 mW) and the hold delay cells; the spare grid, which the RTL changes' area pushed from 120 to 167 um, so a logic spare lies up to 169 um from a row point where run r23 had 130 um; the survivor of sign-off's mutant check in the transform's pair-free test, which bench run `ratio_mixed` kills but which is not one of sign-off's twelve runs (bench notes, Table 7); the metal-only revision, not laid on this base. Each stands in `signoff/pending` or the run record with its figures.

The figures come from the commit that adds them. `runs/README.rst` lists every run, and each run's record gives its reports.

## Use

Tools needed: the `signoff` sign-off command, the synthesis, layout, simulation and equivalence tools named in `tools/README.rst`, OpenROAD, KLayout with its Python module, Verilator, Python 3 with NumPy, and the IHP SG13G2 kit in `$PDK_ROOT` with the flow platform in `$FLOW_HOME`.

| Command | What it does |
|---|---|
| `bash .ci/run` | the test command: `make ci` (about 45 minutes on a fresh clone beside a sign-off run, `runs/r27_memory_lead.rst`) |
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

Only SIGNOFF PASS from `signoff run signoff/kilmar_css.toml` signs the base off, and from `signoff run signoff/kilmar_css_eco.toml` the leaky revision.

The metal-only revision of the leaky change (specification section 14) runs at commit 84226d8, on the base laid there: `flow/eco_metal.tcl`, `mk/eco_metal.mk` (`make eco-metal`, `make signoff-eco-metal`, `make check-metal-*`), `tools/eco_metal.mk`, `tools/synth_spare_piece.tcl`, `tools/hooks_metal.tcl`, the scripts `scripts/eco_metal_*.py`, `scripts/check_masks.py` and `scripts/gds_move_cell.py`, `signoff/kilmar_css_eco_metal.toml` and `views/eco_metal`. The spare-pool generator (`make spare-pools`, `make check-spare-pools`) reads that revision's synthesis and runs there too. They stay in the tree, and neither `make signoff` nor continuous integration runs them on the present layout.

## Layout of the repository

`rtl/` RTL (one module a file, `rtl/files.f` lists them), `tb/` testbench, `model/` reference model, `tests/` cases, unit tests and checks, `constraints/` SDC by mode, `flow/` the layout scripts by stage, `scripts/` the GDS merge and the project's own checks, `tools/` everything that names a tool, `signoff/` sign-off configuration, locked limits and pending list, `doc/` specification, interface, integration notes and design review, `runs/` run records.

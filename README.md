# Kilmar-CSS

Kilmar-CSS is the chirp sounder scanner of an oblique-sounding network receiver, implemented as one flat block in IHP SG13G2. It takes 16-bit complex baseband samples at 32 MS/s, dechirps them against four hypotheses in each of three lanes, transforms each 256-point frame, averages eight frames of power, reports the four strongest bins of every hypothesis, tracks detections and accumulates ionogram rows that the host reads over AHB-Lite. The specification is `doc/specification.rst`, the ports and registers `doc/interface.rst`.

<img src="runs/r21_route.png" alt="Routed layout, run r21" width="110">

Routed layout of run r21, release 1.1 (signal wires; macros in the east column, lanes north and south of the center band).

## Status

Release 1.2 is in progress on the main line and is not yet released. It puts spare cells into the base so that a late change can be made in the metal and via layers alone (specification section 13), and it lays the leaky change a second time as a metal-only revision (`kilmar_css_eco_metal`, section 14). The RTL, outline, pins, macros and power grid are those of release 1.1. Release 1.1 (commit 7f1c282, below) stays the signed-off release until one `make signoff` on a fresh clone signs off all three configurations and `make signoff-release` passes on them.

- Base with spares: 271 clusters on a 120 um grid and two pools at the change's two sites, 4,242 spare cells (97 of them scan flip-flops) in 49,568 um2, 57.94% utilization at the start of placement with the spares counted (`runs/r23_spares.png`). Run r23, one whole recorded sign-off run with the base's own checks: SIGNOFF PASS (30 checks; frozen, levels, faults and record not applicable), its own checks passed one by one on this build or in continuous integration of the same commit (routing, floorplan, clocks, adder stage, equivalence, scan shift, four-state, room, hold cells, views and spares, with their failing cases), while the make target's own pass over all 17 was still running at the time of this record. Setup +0.582 ns and hold +0.065 ns at sign-off, `clk_sample` skew 0.483 ns (run r21: 0.622 ns), room for the late change 4,308 sites for 3,307. Two release-1.2 targets are missed and stand in `signoff/pending`: power at the workload 139.06 mW (at most 139 mW; the spares draw 0.57 mW of it) and 1,793 hold delay cells (at most 1,604).
- Leaky revision (all-layer, `kilmar_css_eco`): laid again on the new base by `flow/leaky.tcl`, with its new cells placed by their loads and the routed change timed as sign-off times it (section 11.7): 310 cells added, none moved or resized (limit 400), and the hold touch-up list is empty. A partial sign-off run (structure, frozen, electrical, slack) passed with setup +0.498 ns and hold +0.066 ns; its whole run has not been made on this base.
- Metal-only revision (`kilmar_css_eco_metal`): `flow/eco_metal.tcl` on the routed base takes 288 spares (277 gates, 3 flip-flops, 8 repair buffers), with no cell added, moved or resized and every front-end layer of its GDS equal to the base's (`make check-metal-masks`), and its routed netlist proved equal to the leaky RTL. A partial sign-off run (structure, frozen, electrical, slack) passed with setup +0.205 ns and hold +0.065 ns. Sign-off's frozen figures count the 288 renamed spares as 288 cells added and 288 removed, while its base-layer check, which compares masters and places, passes. Its whole sign-off run was stopped when the machine ran short of memory and has not been made.

Release 1.1 is commit 7f1c282: clock gates on the idle enable registers (111 gates over 3,835 registers, specification section 12), the clock trees evened on the first global route (section 7.2), and the room for the late change kept (section 7.5). One uninterrupted `make signoff` on a fresh clone of it, with an empty build folder, rebuilt and signed off both revisions in 2 h 12 min, and both configurations then passed `signoff run --release` on that build with the lock compared and nothing open (base 31 checks, revision 32 checks, record within 2%) (run r22, `runs/r22_release11_signoff.rst`):

```
base: SIGNOFF PASS (kilmar_css: 4 n/a, 30 pass); own checks 15 of 15 passed
leaky: SIGNOFF PASS (kilmar_css_eco: 3 n/a, 31 pass); own checks 10 of 10 passed
```

Its design, constraint, flow and view files are those of commit 7eda4a6, which run r21 (`runs/r21_release11.rst`) signed off in two halves; both layouts of run r22 are byte for byte those of run r21, so the figures below, taken from run r21, hold for it.

At the sustained workload the block draws 137.4 mW at the typical corner (release 1.0: 165.6 mW), 33.8 mW of it in the clock network. Two targets of release 1.1 are missed after three attempts and stand in `signoff/pending` with their best figures: `clk_sample` skew across its registers 0.622 ns (target 0.45 ns; best 0.441 ns in run r20) and within the center tap 0.622 ns (target 0.35 ns); the north and south taps (0.146 and 0.196 ns) and `clk_fabric` (0.208 ns) meet theirs.

- Base revision (tapes out): `signoff/kilmar_css.toml`, both modes, three corners. The hand-off views are built by `make views`; LEF, Liberty and SDC are committed in `views/base`.
- Leaky-ionogram revision (specification section 11): the scripted ECO `flow/leaky.tcl` on the routed base: 303 cells added, none moved or resized (limit 400), macros, pins, grid and clock tree frozen but for the three new sinks, and one hold delay cell from the committed list `eco/hold_touchups.txt`. Its views are built by `make views-eco` and committed in `views/eco`.

Release 1.0.1 is commit bb056a9 (run r18, `runs/r18_release.rst`): one `make signoff` on a fresh clone of it rebuilt both revisions and gave SIGNOFF PASS for both with every own check passing, and both passed `--release`. Its layout and views equal release 1.0's (commit 38bbfd6, runs r15 to r17). The main line's layout differs from it since release 1.1.

The RTL is frozen at commit 5428cda (specification section 10).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sustained sample rate | at least 32.0 MS/s | 32.0 MS/s, no drops | r21 (bench `workload`) |
| Outline | at most 5,465,000 um2 (locked at RTL freeze), 4:1 | 5,464,374 um2 (1,168.8 x 4,675.2 um), fixed since release 1.1 (specification section 7.1) | r21 |
| Utilization at start of placement | below 58% | 56.6% on the gated netlist | r21 |
| Cells | about 102,000 | 102,137 synthesized (111,025 before gating), 289,582 placed with fillers | r21 sign-off |
| Power (workload, typical) | at most 157 mW (release 1.1) | 137.4 mW, 33.8 mW of it in clocks (release 1.0: 165.6 and 39.1 mW); section 12 estimated 15.6 mW of saving | r21 sign-off |
| Setup, slow corner, func | at least +0.40 ns (release 1.1) | +0.625 ns (shift +1.275 ns) | r21 sign-off |
| Hold, every corner, both modes | at least +0.030 ns (release 1.1) | +0.081 ns (fast corner, a row FIFO memory input) | r21 sign-off |
| `clk_sample` skew across registers, slow | at most 0.45 ns (release 1.1) | 0.622 ns, **missed**, in `signoff/pending` (best 0.441 ns, run r20) | r21 (`make check-clocks`) |
| `clk_sample` skew within each tap, slow | at most 0.35 ns (release 1.1) | south 0.196, center 0.622 (**missed**, in `signoff/pending`), north 0.146 ns | r21 |
| `clk_fabric` skew, slow | at most 0.35 ns (release 1.1) | 0.208 ns | r21 |
| `clk_sample` mean insertion, slow | at most 4.79 ns (release 1.1) | 4.34 ns | r21 |
| Hold delay cells | at most 1,604 (release 1.1) | 1,573, specification section 7.3 | r21 (`make hold-cells`) |
| Memory clock lead | 0.30 to 0.80 ns | 0.44 to 0.62 ns at slow | r21 (`make check-clocks`) |
| Global-route overflow | 0 | 0 tracks, first and last route, channels and outside | r21 |
| Static IR drop | at most 3% | 0.45% (5.4 mV), TopMetal1 pins fed along their length | r21 sign-off |
| DRC and LVS (kit decks) | clean | 0 DRC violations (extra rules included), LVS matched; a stricter copy of the antenna deck marked nothing on either final GDS | r21 sign-off |
| Ionogram adder-stage reserve | at least 3 ns | 3.871 ns (`make check-adder-stage`) | r21 |
| Room for the late change | 300 cells, leaves, chains | 4,033 sites for 3,307, a leaf with 3 spare loads at 61.1 um, chains at 633 and 947 (`make check-eco-room`) | r21 |
| Scan chains | 32, at most 1,000 flops | 32, longest 946; shift through all 32 | r21 |
| Lines and branches covered | 90% | 98.7% and 98.4% | r21 sign-off |
| Mutants caught | 26 of 30, 14 of 20 in control | 26 of 30, 17 of 20 in control | r21 sign-off |
| Routed netlist equal to the RTL | proof | proved in two steps (RTL to synthesis, synthesis to routed) | r21 (`make equiv`) |
| ECO cells added or moved | at most 400 | 303 added, 0 moved, 0 resized (`make check-leaky-size`) | r21 |
| ECO sign-off | SIGNOFF PASS | SIGNOFF PASS in one whole recorded run (31 checks), every own check passing; setup +0.222 ns, hold +0.087 ns, 137.5 mW | r21 |
| Release bars, both revisions | nothing open | SIGNOFF PASS with `--release` on the build of one `make signoff` from a fresh clone: base 31 checks, revision 32 checks, lock compared, record within 2% (also on the build of run r21) | r22 |

What stays open or thin: the two `clk_sample` skew targets above, whose center tap ends late at the lock table and lane 2's control near row FIFO bank F0 (specification section 7.2); the power saving is taken apart by class of cell (specification section 12, Table 23: 20.8 mW in the gated registers, 5.6 mW in the tree buffers, 2.3 mW in the logic; the estimate had counted a register's clock pin alone, where sign-off also charges its Q pin's clock-related energy at every clock), but the logic's share, of which the removed multiplexers can hold only about 0.02 mW, has not been split further; the fabric domain's enable banks (`u_host`, `u_row_fifo`, about 165 bits) stay ungated, since synthesis reads `scan_mode` into their enables as a crossing; the ECO's synchronizer resets join a reset-tree net far from the stage, and its read-back cells stand up to about 300 um from their loads, which the ECO now meets with a slew limit of 0.5 ns on the nets it may change; the flow's own hold timing of memory inputs reads more slack than sign-off's, so the ECO's hold touch-up comes from a sign-off run.

The figures come from the commit that adds them. `runs/README.rst` lists every run, and each run's record gives its reports.

## Use

Tools needed: the `signoff` sign-off command, the synthesis, layout, simulation and equivalence tools named in `tools/README.rst`, OpenROAD, KLayout with its Python module, Verilator, Python 3 with NumPy, and the IHP SG13G2 kit in `$PDK_ROOT` with the flow platform in `$FLOW_HOME`.

| Command | What it does |
|---|---|
| `bash .ci/run` | the test command: `make ci` (32 minutes on a fresh clone) |
| `make ci` | sign-off's lock, design, bench, mutant and coverage checks, the 19 bench runs, the flow through detailed routing and the ECO, the early sign-off on the placed DEF, the placement, routing and floorplan checks, equivalence (spares included), scan shift, the four-state check and the spare check, and the leaky revision through its ECO with its size and frozen checks, each check with its failing case |
| `make flow` | synthesis, floorplan, scan swap, power grid, placement, clock trees, their evening on the first global route with timing repair, routing and the ECO, each stage redone only when its inputs change |
| `make gds` | the GDS of the routed layout, streamed by KLayout |
| `make signoff` | both configurations from a clean checkout: both layouts with their GDS and views, then side by side `signoff run signoff/kilmar_css.toml --record` with the base's own checks (`make signoff-base`) and the leaky revision's run and checks (`make signoff-eco`); ends with one verdict line a configuration and fails if either part fails |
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
| `tests/bench/run.sh` | the 19 bench runs in Verilator, the twelve of sign-off and seven more (`-p` binds the probes, `-l` the latency probes) |
| `make bench` | the 19 bench runs, eight at a time |

Only SIGNOFF PASS from `signoff run signoff/kilmar_css.toml` signs the base off, and from `signoff run signoff/kilmar_css_eco.toml` the leaky revision.

The metal-only revision of the leaky change (specification section 14) runs at commit 84226d8, on the base laid there: `flow/eco_metal.tcl`, `mk/eco_metal.mk` (`make eco-metal`, `make signoff-eco-metal`, `make check-metal-*`), `tools/eco_metal.mk`, `tools/synth_spare_piece.tcl`, `tools/hooks_metal.tcl`, the scripts `scripts/eco_metal_*.py`, `scripts/check_masks.py` and `scripts/gds_move_cell.py`, `signoff/kilmar_css_eco_metal.toml` and `views/eco_metal`. The spare-pool generator (`make spare-pools`, `make check-spare-pools`) reads that revision's synthesis and runs there too. They stay in the tree, and neither `make signoff` nor continuous integration runs them on the present layout.

## Layout of the repository

`rtl/` RTL (one module a file, `rtl/files.f` lists them), `tb/` testbench, `model/` reference model, `tests/` cases, unit tests and checks, `constraints/` SDC by mode, `flow/` the layout scripts by stage, `scripts/` the GDS merge and the project's own checks, `tools/` everything that names a tool, `signoff/` sign-off configuration, locked limits and pending list, `doc/` specification, interface, integration notes and design review, `runs/` run records.

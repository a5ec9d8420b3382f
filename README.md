# Kilmar-CSS

Kilmar-CSS is the chirp sounder scanner of an oblique-sounding network receiver, implemented as one flat block in IHP SG13G2. It takes 16-bit complex baseband samples at 32 MS/s, dechirps them against four hypotheses in each of three lanes, transforms each 256-point frame, averages eight frames of power, reports the four strongest bins of every hypothesis, tracks detections and accumulates ionogram rows that the host reads over AHB-Lite. The specification is `doc/specification.rst`, the ports and registers `doc/interface.rst`.

<img src="runs/r15_route.png" alt="Routed layout, run r15" width="110">

Routed layout of run r15 (signal wires; macros in the east column, lanes north and south of the center band).

## Status

Release 1.0.1 is commit bb056a9: one `make signoff` on a fresh clone of it, with an empty build folder, rebuilt both revisions to GDS and gave **SIGNOFF PASS** for both, with every own check passing, in 2 h 30 min (run r18, `runs/r18_release.rst`):

```
base: SIGNOFF PASS (kilmar_css: 4 n/a, 30 pass); own checks 15 of 15 passed
leaky: SIGNOFF PASS (kilmar_css_eco: 3 n/a, 31 pass); own checks 10 of 10 passed
```

Both configurations then passed `signoff run --release` on the same build with the lock compared and nothing open (base 31 checks, revision 32 checks, record within 2%). The layout, the views and `runs/signoff.csv` came out equal to those of release 1.0 (commit 38bbfd6, runs r15 to r17), and a stricter copy of the kit's antenna deck marked nothing on either final GDS. Release 1.0.1's layout and views are those of commit bb056a9; the main line has moved on to release 1.1 since, and its layout differs.

- Base revision (tapes out): `signoff/kilmar_css.toml`, both modes, three corners. The hand-off views are built by `make views`; LEF, Liberty and SDC are committed in `views/base`.
- Leaky-ionogram revision (specification section 11): the scripted ECO `flow/leaky.tcl` on the routed base: 310 cells added, none moved or resized (limit 400), macros, pins, grid and clock tree frozen but for the three new sinks, and one hold delay cell from the committed list `eco/hold_touchups.txt`. Its views are built by `make views-eco` and committed in `views/eco`.

Release 1.1 (clock gating of the idle enable registers and even clock trees) is in progress on the main line and not signed off. Specification section 12 gives the activity of the enable banks, the banks chosen and the estimated saving (15.6 mW, to about 150.0 mW). Synthesis now infers 111 clock gates over 3,835 registers (cells 111,038 to 102,150), and the clock trees are evened on the first global route. The flow of run r20 (`runs/r20_release11_flow.rst`) routes with no overflow and meets the skew targets across registers (0.441 ns) and for `clk_fabric` (0.120 ns), the insertion (4.12 ns) and the memory leads, but not the center tap's own skew (0.441 ns against 0.35), the hold cell count (1,609 against 1,604) or the room for the late change, A partial sign-off run on its layout (slack, clocks and power) passed with 136.4 mW at the workload (target 157 mW, run r15 165.6 mW), setup +0.457 ns and hold +0.078 ns. The committed views and the figures above are still release 1.0.1's, so `make signoff` on the main line will not pass before release 1.1 is closed.

The RTL is frozen at commit 5428cda (specification section 10).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sustained sample rate | at least 32.0 MS/s | 32.0 MS/s, no drops | r18 (bench `workload`) |
| Outline | at most 5,465,000 um2 (locked at RTL freeze), 4:1 | 5,464,374 um2 (1,168.8 x 4,675.2 um), specification section 7.1 | r18 |
| Utilization at start of placement | 58% | 58.4% (58.2% before the gcell snap) | r18 |
| Cells | about 102,000 | 111,025 synthesized, 152,301 placed | r18 |
| Setup, slow corner, both modes | met | +0.508 ns (func), +3.255 ns (shift) | r18 sign-off |
| Hold, every corner, both modes | met | +0.034 ns | r18 sign-off |
| Global-route overflow | 0 | 0 tracks, first and last route, channels and outside | r18 |
| Static IR drop | at most 3% | 0.39% (4.7 mV), TopMetal1 pins fed along their length | r18 sign-off |
| DRC and LVS (kit decks) | clean | 0 DRC violations, LVS matched; a stricter copy of the antenna deck marked nothing on either GDS | r18 sign-off |
| Ionogram adder-stage reserve | at least 3 ns | 4.135 ns (`make check-adder-stage`) | r18 |
| Room for the late change | 300 cells, leaves, chains | 4,205 sites for 3,307, leaves with 4 spare loads, chains at 633 and 947 (`make check-eco-room`) | r18 |
| Hold delay cells | none | 1,604 (1,273 in run r13), specification section 7.3 | r18 |
| Memory clock lead | about 0.5 ns | 0.35 to 0.63 ns at slow (`make check-clocks`) | r18 |
| Scan chains | 32, at most 1,000 flops | 32, longest 946; shift through all 32 | r18 |
| Lines and branches covered | 90% | 98.7% and 98.4% | r18 |
| Mutants caught | 26 of 30, 14 of 20 in control | 26 of 30, 17 of 20 in control | r18 |
| Routed netlist equal to the RTL | proof | proved in two steps (RTL to synthesis, synthesis to routed) | r18 (`make equiv`) |
| Power (workload, typical) | none | 165.6 mW, 39.1 mW of it in clocks | r18 sign-off |
| ECO cells added or moved | at most 400 | 310 added, 0 moved, 0 resized (`make check-leaky-size`) | r18 |
| ECO sign-off | SIGNOFF PASS | SIGNOFF PASS in one whole recorded run (31 checks), every own check passing; one hold delay cell from `eco/hold_touchups.txt` since run r16 | r18 |
| Release bars, both revisions | nothing open | SIGNOFF PASS with `--release` on the build of `make signoff`: base 31 checks, revision 32 checks, lock compared, record within 2% | r18 |

What stays open or thin: in run r15 the center tap's clock skew grew to 0.53 ns, with the detector's gated branch 0.2 ns early, and the south tap ended about 0.26 ns after the others; the flow now evens the trees on the first global route (specification section 7.2), which the next sign-off run must confirm; hold at sign-off has 34 ps to spare at a `scan_in` port; the ECO's synchronizer resets join a reset-tree net about 970 um away, and 15 of the ECO's read-back cells were legalized up to 293 um from their loads (timing met); the flow's own hold timing of memory inputs reads about 50 ps more slack than sign-off's, so the ECO's hold touch-up comes from a sign-off run.

The figures come from the commit that adds them. `runs/README.rst` lists every run, and each run's record gives its reports.

## Use

Tools needed: the `signoff` sign-off command, the synthesis, layout, simulation and equivalence tools named in `tools/README.rst`, OpenROAD, KLayout with its Python module, Verilator, Python 3 with NumPy, and the IHP SG13G2 kit in `$PDK_ROOT` with the flow platform in `$FLOW_HOME`.

| Command | What it does |
|---|---|
| `bash .ci/run` | the test command: `make ci` |
| `make ci` | sign-off's lock, design, bench, mutant and coverage checks, the flow through detailed routing and the ECO, the early sign-off on the placed DEF, the placement, routing and floorplan checks, equivalence, scan shift and the four-state check, each check with its failing case |
| `make flow` | synthesis, floorplan, scan swap, power grid, placement, clock trees, their evening on the first global route with timing repair, routing and the ECO, each stage redone only when its inputs change |
| `make gds` | the GDS of the routed layout, streamed by KLayout |
| `make signoff` | both revisions from a clean checkout, one after the other: the base to GDS and its views, `signoff run signoff/kilmar_css.toml --record` and the base's own checks (`make signoff-base`), then the leaky revision (`make signoff-eco`); ends with one verdict line a revision and fails if either half fails |
| `make views` | the base's hand-off views in `build/handoff/base` (GDS, LEF, Liberty at three corners, netlists, SPEF at three corners, SDC by mode); `make views-update` refreshes `views/base` |
| `make signoff-eco` | the leaky revision's half of `make signoff`: patched RTL, its synthesis, the ECO stage on the routed base, GDS, views, one whole `signoff run signoff/kilmar_css_eco.toml --record`, and its own checks |
| `signoff run signoff/kilmar_css.toml --release` | the release bars on the base, after `make signoff`; `signoff run signoff/kilmar_css_eco.toml -D base_dir=build/flow --release` on the revision, after the same `make signoff` |
| `make leaky-picture` | the ECO region with the cells that the ECO added marked |
| `make check-eco-room` | free sites, clock leaves and scan chains for the late change |
| `make hold-cells` | hold delay cells by mode, clock, band and cause |
| `make path-excerpts` | the worst path of each timing group from a sign-off run's reports |
| `make check-route` | the routed layout held to its constraints, router violations, wiring, supplies and legality |
| `make check-clocks` | insertion delay, skew and slew by domain at the slow and fast corners, and each memory's clock lead |
| `make check-adder-stage` | setup slack of the ionogram's adder stage |
| `make check-floorplan` | the floorplan and scan targets |
| `make equiv` | proves the routed netlist equal to the RTL, scan held off |
| `make equiv-synth` | proves the synthesized netlist equal to the RTL, without a layout |
| `make clock-gates` | clock gates and gated registers by unit, and cells before and after gating (`build/synth/reports/clock_gates.rpt`) |
| `make scan-shift` | shifts a pattern through each of the 32 chains of the routed netlist |
| `make xcheck` | four-state check that no output of the routed netlist is unknown after reset |
| `make picture` | the layout picture |
| `tests/bench/run.sh` | the twelve bench runs in Verilator |

Only SIGNOFF PASS from `signoff run signoff/kilmar_css.toml` signs the base off, and from `signoff run signoff/kilmar_css_eco.toml` the leaky revision.

## Layout of the repository

`rtl/` RTL (one module a file, `rtl/files.f` lists them), `tb/` testbench, `model/` reference model, `tests/` cases, unit tests and checks, `constraints/` SDC by mode, `flow/` the layout scripts by stage, `scripts/` the GDS merge and the project's own checks, `tools/` everything that names a tool, `signoff/` sign-off configuration, locked limits and pending list, `doc/` specification, interface, integration notes and design review, `runs/` run records.

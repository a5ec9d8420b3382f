# Kilmar-CSS

Kilmar-CSS is the chirp sounder scanner of an oblique-sounding network receiver, implemented as one flat block in IHP SG13G2. It takes 16-bit complex baseband samples at 32 MS/s, dechirps them against four hypotheses in each of three lanes, transforms each 256-point frame, averages eight frames of power, reports the four strongest bins of every hypothesis, tracks detections and accumulates ionogram rows that the host reads over AHB-Lite. The specification is `doc/specification.rst`, the ports and registers `doc/interface.rst`.

<img src="runs/r13_route.png" alt="Routed layout, run r13" width="110">

Routed layout of run r13 (signal wires; macros in the east column, lanes north and south of the center band).

## Status

`make signoff` from a clean checkout of commit c58a3b8 (run r13) gave **SIGNOFF PASS** for `signoff/kilmar_css.toml` (29 checks passed, both modes, three corners), and every own check passed on the same layout. One miss of the project's own stands in `signoff/pending`: the last global route ends with 3 tracks over at the north-west corner of row FIFO bank F0 (specification section 7.4); the detailed router routes it without a violation. The hand-off views of the base are built by `make views`, and LEF, Liberty and SDC are committed in `views/base`. The leaky-ionogram revision (specification section 11) is a scripted ECO on the routed base (`eco/`, `make signoff-eco`); its status is given below the table. The RTL is frozen at commit 5428cda (specification section 10).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sustained sample rate | at least 32.0 MS/s | 32.0 MS/s, no drops | r13 (bench `workload`) |
| Outline | at most 5,465,000 um2 (locked at RTL freeze), 4:1 | 5,464,374 um2 (1,168.8 x 4,675.2 um), specification section 7.1 | r13 |
| Utilization at start of placement | 58% | 58.2% | r13 |
| Cells | about 102,000 | 111,025 synthesized, 150,299 placed | r13 |
| Setup, slow corner, both modes | met | +0.345 ns (func), +3.043 ns (shift) | r13 sign-off |
| Hold, every corner, both modes | met | +0.012 ns | r13 sign-off |
| Global-route overflow | 0 | 3 tracks, listed in `signoff/pending` | r13 |
| Static IR drop | at most 3% | 0.40% (4.8 mV), TopMetal1 pins fed along their length | r13 sign-off |
| DRC and LVS (kit decks) | clean | 0 DRC violations, LVS matched | r13 sign-off |
| Ionogram adder-stage reserve | at least 3 ns | 4.249 ns (`make check-adder-stage`) | r13 |
| Room for the late change | 300 cells, leaves, chains | 3,332 sites for 3,307, leaves with 3 spare loads, chains at 633 and 947 (`make check-eco-room`) | r13 |
| Hold delay cells | none | 1,273 (5,636 in run r11), specification section 7.3 | r13 |
| Memory clock lead | about 0.5 ns | 0.38 to 0.59 ns at slow (`make check-clocks`) | r13 |
| Scan chains | 32, at most 1,000 flops | 32, longest 946; shift through all 32 | r13 |
| Lines and branches covered | 90% | 98.7% and 98.4% | r13 |
| Mutants caught | 26 of 30, 14 of 20 in control | 26 of 30, 17 of 20 in control | r13 |
| Routed netlist equal to the RTL | proof | proved in two steps (RTL to synthesis, synthesis to routed) | r13 (`make equiv`) |
| Power (workload, typical) | none | 165.0 mW, 38.9 mW of it in clocks | r13 sign-off |

The leaky revision (run r14) is the scripted ECO `flow/leaky.tcl` on the run-r13 base: 374 cells added, none moved or resized (limit 400), macros, pins, grid and clock tree frozen but for the three new sinks. Every check of `signoff/kilmar_css_eco.toml` passed, but in several runs: the whole `make signoff-eco` run was ended twice by the kernel for memory while other sign-off runs were in their DRC, so the remaining checks ran apart with `--only` (DRC clean, LVS matched), and no single run of the revision has given SIGNOFF PASS (`runs/r14_leaky_signoff.rst`). Its views are built by `make views-eco` and committed in `views/eco`. The release run (`signoff run --release`) was not made; `signoff/pending` still holds the global-route miss.

The figures come from the commit that adds them. `runs/README.rst` lists every run, and each run's record gives its reports.

## Use

Tools needed: the `signoff` sign-off command, the synthesis, layout, simulation and equivalence tools named in `tools/README.rst`, OpenROAD, KLayout with its Python module, Verilator, Python 3 with NumPy, and the IHP SG13G2 kit in `$PDK_ROOT` with the flow platform in `$FLOW_HOME`.

| Command | What it does |
|---|---|
| `bash .ci/run` | the test command: `make ci` |
| `make ci` | sign-off's lock, design, bench, mutant and coverage checks, the flow through detailed routing and the ECO, the early sign-off on the placed DEF, the placement, routing and floorplan checks, equivalence, scan shift and the four-state check, each check with its failing case |
| `make flow` | synthesis, floorplan, scan swap, power grid, placement, clock trees, routing and the ECO, each stage redone only when its inputs change |
| `make gds` | the GDS of the routed layout, streamed by KLayout |
| `make signoff` | the layout to GDS, the views, `signoff run signoff/kilmar_css.toml --record`, and every own check; fails if any fails |
| `make views` | the base's hand-off views in `build/handoff/base` (GDS, LEF, Liberty at three corners, netlists, SPEF at three corners, SDC by mode); `make views-update` refreshes `views/base` |
| `make signoff-eco` | the leaky revision: patched RTL, its synthesis, the ECO stage on the routed base, GDS, views, `signoff run signoff/kilmar_css_eco.toml`, and its own checks |
| `make check-eco-room` | free sites, clock leaves and scan chains for the late change |
| `make hold-cells` | hold delay cells by mode, clock, band and cause |
| `make path-excerpts` | the worst path of each timing group from a sign-off run's reports |
| `make check-route` | the routed layout held to its constraints, router violations, wiring, supplies and legality |
| `make check-clocks` | insertion delay, skew and slew by domain at the slow and fast corners, and each memory's clock lead |
| `make check-adder-stage` | setup slack of the ionogram's adder stage |
| `make check-floorplan` | the floorplan and scan targets |
| `make equiv` | proves the routed netlist equal to the RTL, scan held off |
| `make scan-shift` | shifts a pattern through each of the 32 chains of the routed netlist |
| `make xcheck` | four-state check that no output of the routed netlist is unknown after reset |
| `make picture` | the layout picture |
| `tests/bench/run.sh` | the twelve bench runs in Verilator |

Only SIGNOFF PASS from `signoff run signoff/kilmar_css.toml` signs the base off, and from `signoff run signoff/kilmar_css_eco.toml` the leaky revision.

## Layout of the repository

`rtl/` RTL (one module a file, `rtl/files.f` lists them), `tb/` testbench, `model/` reference model, `tests/` cases, unit tests and checks, `constraints/` SDC by mode, `flow/` the layout scripts by stage, `scripts/` the GDS merge and the project's own checks, `tools/` everything that names a tool, `signoff/` sign-off configuration, locked limits and pending list, `doc/` specification, interface, integration notes and design review, `runs/` run records.

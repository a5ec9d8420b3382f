# Kilmar-CSS

Kilmar-CSS is the chirp sounder scanner of an oblique-sounding network receiver, implemented as one flat block in IHP SG13G2. It takes 16-bit complex baseband samples at 32 MS/s, dechirps them against four hypotheses in each of three lanes, transforms each 256-point frame, averages eight frames of power, reports the four strongest bins of every hypothesis, tracks detections and accumulates ionogram rows that the host reads over AHB-Lite. The specification is `doc/specification.rst`, the ports and registers `doc/interface.rst`.

<img src="runs/r11_route.png" alt="Routed layout, run r11" width="110">

Routed layout of run r11 (signal wires; macros in the east column, lanes north and south of the center band).

## Status

Run r11 of the full layout gave **SIGNOFF PASS** (29 checks passed, both modes, three corners), and the project's own checks passed on the same layout; `signoff/pending` is empty. That run was started from the work tree, not by `make signoff` from a clean checkout. The hand-off views other than the GDS (LEF, Liberty, netlist, SPEF, SDC) and the late change (leaky ionogram) are not built yet. The RTL is frozen at commit 5428cda (specification section 10); a later RTL change must name the report, review finding or failing test that calls for it.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sustained sample rate | at least 32.0 MS/s | 32.0 MS/s, no drops | r11 (bench `workload`) |
| Outline | at most 7 mm2, 4:1 | 5.46 mm2 (1,168.8 x 4,675.2 um), derived in specification section 7.1 | r11 |
| Utilization at start of placement | 58% | 58.2% | r11 |
| Cells | about 102,000 | 111,025 synthesized, 154,482 placed | r11 |
| Setup, slow corner, both modes | met | +0.70 ns (func), +3.35 ns (shift) | r11 sign-off |
| Hold, every corner | met | +0.078 ns | r11 sign-off |
| Static IR drop | at most 3% | 0.14% (1.7 mV), TopMetal1 pins fed along their length | r11 sign-off |
| DRC and LVS (kit decks) | clean | 0 DRC violations, LVS matched | r11 sign-off |
| Ionogram adder-stage reserve | at least 3 ns | 4.09 ns (`make check-adder-stage`) | r10 |
| Memory clock lead | about 0.5 ns | 0.46 to 0.66 ns (`make check-clocks`) | r10 |
| Scan chains | 32, at most 1,000 flops | 32, longest 946; shift through all 32 | r11 |
| Lines and branches covered | 90% | 98.7% and 98.3% | r11 |
| Mutants caught | 26 of 30, 14 of 20 in control | 26 of 30 (86.7%), 17 of 20 in control (85%) | r11 |
| Routed netlist equal to the RTL | proof | proved in two steps (RTL to synthesis, synthesis to routed) | `make equiv` |
| Power (workload, typical) | none | 165.5 mW, 39.1 mW of it in clocks | r11 sign-off |

The figures come from the commit that adds them. `runs/README.rst` lists every run, and each run's record gives its reports.

## Use

Tools needed: the `signoff` sign-off command, the synthesis, layout, simulation and equivalence tools named in `tools/README.rst`, OpenROAD, KLayout with its Python module, Verilator, Python 3 with NumPy, and the IHP SG13G2 kit in `$PDK_ROOT` with the flow platform in `$FLOW_HOME`.

| Command | What it does |
|---|---|
| `bash .ci/run` | the test command: `make ci` |
| `make ci` | sign-off's lock, design, bench, mutant and coverage checks, the flow through detailed routing and the ECO, the early sign-off on the placed DEF, the placement, routing and floorplan checks, equivalence, scan shift and the four-state check, each check with its failing case |
| `make flow` | synthesis, floorplan, scan swap, power grid, placement, clock trees, routing and the ECO, each stage redone only when its inputs change |
| `make gds` | the GDS of the routed layout, streamed by KLayout |
| `make signoff` | the layout to GDS, `signoff run signoff/kilmar_css.toml`, and every own check; fails if any fails |
| `make check-route` | the routed layout held to its constraints, router violations, wiring, supplies and legality |
| `make check-clocks` | insertion delay, skew and slew by domain at the slow and fast corners, and each memory's clock lead |
| `make check-adder-stage` | setup slack of the ionogram's adder stage |
| `make check-floorplan` | the floorplan and scan targets |
| `make equiv` | proves the routed netlist equal to the RTL, scan held off |
| `make scan-shift` | shifts a pattern through each of the 32 chains of the routed netlist |
| `make xcheck` | four-state check that no output of the routed netlist is unknown after reset |
| `make picture` | the layout picture |
| `tests/bench/run.sh` | the twelve bench runs in Verilator |

Only SIGNOFF PASS from `signoff run signoff/kilmar_css.toml` signs the design off.

## Layout of the repository

`rtl/` RTL (one module a file, `rtl/files.f` lists them), `tb/` testbench, `model/` reference model, `tests/` cases, unit tests and checks, `constraints/` SDC by mode, `flow/` the layout scripts by stage, `scripts/` the GDS merge and the project's own checks, `tools/` everything that names a tool, `signoff/` sign-off configuration, locked limits and pending list, `doc/` specification, interface, integration notes and design review, `runs/` run records.

# Kilmar-CSS

Kilmar-CSS is the chirp sounder scanner of an oblique-sounding network receiver, implemented as one flat block in IHP SG13G2. It takes 16-bit complex baseband samples at 32 MS/s, dechirps them against four hypotheses in each of three lanes, transforms each 256-point frame, averages eight frames of power, reports the four strongest bins of every hypothesis, tracks detections and accumulates ionogram rows that the host reads over AHB-Lite. The specification is `doc/specification.rst`, the ports and registers `doc/interface.rst`.

<img src="runs/r06_place.png" alt="Placed layout, run r06" width="110">

Placed layout of run r06 (macros in the east column, lanes north and south of the center band).

## Status

The design is **not signed off**. The RTL, reference model, testbench and the flow through placement are in place; the clock tree, routing, GDS, hand-off views and the late change are not built yet. Open items stand in `signoff/pending`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sustained sample rate | at least 32.0 MS/s | 32.0 MS/s, no drops | r05 (bench `workload`) |
| Outline | at most 7 mm2, 4:1 | 5.46 mm2 (1,168 x 4,673 um) | r06 |
| Utilization at start of placement | 58% | 58.2% | r06 |
| Cells | about 102,000 | 110,928 synthesized, 142,910 placed | r01, r06 |
| clk_sample setup at placement (ideal clocks) | within 5% of 7.8125 ns | +0.47 ns (-0.55 ns under the router's sign-off aim) | r06 |
| clk_fabric setup at placement | within 5% of 10 ns | +1.38 ns | r06 |
| Scan chains | 32, at most 1,000 flops | 32, longest 946 | r06 |
| Lines and branches covered | 90% | 98.7% and 98.3% | r05 |
| Mutants caught | 85% (control 70%) | 76.7% (control 80%) | r05 |
| Placed netlist equal to the RTL | proof | proved in two steps (RTL to synthesis, synthesis to placement) | `make equiv` |
| Scan shift through every chain | pattern returns | 32 of 32 chains | `make scan-shift` |
| Setup and hold at every corner, IR drop, DRC, LVS | sign-off | not yet run | |

The figures come from the commit that adds this README. `runs/README.rst` lists every run.

## Use

Tools needed: the `signoff` sign-off command, the synthesis, layout, simulation and equivalence tools named in `tools/README.rst`, OpenROAD, Verilator, Python 3 with NumPy, and the IHP SG13G2 kit in `$PDK_ROOT`.

| Command | What it does |
|---|---|
| `bash .ci/run` | the test command: `make ci` |
| `make ci` | sign-off's lock, design, bench and mutant checks, the flow to placement, the early sign-off on the placed DEF, the floorplan check, the equivalence and scan shift checks, each with its failing case |
| `make place` | synthesis, floorplan, scan swap, power grid and placement, each stage redone only when its inputs change |
| `make early` | `signoff run signoff/kilmar_css.toml --early` on the placed design |
| `make check-floorplan` | the project's floorplan and scan check |
| `make equiv` | proves the placed netlist equal to the RTL (through the synthesized netlist), scan held off |
| `make scan-shift` | shifts a pattern through each of the 32 chains of the placed netlist |
| `tools/xcheck.sh kilmar_css build/xcheck` | four-state check that no output is unknown after reset |
| `tests/bench/run.sh` | the twelve bench runs in Verilator |
| `python3 tests/cases/gen_cases.py` | regenerates the model cases |

Only SIGNOFF PASS from `signoff run signoff/kilmar_css.toml` signs the design off.

## Layout of the repository

`rtl/` RTL (one module a file, `rtl/files.f` lists them), `tb/` testbench, `model/` reference model, `tests/` cases, unit tests and checks, `constraints/` SDC by mode, `flow/` the layout scripts by stage, `tools/` everything that names a tool, `signoff/` sign-off configuration, locked limits and pending list, `doc/` specification, interface, integration notes and design review, `runs/` run records.

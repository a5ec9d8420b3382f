# Kilmar-CSS

Kilmar-CSS is the chirp sounder scanner of an oblique-sounding network receiver, implemented as one flat block in IHP SG13G2. It takes 16-bit complex baseband samples at 32 MS/s, dechirps them against four hypotheses in each of three lanes, transforms each 256-point frame, averages eight frames of power, reports the four strongest bins of every hypothesis, tracks detections and accumulates ionogram rows that the host reads over AHB-Lite. The specification is `doc/specification.rst`, the ports and registers `doc/interface.rst`.

<img src="runs/r26_route.png" alt="Routed layout, run r26" width="110">

Routed layout of run r26 (signal wires; macros in the east column, lanes north and south of the center band).

## Status

The main line holds the spare cells of release 1.2 (specification section 13) and the RTL changes since the freeze for seven faults found at the ports (section 10), laid out again in run r26 (`runs/r26_mends.rst`). The outline, pins, macros and power grid are those of release 1.1. One `make signoff` in one work tree with an empty build folder built both layouts and signed them off:

```
SIGNOFF_LINES
```

SIGNOFF_SUMMARY

Release 1.1 is commit 7f1c282 (runs r21 and r22, `runs/r21_release11.rst`, `runs/r22_release11_signoff.rst`), the last release that passed `signoff run --release` on both revisions. Release 1.2 was not released: its metal-only revision was laid on the base of commit 84226d8 (runs r23 to r25, `runs/r23_release12.rst`) and is not laid on the present base.

| Target | Limit | Measured | Run |
|---|---|---|---|
TABLE_ROWS

What stays open or thin: OPEN_TEXT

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

# Feldkirch-DPD

Feldkirch-DPD is the adaptation engine of a concurrent dual-band digital
predistorter. It captures blocks of actuator input and observed error for two
bands from a 128-bit AXI4-Stream, factors each band's weighted least-squares
problem with complex Givens rotations (QR-RLS) on eight CORDIC rotation tiles,
solves both bands by back-substitution after each capture, and sends the
stepped coefficients to the actuator on a 64-bit AXI4-Stream. It is an ASAP7
hard macro at 1.0 GHz: eight copies of the hardened tile `tile` (`dpd_tile`)
in the top level `dpd` (`dpd_top`), with two capture buffers and eight factor
banks, on an L-shaped outline whose northeast quarter is left to the transmit
datapath.

![Placed top level, cell density](runs/dpd_place.png)

The picture is the placed top level (run record `runs/dpd-place.rst`), with
the eight tiles, the bank row between the two tile rows and the notch empty.

## Targets

Figures are from commit `367a0a9` and the runs named in `runs/`. The
design is not signed off: it has been taken through placement at both levels,
and no clock tree, routing or full `signoff` run exists yet.

| target (slow corner, SS 0.63 V 100 C) | specification | measured | source |
|---|---|---|---|
| capture of both bands, N = 16 | at most 12,000 cycles | 11,773 | bench run `workload` |
| factor loop, read to write | at most 40 cycles at N = 16 | 24 (N + 8) | pipeline, bank assertion |
| setup, tile, after placement | no worse than -50 ps (trial) | +23.6 ps | `runs/tile-place.rst` |
| setup, top, after placement | no worse than -50 ps (trial) | -49.5 ps, top's own paths only | `runs/dpd-place.rst` |
| hold at FF, after placement | not negative (after the tree) | tile -5.1 ps, top -5.1 ps | same |
| SLVT share of cells | at most 35% | 0% (tile) | placed tile |
| tile utilization | outline from 60% | 60.1% | placed tile |
| plain channels between tiles | at most 12 um | 12 um | top floorplan |
| bit-slice registers on their sites | all, in the routed tile | 3,322 of 3,322, placed tile | `tile-check-slices` |
| tile size | 24,000 cells planned; at most 72,000 (1.5 times the locked 48,000) | 38,432 logic cells | `runs/first-synthesis.rst` |
| top's own logic | 18,000 planned; at most 54,000 (1.5 times the locked 36,000) | 41,586 logic cells | same |
| static IR drop | 1% tile, 2% top | not run | |
| sign-off | SIGNOFF PASS at both levels | lock, design, bench, coverage and mutants pass | `signoff run --only` |

## What is closed and what is open

CI (`make ci`) passed on a fresh clone of commit 76dbea8 in 26 minutes:
the model checks, lock, design, bench, coverage and mutants at both levels,
the tile's flow through global placement with its checks, early sign-off of
the placed tile and of the top's netlist, and the tile's floorplan and scan
check. The top's floorplan check (`make dpd-check`) runs on the placed top
outside CI, because the top's placement takes about 45 minutes.

Closed: the specification (`doc/plan.rst`), the interface (`doc/interface.rst`),
the review table (`doc/design_review.rst`), the bit-exact reference model and
its schedule, the full RTL at full size, the self-checking testbench (eleven
runs, all passing on the RTL), coverage and mutants at both levels, the
constraints of both levels in both modes, and the flow through placement at
both levels on the L floorplan.

Open:
- Clock trees, routing, GDS, the hand-off views and the full `signoff` run at
  both levels. `make signoff` is not written yet.
- The outline is the first one sized from the placed tile (75.6 x 138.24 um,
  die 519.6 x 336.48 um); RTL freeze and its outline are not declared.
- Mutant survivors are listed in `runs/mutants.rst`, with the tests that
  answer them or the reason none can.
- The scan shift simulation, the four-state reset simulation, flat timing
  across the hierarchy and the IR-drop check are not written yet.
- The tile's Liberty views come from the placed tile without a clock tree, so
  the top's timing does not yet judge paths into or out of a tile.
- The capture time has 227 cycles (1.9%) of margin, after back-substitution
  was made serial to fit the top's cell limit.

## Using it

You need the tools of the machine's image: Yosys (with `read_slang`),
OpenROAD, OpenSTA, Verilator 5, Icarus Verilog, Python 3 and the ASAP7
platform of OpenROAD-flow-scripts in `$FLOW_HOME`. The project's sign-off is
the installed `signoff` command, which the project does not contain.

| command | what it does |
|---|---|
| `make ci` | the test command: everything CI checks (`.ci/run` installs what it needs and calls it) |
| `make model-check` | the reference model's checks and the schedule check |
| `make cases` | regenerates the testbench programs from the model |
| `make schedule` | regenerates `rtl/dpd_schedule_pkg.sv` from the model |
| `make tile-place`, `make tile-abstract` | tile synthesis to placement, then its views |
| `make dpd-place` | top synthesis to placement, on the tile's views |
| `signoff run signoff/dpd.toml --only bench --out build/signoff/bench` | the testbench under sign-off |

Build outputs go to `build/`. Make `build` a link to a folder outside the
checkout if you want results to outlive it.

## Layout of the repository

| folder | content |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; `rtl/models/` holds the behavioural SRAM models |
| `tb/` | the top-level testbench |
| `tests/` | `make_cases.py` and the generated programs in `tests/cases/` |
| `model/` | reference model, schedule and their checks |
| `constraints/` | SDC of each level and mode |
| `flow/` | Yosys and OpenROAD scripts by level and stage, and the make rules |
| `signoff/` | sign-off configurations and the locked limits |
| `doc/` | specification, interface and design review |
| `runs/` | run table, run records and layout pictures |

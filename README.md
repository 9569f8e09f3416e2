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

![Routed tile](runs/tile_route.png)

The picture is the routed tile (run record `runs/tile-route.rst`). The top
level's placement is `runs/dpd_place.png` and its routing congestion after
one global-routing pass `runs/dpd_congestion.png` (`runs/dpd-route.rst`).

## Targets

Figures are from commit `1067e8d` (tile) and `cb88d6a` (the top's 45 um
bank row), and the runs named in `runs/`. The
design is not signed off. The tile is routed and has been through a full
`signoff` run; the top level is placed with its clock tree and globally
routed without overflow on a 45 um bank row, and has no detailed routing.

| target (slow corner, SS 0.63 V 100 C) | specification | measured | source |
|---|---|---|---|
| capture of both bands, N = 16 | at most 12,000 cycles | 11,773 | bench run `workload` |
| factor loop, read to write | at most 40 cycles at N = 16 | 24 (N + 8) | pipeline, bank assertion |
| setup, tile, routed | not negative | +28.7 ps (sign-off, worst of modes and corners) | `signoff run signoff/tile.toml` |
| hold, tile, routed | not negative | +6.5 ps (sign-off) | same |
| setup, top, after the clock tree | not negative | -128.7 ps (45 um row), estimated parasitics | `runs/dpd-route.rst` |
| hold, top, after the clock tree | not negative | 30 um row: +33.2 ps SS, -7.1 ps FF; 45 um row: +14.7 ps, estimated | same |
| top global routing | no overflow | 45 um row: 0 (30 um row: not cleared) | same |
| SLVT share of cells | at most 35% | 0% (no SLVT cell is used at either level) | tile sign-off, placed top |
| tile utilization | outline from 60% | 60.1% placed, 62.2% routed | `runs/tile-route.rst` |
| plain channels between tiles | at most 12 um | 12 um | `make dpd-check` (both rows) |
| bit-slice registers on their sites | all, in the routed tile | 3,322 of 3,322, 0 off site | `make tile-check-slices` on the routed tile |
| tile size | at most 72,000 cells (1.5 times the locked 48,000) | 40,124 synthesized | tile sign-off, size |
| top's own logic | at most 54,000 (1.5 times the locked 36,000) | 41,586 logic cells | `runs/first-synthesis.rst` |
| static IR drop | 1% tile, 2% top | tile passes; top not run | tile sign-off, ir |
| tile power | | 22.25 mW at SS, workload run | tile sign-off, power |
| sign-off | SIGNOFF PASS at both levels | tile: 25 checks pass, gatesim open; top not run | `signoff/pending` |

## What is closed and what is open

The RTL is frozen at commit b6fd616, and the outline derived from the
placed tile at 60% is in `doc/plan.rst` (tile 75.6 x 138.24 um, die
519.6 x 366.48 um with a 45 um bank row, notch 259.8 x 183.24 um,
142,817 um2 of L).

CI (`make ci`) runs the model checks, lock, design, bench, coverage and
mutants at both levels, the tile's flow through global placement with its
checks, early sign-off of the placed tile and of the top's netlist, and the
tile's floorplan and scan check; it passed on the landing of commit 7d0b801
in 25 minutes, and on a fresh clone of commit 6a36d13 with an empty home
folder and an empty build folder here in about 22 minutes (8 passed, 0
failed).

Closed: the specification, interface and review table; the bit-exact model
and schedule; the full RTL at full size; the testbench (eleven runs, all
passing on the RTL); coverage at both levels (lines and branches above 99%,
in CI); mutants at both levels; the constraints of both levels in both
modes; the tile from RTL to GDS (clock tree, routing with no violations,
fill, GDS, views written one corner a session from the extracted routed
tile); the tile's scan shift on its final netlist (6,289 stages, PASS); the
four-state reset simulation (PASS); the top's scan chains on its placed
netlist (eight chains, PASS); the top through placement and clock tree on
the routed tile's views. `make` follows file content through stamps, so a
fresh checkout over a kept build folder rebuilds nothing that is unchanged
(seen on a fresh clone of 1067e8d for the tile's stages).

Open:
- The tile's sign-off is not a pass: gatesim fails in every run on a
  top-level RTL assertion that is judged before the registered reset acts
  (`signoff/pending`). The fix, taking out the assertion, changes the top's
  netlist and waits for the next top synthesis.
- The top level stops at global routing. With a 30 um bank row the router
  did not clear 56,288 units of horizontal overflow in the row (28,298 with
  the pin layers derated by 0.3); with the 45 um row now in the flow, global
  routing converged with no overflow, at setup -144.4 ps and hold -5.6 ps
  before repair (`runs/dpd-route.rst`, in a trial build folder). Detailed
  routing, GDS, the top's sign-off, IR drop and flat timing are not run, and
  `make signoff` has not run to its end. No
  top routing, GDS, sign-off, IR-drop or flat-timing figure exists, and
  `make signoff` has not run to its end.
- After the top's clock tree, setup is -96.2 ps (30 um row) or -150.2 ps
  (45 um row); on the 30 um row the stream registers were clocked 107 ps
  before the mean that their port budgets count from. The first repairs ran with
  the scan enable freed, which setup repair chased as a 1 GHz path; with it
  held low the 45 um row's tree gives -128.7 ps, of which hold repair costs
  65 ps.
- A hold ECO on the routed tile stopped in detailed routing; the tile's own
  report reads hold 8 to 12 ps short at its bank address outputs, where
  sign-off, with its own extraction, reads +6.5 ps.
- Mutant survivors are listed in `runs/mutants.rst`, with the tests that
  answer them or the reason none can.
- The four-state reset check simulates Yosys's elaboration of the RTL,
  because Icarus does not read the RTL's struct patterns.
- The capture time has 227 cycles (1.9%) of margin.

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
| `make tile-place`, `make tile-final`, `make tile-abstract` | tile synthesis to placement, to GDS, then its views |
| `make dpd-place`, `make dpd-cts`, `make dpd-route`, `make dpd-final` | top synthesis to placement, clock tree, routing and GDS, on the tile's views |
| `make signoff` | both levels to GDS, `signoff` on each, and the project's own checks (`flow/signoff.sh`) |
| `make scan-shift-tile`, `make scan-shift-dpd`, `make reset-x` | scan shift through every chain, four-state reset run |
| `make flat-timing`, `make vt-share` | flat timing across the hierarchy, SLVT share |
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

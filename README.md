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

![Routed top](runs/dpd_route.png)

The picture is the routed top of the signed-off layout, signal layers M2 to M7
with the tiles and SRAMs as outlines (`flow/dpd/route_image.tcl` on its
final database, run record `runs/dpd-closure-classes.rst`). The routed tile
is `runs/tile_route.png`.

## Targets

**Release 1.1 is commit `61a67be`.** A fresh clone of it with an empty
build folder ran `make -j3 signoff SIGNOFF_RELEASE=1` to SIGNOFF PASS at
both levels at the release bars (`signoff run ... --release`), with every
part of the project's own checks passed, in 322 minutes
(`runs/release-1.1.rst`, with each stage's wall time). Its layout is that of
release 1.0 (commit `217d368`, 345 minutes, `runs/release-1.0.rst`): the
commits between them change the flow's thread counts and job order, not its
layout (`runs/run-time.rst`). Both release runs rebuilt the layouts first
built in steps and signed off as runs `tile5` and `dpd8`: every database,
netlist, DEF and view compared is byte for byte equal but the two levels'
global-route databases (equal in route guides, see Open), and the GDS equal
record for record but for header dates (`runs/release-1.1.rst`, section
The same layout as the signed-off one). Every figure below is from the
release 1.0 run; the release 1.1 run gave the same figures (every figure
of both levels' `report.json` equal but the RTL simulation's run time, and
flat timing the same slacks). The tile is its third layout (RTL `666fbbb`), the top its fourth,
finished by the ECO stage (`runs/dpd-closure-classes.rst`).

After release 1.1, commits `7d2b859` and `c5295f3` tried a top global
route on wires estimated with layer values fitted to the top's own
extraction (`runs/gr-estimate.rst`); neither layout reached a final
database (the second stopped in the ECO stage's incremental route on
DRT-1231), and commit `34bbe8d` put the global route back to release
1.1's. Commits `0519363` to `a768c69` then took the fitted estimate back
with a last repair at the end of the global route, and put a check into
the ECO stage that passes the routed top on with every wire unchanged when
its extraction meets the sign-off bars (threshold-voltage swaps of the same
outline at most), since the ECO stage's incremental route costs about 45
minutes however little it routes (`runs/eco-check.rst`). On the layout that
they built, the check found two setup endpoints and four long nets over the
slew limit, so the repair step ran: it changed 60 cells (release 1.1: 583),
and its route still took 51.8 minutes; the global route took 64 minutes
(release 1.1: 46), and no layout of these commits is signed off. Commit
`3eb1d3c` puts the chain back to release 1.1's. The flow at this
commit builds release 1.1's layout: its chain's scripts and make rules are
those of `61a67be` but for a dry run added to the clock buffer procedures,
with which the tree stage wrote release 1.1's `4_cts.odb` byte for byte,
plus tools outside the chain (the check among them).

| target (slow corner, SS 0.63 V 100 C) | specification | measured | source |
|---|---|---|---|
| capture of both bands, N = 16 | at most 12,000 cycles | 11,773 | bench run `workload` |
| factor loop, read to write | at most 40 cycles at N = 16 | 24 (N + 8) | pipeline, bank assertion |
| setup, tile, routed | not negative | +16.1 ps (sign-off, worst of modes and corners) | `runs/dpd-closure-classes.rst` |
| hold, tile, routed | not negative | +7.7 ps (sign-off) | same |
| setup, top, routed | not negative | sign-off (tiles by their views): +6.0 ps SS func (tile 7 into `u_hub.phi`), +134.3 ps TT, +202.5 ps FF; shift +5,446.7 ps SS; flat timing: +3.1 ps SS func, +230.0 ps FF; shift +5,403.1 ps SS, +5,655.4 ps FF | same, `make flat-timing` |
| hold, top, routed | not negative | sign-off: +16.4 ps SS, +7.8 ps TT, +0.8 ps FF (both modes); flat timing: +16.9 ps SS, +0.8 ps FF (both modes) | same |
| top routing | no overflow, no violation | global route 0 overflow; detailed route and ECO 0 violations; sign-off routing and DRC pass | same |
| static IR drop | 1% tile, 2% top | tile 0.32% VDD, 0.21% VSS; top 1.58% VDD, 1.28% VSS | sign-off, ir |
| clock-pin slew | at most 60 ps at TT | tile 16.5 ps; top 32.1 ps, 0 of 7,310 register clock pins over | sign-off, clocks |
| port-register skew | within 50 ps of the mean | top 44.5 ps at SS | sign-off, clocks |
| SLVT share of cells | at most 35% | 0% at both levels (no SLVT cell in either flow) | `make vt-share` on the signed-off netlists |
| tile utilization | outline from 60% | 59.9% of the core synthesized, 62.7% routed (6,185.8 of 9,934.9 um2) | tile floorplan log, tile sign-off |
| plain channels between tiles | at most 12 um | 12 um | `make dpd-check-final` (checks on the final database pass) |
| bit-slice registers on their sites | all, in the routed tile | 3,322 of 3,322, 0 off site | `make tile-check-slices` on the routed tile |
| outline | tile at most 10,451 um2, top at most 190,424 um2 | tile 10,391; top 189,473 | sign-off, goals |
| tile size | at most 72,000 cells (1.5 times the locked 48,000) | 39,754 synthesized (38,055 without buffers and ties) | tile sign-off, size |
| top's own logic | at most 54,000 (1.5 times the locked 36,000) | 45,493 cells synthesized, 51,267 placed and routed | sign-off, size and placement |
| power | | tile 22.11 mW; top 265.8 mW at SS on the workload run | sign-off, power |
| slew and capacitance | at most 320 ps, 23.04 fF | top: worst slew 315.3 ps SS, 0 pins over; worst load 17.45 fF | sign-off, electrical |
| sign-off | SIGNOFF PASS at both levels | release runs 1.0 and 1.1: tile PASS, 28 checks passed; top PASS, 30 checks passed (record included); both with `--release`; `signoff/pending` is empty | `runs/release-1.0.rst`, `runs/release-1.1.rst` |

## What is closed and what is open

Release 1.1 (commit `61a67be`, the layout of release 1.0, commit `217d368`)
is declared: its clean `make signoff` from an empty build folder reached SIGNOFF PASS at both levels at the release
bars, and every part of the project's own checks passed. The RTL was frozen at commit b6fd616; one change followed, at
commit 666fbbb (the hub registers the tiles' θ requests, because that path
missed setup on the routed top). The outline follows the tile's synthesized cells at 60% utilization and is
derived in `doc/plan.rst`; in the third layout (commit `b8dae35`, RTL
`666fbbb`) the tile is 75.168 x 138.24 um and the die 517.008 x 366.48 um
with a 45 um bank row, notch 258.504 x 183.24 um, 142,105 um2 of L; the
south row stands 2.16 um above the die edge inside it.

CI (`make ci`) runs the model checks, lock, design, bench, coverage and
mutants at both levels, the tile's flow through global placement with its
checks, early sign-off of the placed tile and of the top's netlist, the
tile's floorplan and scan check, and the top's floorplan check on its
floorplan and power grid (`make dpd-check-floorplan` on
`build/dpd/3_pdn.odb`). That check holds the macros, their orientation,
the keep-outs, the empty notch, the channels, the pin sides and the routing
layers to the targets. Standard cells are placed and the chains stitched
only later, so the placed cells and the scan chains are judged by
`make dpd-check` on the placed top, outside CI. The checks run side by side
on at most 14 threads, and each writes its log to `build/ci-*.log`. A full
`.ci/run` on a fresh clone of commit c4badf8 with an empty build folder
passed all 9 checks in 1,027 s (17 minutes), alone on the machine. The
top's synthesis with the tile's views, its early sign-off and its
floorplan and grid are the longest chain (251, 66 and 484 s), and the
top's function checks the longest single check (550 s). `make ci` on a
fresh clone of commit 771682f with an empty build folder and an empty HOME
passed all 9 checks in 1,350 s, beside the end of another run for its first
7 minutes.

Closed: the specification, interface and review table; the bit-exact model
and schedule; the full RTL at full size; the testbench (eleven runs, all
passing on the RTL, with reset in mid-traffic, during a status beat and at
its minimum length); the random-start reset check (`make reset-random`);
coverage and mutants at both levels; the constraints of both levels in both
modes; synthesis that repeats bit for bit (`runs/synth-repeat.rst`); the
tile's views timed with their derates and the top's clock slew
(`runs/timing-views.rst`); the tile's sign-off; the top's sign-off on its
fourth layout as finished by the ECO stage of commit 73af880, every class
(slack, electrical, ir, clocks, routing, drc, lvs, power and goals among
them); flat timing in both modes at SS, TT and FF (inside the release 1.1
run's `make signoff`; release 1.0's ran SS and FF, and TT on its
sign-off afterwards), the SLVT share, scan shift
through all 8 chains and the floorplan checks on the same layout; the
hand-off views of both levels of the signed-off layout with their
read-back, earliest clock-to-output included (`make views-check`,
`runs/views.rst`, section The signed-off layout); the slice report of the routed tile
(`runs/tile-slices.rst`); the integration notes (`doc/integration.rst`).

Open:
- Run time, ECO stage: its incremental route costs about 45 minutes in
  its first two passes however little it routes (51.8 minutes for 60
  changed cells on the second fitted layout, against 50.9 for release
  1.1's 583), so the ECO stage is short only when it routes nothing. The
  ECO check (`flow/dpd/eco_check.tcl`, `make dpd-eco-check`, outside the
  chain) passes a routed top on unchanged when its extraction meets the
  sign-off bars, with threshold-voltage swaps of the same outline at most;
  it has not yet passed a layout (`runs/eco-check.rst`). The global route
  with the fitted estimate and the repairs that the check needs took 64
  minutes, against 46; its slew and hold repairs (14 and 17 minutes) are
  its long steps after the router (18), and cutting its wires at 80 um to
  reach the long one-load nets made it 103 minutes long.
- Run time, fitted estimate: with the global route's estimate fitted to
  the extraction, the ECO stage's repair shrank from 541 hold buffers and
  583 changed cells to 70 and 151 (first fitted layout) and 60 (second),
  but the first layout's incremental route stopped on DRT-1231 (a flop's
  scan-enable pin left without an access point) (`runs/gr-estimate.rst`).
  Not in the flow.
- The tiles' views set no slew limit on their input pins, so neither the
  top's repairs nor sign-off hold the wires into the tiles to one: on the
  signed-off layout four tile inputs read over 320 ps at SS, worst
  `g_tile[2].u_tile/x_ext_i[3]` at 413.1 ps (the flow's own extraction of
  release 1.1's final database, read by a scratch script,
  `runs/eco-check.rst`).
- Run time: the clean run of release 1.1 took 322 minutes (5 h 23 min;
  release 1.0: 345), inside six hours but not well inside, where a clean
  run is meant to leave a six-hour working session room to spare. Its
  front, to the end of the top's global route, came 29 minutes earlier
  than in release 1.0; its top detailed route and ECO stage took longer,
  as the machine's cores were about a quarter slower while they ran (the
  router's processor time for the same passes, `runs/run-time.rst`,
  section The clean run of 61a67be), so at the earlier runs' speeds it
  would have taken about 293 minutes (an estimate). The long steps are the
  top's global route (46 min), detailed route (77), ECO stage (58, most of
  it its incremental route) and sign-off (82, most of it the drc deck);
  shortening those changes the layout, which would then be closed and
  signed off again.
- The global-route databases `5_1_grt.odb` of the top (8 threads) and the
  tile (14 threads) are not repeatable byte for
  byte (one 819 kB stretch differs; its DEF, route guides, access points
  and log are equal, and the detailed route that reads it is byte for byte
  equal).
- The worst hold at FF is +0.8 ps (a scan path inside the top,
  `u_coefficients.beat_data[9]` into `beat_data[33]`), and the worst slew at
  SS 315.3 ps of 320: both pass with little margin.
- Global route loses setup after its repair (+6.1 ps at the end of
  repair_timing, -44.9 ps after the hold buffers and the incremental
  route, on tile 7 and tile 6 into `u_hub.phi`), which the ECO stage then
  recovers on the extracted wires; `flow/dpd/route.tcl` has no setup repair
  after its reroute.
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
| `make dpd-place`, `make dpd-cts`, `make dpd-route`, `make dpd-final` | top synthesis to placement, clock tree, routing and GDS, on the tile's views (`make dpd-layout`: the final database and GDS without the final reports, `make dpd-final-reports`: those reports) |
| `make dpd-eco` | the ECO stage on the routed top: long clock wires split and routed, then repair on the top's own extraction and incremental routing (`build/dpd/5_3_eco.odb`, the input of `make dpd-final`) |
| `make dpd-ir` | the flow's own static drop of a placed stage, fed from the bumps (`DPD_IR_STAGE`, default `4_place`) |
| `make views`, `make views-check` | the hand-off views of both levels in `build/views/`, and their read-back |
| `make reset-random` | reset at its minimum length from randomized registers, seeds in the log |
| `make -j3 signoff` | both levels to GDS (the top's front end beside the tile's tree and routing), `signoff` on each, and the project's own checks (`flow/signoff.sh`: the tile's phase beside the top's routing, the top's phase, with the top's final reports, once the top's database and GDS exist); `SIGNOFF_RELEASE=1` judges both levels at the release bars, `SIGNOFF_RECORD=1` renews `runs/signoff.csv`; three make jobs, so that the top's clock tree need not wait for the tile's typical view and reports |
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

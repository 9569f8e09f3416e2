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

The picture is the routed tile (run record `runs/tile-route.rst`). The routed
top level is `runs/dpd_route.png` (`runs/dpd-final.rst`, drawn by
`flow/dpd/route_image.tcl`); its placement is `runs/dpd_place.png`.

## Targets

Figures are from commit `1067e8d` (the tile's layout, signed off again at
`bfc9f88`) and `1d28101` (the top's layout, from the 800 ps netlist of
`a1737ac`), and the runs named in `runs/`. The tile is signed off (SIGNOFF
PASS); the top is routed to GDS, and its `signoff` run had not reached a verdict when this was written: the drc deck had done 98 of its 385 windows after 50 minutes.

| target (slow corner, SS 0.63 V 100 C) | specification | measured | source |
|---|---|---|---|
| capture of both bands, N = 16 | at most 12,000 cycles | 11,773 | bench run `workload` |
| factor loop, read to write | at most 40 cycles at N = 16 | 24 (N + 8) | pipeline, bank assertion |
| setup, tile, routed | not negative | +28.7 ps (sign-off, worst of modes and corners) | `runs/tile-signoff.rst` |
| hold, tile, routed | not negative | +6.5 ps (sign-off) | same |
| setup, top, routed | not negative | sign-off (top's own level, tiles by Liberty): +164.6 ps TT, +231.5 ps FF, SS not finished; flat timing: -210.3 ps SS | `build/signoff/dpd/timing`, `make flat-timing` (`runs/dpd-final.rst`) |
| hold, top, routed | not negative | sign-off: +4.6 ps TT, -9.3 ps FF (func and shift), +22.3 ps SS shift; flat timing: -71.7 ps SS, -86.3 ps FF | same |
| top routing | no overflow, no violation | global route 0 overflow; detailed route 28 violations left (25 shorts, 3 spacing) | `runs/dpd-final.rst` |
| SLVT share of cells | at most 35% | 0% at both levels (no SLVT cell in either flow) | `make vt-share` |
| tile utilization | outline from 60% | 60.1% placed, 62.2% routed | `runs/tile-route.rst` |
| plain channels between tiles | at most 12 um | 12 um | `make dpd-check-final` |
| bit-slice registers on their sites | all, in the routed tile | 3,322 of 3,322, 0 off site | `make tile-check-slices` on the routed tile |
| tile size | at most 72,000 cells (1.5 times the locked 48,000) | 40,124 synthesized | tile sign-off, size |
| top's own logic | at most 54,000 (1.5 times the locked 36,000) | 45,494 cells (40,159 without buffers and ties) | 800 ps synthesis, `runs/dpd-final.rst` |
| static IR drop | 1% tile, 2% top | tile passes; top not reached in its run | sign-off, ir |
| tile power | | 22.25 mW at SS, workload run | tile sign-off, power |
| sign-off | SIGNOFF PASS at both levels | tile: PASS; top: no verdict (run not finished); structure, equiv and rtl fail, lvs open | `runs/tile-signoff.rst`, `runs/dpd-final.rst`, `signoff/pending` |

## What is closed and what is open

The RTL is frozen at commit b6fd616, and the outline derived from the
placed tile at 60% is in `doc/plan.rst` (tile 75.6 x 138.24 um, die
519.6 x 366.48 um with a 45 um bank row, notch 259.8 x 183.24 um,
142,817 um2 of L).

CI (`make ci`) runs the model checks, lock, design, bench, coverage and
mutants at both levels, the tile's flow through global placement with its
checks, early sign-off of the placed tile and of the top's netlist, and the
tile's floorplan and scan check; it passed on the landing of commit 35cd61e
in 1,238 s, and on a fresh clone of commit 6a36d13 with an empty home
folder and an empty build folder here in about 22 minutes (8 passed, 0
failed).

Closed: the specification, interface and review table; the bit-exact model
and schedule; the full RTL at full size; the testbench (eleven runs, all
passing on the RTL); coverage at both levels (lines and branches above 99%,
in CI); mutants at both levels; the constraints of both levels in both
modes; the tile from RTL to GDS and its sign-off (SIGNOFF PASS, 26 checks,
`runs/tile-signoff.rst`); the tile's scan shift on its final netlist; the
four-state reset simulation; the top from its 800 ps netlist through
placement, clock tree, global routing (no overflow), detailed routing, fill
and GDS on the routed tile's views. `make` follows file content through
stamps, so a fresh checkout over a kept build folder rebuilds nothing that
is unchanged (seen on fresh clones of 1067e8d and 1d28101).

Open:
- The top's sign-off did not finish in the session: its drc deck runs
  385 windows, about two at a time beside the other checks, 98 done after
  50 minutes. Checks that had ended (`build/signoff/dpd.log`, run of
  `make signoff` in a fresh clone of 1d28101): lock, size, design, bench,
  coverage, gatesim (22 of 22), placement, grid, crossings, mutants and
  macros pass; lvs is open (the pending row); structure fails on six
  constant outputs (`m_axis_tdata[63:58]`, zero in every beat) and equiv and
  rtl on the tiles' `scan_in` pins, which the top's chains rewire: both are
  configuration, now listed in `signoff/dpd.toml` (an `[[allow]]` and the
  pins under `[[inserted]]`), not yet run again.
- Flat timing (`make flat-timing` on sign-off's netlists and parasitics,
  both levels in one session a corner): setup -210.3 ps at SS from tile 2's
  direction request into the hub, hold -71.7 ps at SS and -86.3 ps at FF
  from the scheduler into tile 1. The tiles' registers are clocked about
  108 ps after the top's (mean 540.8 ps for all registers, 432.4 ps for the
  top's own at SS), while the top's own run, which takes the tiles from
  their Liberty views, reads hold -9.3 ps at FF. The tree's tile taps need
  balancing on routed parasitics, and the difference between the views and
  flat timing is not explained yet.
- Detailed routing of the top leaves 28 violations: 7 shorts and 3 spacing
  errors on M4 where the wires from the `s_axis_tdata` and `rst_n` pins on
  the notch's west edge meet the M4 pads of a VSS stripe that the grid runs
  on M5 right beside them (x = 259.44 to 259.56 um), and 18 shorts on M5 at
  the south edge (y = 0.08 um), where nets reach the bottom row's tiles over
  their abstracts' M5. Both call for floorplan changes.
- The project's own report on the routed top (`flow/dpd/report.tcl`,
  extraction with the platform's rules) reads the top's registers at 294 ps
  mean latency at SS, where sign-off's parasitics give 432 ps; its hold
  figure (-50.1 ps at SS) is therefore not relied on, and the cause is not
  found yet.
- `make signoff`'s floorplan part failed on the final top because the check
  counted fillers as utilization; fixed (229bf47), and the check then passes
  on the final and the placed top when run alone.
- Synthesis is not repeatable bit for bit: ABC gave 45,427 to 45,547 cells
  in four runs of the same script. The content stamps keep the built
  netlist, so a kept build folder is not rebuilt; an empty one gets a
  netlist of the same size within 0.3%.
- The tile's own report on extracted parasitics reads hold 8 to 12 ps short
  at its bank address outputs, where sign-off, with its own extraction,
  reads +6.5 ps; not explained.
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

Tile sign-off
=============

Run: ``signoff run signoff/tile.toml -j 6`` in a fresh clone of commit 1067e8d with the
build folder kept (no stage rebuilt). The check lines and the verdict, as printed:

::

  PASS  lock         2 of 2 items passed, 0 s
  N/A   rebuilt      no [[rebuilt]] view is listed
  N/A   frozen       the configuration freezes nothing
  N/A   antenna      the kit has no antenna rules
  N/A   macros       the layout holds no macro
  PASS  placement    4 of 4 items passed, 34 s
  PASS  size         2 of 2 items passed, 35 s
  PASS  structure    7 of 7 items passed, 38 s
  PASS  design       14 of 14 items passed, 52 s
  PASS  equiv        5 of 5 items passed, 125 s
  PASS  grid         7 of 7 items passed, 142 s
  PASS  parasitics   3 of 3 items passed, 188 s
  PASS  electrical   13 of 13 items passed, 188 s
  PASS  slack        30 of 30 items passed, 188 s
  PASS  corners      11 of 11 items passed, 188 s
  PASS  lvs          7 of 7 items passed, 190 s
  PASS  bench        14 of 14 items passed, 570 s
  PASS  crossings    2 of 2 items passed, 608 s
  PASS  exceptions   3 of 3 items passed, 746 s
  PASS  clocks       10 of 10 items passed, 746 s
  PASS  constrained  19 of 19 items passed, 746 s
  PASS  sdc          20 of 20 items passed, 747 s
  PASS  routing      6 of 6 items passed, 918 s
  PASS  coverage     3 of 3 items passed, 982 s
  PASS  rtl          5 of 5 items passed, 987 s
  PASS  power        3 of 3 items passed, 1152 s
  OPEN  gatesim      0 of 22 items passed, 1232 s
  PASS  drc          3 of 3 items passed, 1243 s
  PASS  ir           2 of 2 items passed, 1253 s
  PASS  mutants      2 of 2 items passed, 1350 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  N/A   goals        no [[goal]] has a bound
  N/A   faults       no [[fault]] is listed for this run
  PASS  record       17 of 17 items passed, 0 s
  figures: bench_capture_cycles=11773 bench_cordic_iterations=16 bench_cycles=37117 synth_cells=40124 die_area_um2=10451 core_area_um2=9993.7 cell_area_um2=6219.2 wire_length_um=1.9606e+05 power_mw=22.25 period_ns=1 setup_slack_ns=0.028659 hold_slack_ns=0.006516 timed_endpoints=31732 exceptions=1 excepted_endpoints=0
  SIGNOFF OPEN tile (not signed off): 26 passed; open: gatesim; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults

Slack by mode and corner, from the run's report (ps):

====== ====== ========= =======
mode   corner setup     hold
====== ====== ========= =======
func   SS     +28.7     +6.5
func   TT     +197.8    +10.5
func   FF     +276.6    +10.3
shift  SS     +9,028.7  +6.5
shift  TT     +9,211.0  +10.5
shift  FF     +9,312.8  +10.3
====== ====== ========= =======

Tile sign-off
=============

Run: ``signoff run signoff/tile.toml -j 3 --record`` in a fresh clone of
commit bfc9f88 with the build folder kept (no stage rebuilt; the layout is
the one signed off before, from commit 1067e8d). The bench now holds the
design's assertions off until the first reset has reached its minimum
length, which cleared gatesim. The check lines and the verdict, as printed:

::

  N/A   frozen       the configuration freezes nothing
  PASS  lock         2 of 2 items passed, 0 s
  N/A   rebuilt      no [[rebuilt]] view is listed
  N/A   antenna      the kit has no antenna rules
  N/A   macros       the layout holds no macro
  PASS  placement    4 of 4 items passed, 39 s
  PASS  size         2 of 2 items passed, 47 s
  PASS  structure    7 of 7 items passed, 52 s
  PASS  design       14 of 14 items passed, 100 s
  PASS  grid         7 of 7 items passed, 234 s
  PASS  crossings    2 of 2 items passed, 236 s
  PASS  lvs          7 of 7 items passed, 276 s
  PASS  equiv        5 of 5 items passed, 648 s
  PASS  electrical   13 of 13 items passed, 933 s
  PASS  parasitics   3 of 3 items passed, 935 s
  PASS  corners      11 of 11 items passed, 936 s
  PASS  slack        30 of 30 items passed, 937 s
  PASS  routing      6 of 6 items passed, 1235 s
  PASS  rtl          5 of 5 items passed, 1525 s
  PASS  bench        14 of 14 items passed, 1700 s
  PASS  power        3 of 3 items passed, 1774 s
  PASS  exceptions   3 of 3 items passed, 1888 s
  PASS  clocks       10 of 10 items passed, 1888 s
  PASS  constrained  19 of 19 items passed, 1888 s
  PASS  sdc          20 of 20 items passed, 1889 s
  PASS  ir           2 of 2 items passed, 2038 s
  PASS  coverage     3 of 3 items passed, 2274 s
  PASS  drc          3 of 3 items passed, 2750 s
  PASS  gatesim      22 of 22 items passed, 2756 s
  PASS  mutants      2 of 2 items passed, 2951 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  N/A   goals        no [[goal]] has a bound
  N/A   faults       no [[fault]] is listed for this run
  N/A   record       15 figures were written to runs/signoff.csv, not compared
  figures: bench_capture_cycles=11773 bench_cordic_iterations=16 bench_cycles=37117 synth_cells=40124 die_area_um2=10451 core_area_um2=9993.7 cell_area_um2=6219.2 wire_length_um=1.9606e+05 power_mw=22.25 period_ns=1 setup_slack_ns=0.028659 hold_slack_ns=0.006516 timed_endpoints=31732 exceptions=1 excepted_endpoints=0
  SIGNOFF PASS tile: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

Slack by mode and corner, from the run's report (ps), unchanged from the
run before:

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

Clock figures: latency 296.1 ps, skew 15.4 ps, port skew 8.7 ps, clock-pin
slew 20.8 ps.

The run before (commit 1067e8d, same layout) was OPEN with 26 checks
passing and gatesim failing in all 22 runs: the top's RTL assertions, which
the tile's bench runs through, fired at the first clock edge on power-up
register values, before the registered reset had acted.

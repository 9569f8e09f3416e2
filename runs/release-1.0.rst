Release 1.0
===========

Release 1.0 of Feldkirch-DPD is commit ``217d368`` (full hash
``217d368e98a9caf711bb6f1101ffe2b344641223``), built and signed off in one
clean run: a fresh clone of that commit with an empty build folder,

.. code-block:: sh

   make -j2 signoff SIGNOFF_RELEASE=1

started on 2026-12-26 at 21:23:57 UTC, alone on the machine (15 cores,
47 GB), and run to its verdict. ``SIGNOFF_RELEASE=1`` makes
``flow/signoff.sh`` run ``signoff run signoff/NAME.toml --release`` at both
levels, so that the release run is also the release sign-off; nothing was
built in steps and nothing was taken from an earlier build folder.

Verdict
-------

**SIGNOFF PASS at both levels, at the release bars, and every part of
``make signoff`` passed** (``build/signoff/summary.txt``, 0 parts failed;
``time``: 345 min 28 s wall).

.. list-table::
   :header-rows: 1

   * - part
     - result
   * - ``signoff run signoff/tile.toml -j 6 --release``
     - SIGNOFF PASS tile: 28 passed; not applicable: frozen, macros,
       antenna, rebuilt, levels, faults (``report.json``: verdict PASS,
       release true, nothing left unrun); record 17 of 17 figures within
       their bounds of ``runs/signoff.csv``
   * - ``signoff run signoff/dpd.toml -j 13 --release``
     - SIGNOFF PASS dpd: 30 passed; not applicable: frozen, antenna,
       rebuilt, faults (verdict PASS, release true, nothing left unrun);
       record 18 of 18 figures within their bounds
   * - tile slice sites (``make tile-check-slices``)
     - passed
   * - tile scan shift (``make scan-shift-tile``)
     - SCAN SHIFT PASS: tile, 1 chain, 367 s
   * - four-state reset (``make reset-x``)
     - passed
   * - random-start reset (``make reset-random``)
     - passed
   * - top floorplan and scan (``make dpd-check-final``)
     - passed
   * - top scan shift (``make scan-shift-dpd``)
     - SCAN SHIFT PASS: dpd, 8 chains, 1,850 s
   * - flat timing (``make flat-timing``, SS and FF, both modes)
     - PASS
   * - SLVT share (``make vt-share``)
     - PASS: 0 of 383,675 standard cells

Stage times
-----------

Each stage writes a log of its own; the table gives each log's birth and
last change in minutes from the run's start. It was written by
``flow/stage_times.py`` on the run's build folder (``--rst``), a script
committed after the release commit that reads the build folder only. The
``signoff`` rows are the parts of ``flow/signoff.sh``: ``tile`` and ``dpd``
are the two levels' sign-off runs. Two make jobs run side by side, 8
threads a job, 14 for the top's detailed route and ECO route, ``-j 6`` for
the tile's sign-off and ``-j 13`` for the top's.

=======  ====================  ==========  ========  =========
level    stage (log)           start, min  end, min  wall, min
=======  ====================  ==========  ========  =========
tile     1_synth               0.0         1.3       1.3
tile     2_floorplan           1.3         1.7       0.4
tile     3_pdn                 1.7         1.7       0.0
tile     4_1_slices            1.7         1.8       0.0
tile     4_2_global            1.8         5.0       3.2
tile     4_place               5.0         6.1       1.1
tile     abstract_place_SS     6.2         6.5       0.3
tile     4_3_cts               6.2         9.0       2.9
tile     abstract_place_FF     6.5         6.8       0.4
dpd      1_synth               6.9         8.2       1.4
dpd      2_floorplan           8.3         8.6       0.4
dpd      3_pdn                 8.7         12.5      3.9
tile     5_1_grt               9.0         18.8      9.8
dpd      4_place               12.6        29.7      17.2
tile     5_2_route             18.8        55.3      36.5
dpd      4_place_report_func   29.8        30.7      0.9
dpd      4_place_report_shift  30.7        31.6      0.9
dpd      4_place_image         31.6        31.6      0.0
tile     6_final               55.4        55.5      0.1
tile     abstract_SS           55.5        58.8      3.3
tile     abstract_FF           55.7        59.0      3.3
tile     abstract_TT           58.9        61.6      2.7
tile     6_final_report_SS     59.0        60.2      1.2
tile     6_final_report_FF     60.2        61.6      1.4
tile     image_route           61.6        61.6      0.1
tile     slice_report          61.6        61.7      0.1
dpd      4_cts                 61.6        69.7      8.1
signoff  check-slices          61.7        61.8      0.1
signoff  reset-random          61.7        63.7      2.1
signoff  reset-x               61.7        64.7      3.0
signoff  scan-shift-tile       61.7        67.8      6.1
signoff  tile                  61.7        91.9      30.2
tile     check_slices          61.7        61.8      0.1
dpd      4_cts_repair          69.7        73.4      3.7
dpd      5_1_grt               73.4        124.7     51.3
dpd      5_2_route             124.8       198.5     73.8
dpd      5_3_clock             198.7       199.3     0.6
dpd      5_3_extract           199.3       200.3     1.0
dpd      5_3_eco               200.3       247.9     47.6
dpd      6_final               247.9       248.4     0.5
dpd      6_final_report_func   248.5       252.0     3.5
dpd      6_final_report_shift  252.1       255.1     3.1
dpd      6_final_image         255.2       255.3     0.1
signoff  check-floorplan       255.9       259.4     3.5
signoff  scan-shift-dpd        255.9       286.8     30.9
signoff  dpd                   255.9       339.4     83.5
signoff  vt-share              339.6       339.6     0.1
signoff  flat-timing           339.6       345.5     5.9
=======  ====================  ==========  ========  =========

The run's critical chain: the tile to its routed views (61.6 min), the
top's tree (73.4), global route (124.7), detailed route (198.5), ECO
stage (247.9), final database, reports and GDS (255.3), the top's
sign-off (339.4) and flat timing (345.5). The top's front end
(synthesis, floorplan, grid, placement) ran beside the tile's tree and
routing, and the tile's sign-off, slice, scan and reset checks beside the
top's tree and global route; only the top's sign-off with its scan and
floorplan checks, and flat timing after it, ran at the end.

The whole run took 345 min 28 s (5 h 45 min): inside six hours, but only
by 15 minutes, where a clean run is meant to fit well inside a six-hour
working session. The top's global route (51 min), detailed route (74
min), ECO stage (48 min, of it about 40 in the incremental route's first
two passes) and sign-off (83.5 min, most of it the drc deck) are the long
steps. The record of this open point is in the README, section What is closed and what is open.

The same layout as the signed-off one
-------------------------------------

Every stage of this run came out equal to the layout that was built in
steps and signed off as runs ``tile5`` and ``dpd8``
(``runs/dpd-closure-classes.rst``, section Final sign-off of the fourth
layout). The files were compared by SHA-256, the GDS by
``flow/check/gds_same.py`` (record by record, apart from the date fields
of the library and structure headers, which the writer sets to the time of
writing; it reports a changed coordinate and a truncated stream as
different):

.. list-table::
   :header-rows: 1

   * - level
     - files
     - result
   * - tile
     - ``1_synth.v``, ``4_place.odb``, ``4_cts.odb``, ``5_1_grt.odb``,
       ``5_route.odb``, ``6_final.odb``, ``6_final.def``, ``6_final.v``,
       ``dpd_tile.lef``, ``dpd_tile_SS.lib``, ``dpd_tile_TT.lib``,
       ``dpd_tile_FF.lib``
     - byte for byte equal
   * - tile
     - ``6_final.gds``
     - equal in all 6,036,060 records but for 79 header dates
   * - top
     - ``1_synth.v``, ``3_pdn.odb``, ``4_place.odb``, ``4_cts.odb``,
       ``5_route.odb``, ``5_3_clock.odb``, ``5_3_eco.odb``,
       ``6_final.odb``, ``6_final.def``, ``6_final.v``
     - byte for byte equal
   * - top
     - ``6_final.gds``
     - equal in all 24,727,985 records but for 134 header dates
   * - top
     - ``5_1_grt.odb``
     - same size (92,816,788 bytes); 302,834 bytes differ within one
       819 kB stretch. Its DEF (placement, nets, pins), every net's route
       guides, every pin's preferred access point and the stage's log
       (every repair figure) are equal, and the detailed route that reads
       it (``5_route.odb``) is byte for byte equal; the difference is in
       data that no later stage carries forward. Which table it is was not
       found.

The figures below are therefore those of the signed-off layout, now from a
single clean run.

Figures
-------

From the run's ``report.json`` at each level and the logs of the
project's own checks.

.. list-table::
   :header-rows: 1

   * - figure
     - tile
     - top
   * - setup, func (SS / TT / FF)
     - +16.1 / +195.8 / +280.5 ps
     - +6.0 (tile 7's ``dir_phi_out_band`` into ``u_hub.phi[133]``) /
       +134.3 / +202.5 ps; register endpoints alone +6.0 / +200.7 /
       +282.4 ps. The worst TT and FF setup is tile 1's ``scan_out`` to
       the port ``scan_out[1]``
   * - hold, func (SS / TT / FF)
     - +7.7 / +11.9 / +10.0 ps
     - +16.4 (bank 2 into tile 2's ``fac_rdata[23]``) / +7.8 / +0.8 ps
       (``u_coefficients.beat_data[9]`` into ``beat_data[33]``'s scan
       input)
   * - setup, shift (SS / TT / FF)
     - +9,016.1 / +9,203.9 / +9,290.5 ps
     - +5,446.7 / +5,584.3 / +5,652.5 ps
   * - hold, shift (SS / TT / FF)
     - +7.7 / +11.9 / +10.0 ps, as func
     - +16.4 / +7.8 / +0.8 ps
   * - flat timing (``make flat-timing``), func
     -
     - SS +3.1 / +16.9 ps, FF +230.0 / +0.8 ps (setup / hold)
   * - flat timing, shift
     -
     - SS +5,403.1 / +16.9 ps, FF +5,655.4 / +0.8 ps
   * - electrical
     -
     - 0 pins over; worst slew ``_43077_/Y`` 315.3 ps SS (limit 320),
       277.7 ps TT, 274.8 ps FF; worst load 17.45 fF SS of 23.04
   * - static IR drop
     - VDD 0.323%, VSS 0.208% (limit 1%)
     - VDD 1.5802% (9.96 mV at ``g_bank[1]``), VSS 1.2789% (limit 2%)
   * - clocks
     - slew 16.5 ps TT, 0 of 6,285 pins over; port skew 7.8 ps SS
     - slew 32.1 ps TT, 0 of 7,310 register clock pins over 60 ps; port
       skew 44.5 / 36.8 / 32.1 ps at SS / TT / FF (limit 50)
   * - routing, drc, lvs
     - pass
     - 0 violations, 0 opens of 53,329 signal nets, 0 shorts; 691,055 um
       of wire; 258 deck rules run
   * - power (SS, workload run)
     - 22.11 mW
     - 265.8 mW
   * - cells synthesized
     - 39,754
     - 45,493 (51,267 placed and routed)
   * - outline
     - 10,391 um2 (limit 10,451)
     - 189,473 um2 (limit 190,424)

Each figure equals that of the signed-off runs ``tile5`` and ``dpd8``.
Flat timing at TT is not part of the release commit's ``make signoff``
(its default corners were SS and FF); it was added by the next commit
and run on this run's sign-off afterwards (``make flat-timing
FLAT_CORNERS=TT`` in the release clone): PASS, func +168.0 / +7.8 ps, shift
+5,568.0 / +7.8 ps (setup / hold).

What stays open
---------------

- The clean run fits inside six hours, but not well inside: 345 minutes,
  15 minutes under. The top's detailed route and the ECO stage's
  incremental route (two passes of about 20 minutes over the whole die,
  however few nets changed) and the sign-off's drc deck are the long
  steps. A faster flow changes the layout, which then has to be closed and
  signed off again.
- Margins: the worst hold is +0.8 ps at FF, on a scan path inside the top
  (``u_coefficients.beat_data[9]`` into ``beat_data[33]``), in sign-off and
  in flat timing alike; the worst slew at SS is 315.3 ps of 320.
- Global route's ``5_1_grt.odb`` differs in bytes from the signed-off
  build's, in data that the detailed route does not carry forward (see
  above); which table holds it was not found, so the stage's file is not
  repeatable bit for bit although its result is.
- The SRAM views are typical only: the top's power and IR figures rest on
  them and are estimates, as the sign-off says.
- Flat timing at TT ran after the release, on its sign-off, not inside
  its ``make signoff``.

Release 1.1
===========

Release 1.1 of Feldkirch-DPD is commit ``61a67be`` (full hash
``61a67be0423b37e205af23e405f7a1ca2e29c6c9``), built and signed off in one clean run: a fresh clone of that
commit with an empty build folder,

.. code-block:: sh

   make -j3 signoff SIGNOFF_RELEASE=1

started on 2026-12-27 at 09:15:15 UTC, alone on the machine (15 cores,
47 GB), and run to its verdict. Its layout is that of release 1.0
(``runs/release-1.0.rst``): the commits between them change the routers'
thread counts, the order of make's jobs and where the top's final reports
run (``runs/run-time.rst``, section Changes after release 1.0 that keep the
layout), and the records. This run is the measure of those changes.

Verdict
-------

**SIGNOFF PASS at both levels, at the release bars, and every part of
``make signoff`` passed** (``build/signoff/summary.txt``, 0 parts failed;
``time``: 322 min 33 s wall, 3,037 min of user time).

.. list-table::
   :header-rows: 1

   * - part
     - result
   * - ``signoff run signoff/tile.toml -j 6 --release``
     - SIGNOFF PASS tile: 28 passed; not applicable: frozen, macros,
       antenna, rebuilt, levels, faults (``report.json``: verdict PASS,
       release true); record 17 of 17 figures within their bounds of
       ``runs/signoff.csv``
   * - ``signoff run signoff/dpd.toml -j 14 --release``
     - SIGNOFF PASS dpd: 30 passed; not applicable: frozen, antenna,
       rebuilt, faults (verdict PASS, release true); record 18 of 18
       figures within their bounds
   * - tile slice sites (``make tile-check-slices``)
     - passed
   * - tile scan shift (``make scan-shift-tile``)
     - SCAN SHIFT PASS: tile, 1 chain, 184 s
   * - four-state reset (``make reset-x``)
     - passed
   * - random-start reset (``make reset-random``)
     - passed
   * - top final reports (``make dpd-final-reports``)
     - passed
   * - top floorplan and scan (``make dpd-check-final``)
     - passed
   * - top scan shift (``make scan-shift-dpd``)
     - SCAN SHIFT PASS: dpd, 8 chains, 1,720 s
   * - flat timing (``make flat-timing``, SS, TT and FF, both modes)
     - PASS: func SS +3.1 / +16.9, TT +168.0 / +7.8, FF +230.0 / +0.8 ps;
       shift SS +5,403.1 / +16.9, TT +5,568.0 / +7.8, FF +5,655.4 / +0.8
       ps (setup / hold)
   * - SLVT share (``make vt-share``)
     - passed

Stage times
-----------

Each stage writes a log of its own; the table gives each log's birth and
last change in minutes from the run's start (``flow/stage_times.py build
--start build/start.txt --rst`` on the run's build folder). The
``signoff`` rows are the parts of ``flow/signoff.sh``: ``tile`` and
``dpd`` are the two levels' sign-off runs. Three make jobs run side by
side; 8 threads a job, 14 for the tile's global and detailed route, 15 for
the top's detailed route and ECO stage, ``-j 6`` for the tile's sign-off
and ``-j 14`` for the top's.

=======  ====================  ==========  ========  =========
level    stage (log)           start, min  end, min  wall, min
=======  ====================  ==========  ========  =========
tile     1_synth               0.0         1.5       1.4
tile     2_floorplan           1.5         1.8       0.3
tile     3_pdn                 1.8         1.8       0.0
tile     4_1_slices            1.8         1.9       0.1
tile     4_2_global            1.9         6.4       4.5
tile     4_place               6.4         7.8       1.5
tile     abstract_place_FF     7.9         8.3       0.4
tile     abstract_place_SS     7.9         8.3       0.5
tile     4_3_cts               7.9         10.6      2.8
dpd      1_synth               8.3         9.7       1.4
dpd      2_floorplan           9.8         10.0      0.3
dpd      3_pdn                 10.0        14.0      4.0
tile     5_1_grt               10.6        16.7      6.0
dpd      4_place               14.0        27.6      13.6
tile     5_2_route             16.7        36.6      19.9
dpd      4_place_report_func   27.6        28.3      0.7
dpd      4_place_report_shift  28.3        29.0      0.7
dpd      4_place_image         29.0        29.0      0.0
tile     6_final               36.6        36.7      0.1
tile     abstract_FF           36.7        40.2      3.5
tile     abstract_SS           36.7        40.2      3.5
tile     abstract_TT           36.9        40.3      3.5
tile     6_final_report_SS     40.2        41.4      1.2
tile     image_route           40.2        40.3      0.1
tile     slice_report          40.3        40.4      0.1
dpd      4_cts                 40.3        47.7      7.3
tile     6_final_report_FF     41.4        42.8      1.4
signoff  check-slices          42.8        42.9      0.1
signoff  reset-random          42.8        43.8      1.0
signoff  reset-x               42.8        44.8      2.1
signoff  scan-shift-tile       42.8        45.9      3.1
signoff  tile                  42.8        67.3      24.6
tile     check_slices          42.8        42.9      0.1
dpd      4_cts_repair          47.7        50.2      2.5
dpd      5_1_grt               50.2        95.9      45.7
dpd      5_2_route             95.9        173.3     77.4
dpd      5_3_clock             173.5       174.2     0.7
dpd      5_3_extract           174.2       175.4     1.2
dpd      5_3_eco               175.4       233.8     58.4
dpd      6_final               233.9       234.5     0.6
signoff  check-floorplan       235.2       238.1     3.0
signoff  final-reports         235.2       242.4     7.2
signoff  scan-shift-dpd        235.2       263.9     28.7
signoff  dpd                   235.2       316.8     81.6
dpd      6_final_report_func   235.2       238.2     3.0
dpd      6_final_report_shift  238.3       242.2     4.0
dpd      6_final_image         242.3       242.4     0.1
signoff  vt-share              317.0       317.0     0.0
signoff  flat-timing           317.0       322.5     5.6
=======  ====================  ==========  ========  =========

The run's critical chain: the tile to its routed views (40.3 min; 61.6
in the release run), the top's tree and its repair (50.2; 73.4), global
route (95.9; 124.7), detailed route (173.3; 198.5), ECO stage (233.8;
247.9), final database and GDS (234.5), the top's sign-off (316.8; 339.4)
and flat timing (322.5; 345.5). The tile's sign-off, slice, scan and reset
checks ran beside the top's tree and global route, and the top's final
reports, floorplan check and scan shift beside its sign-off.

The run took 322 min 33 s (5 h 23 min), 23 minutes less than the release
run: the front of the chain, up to the top's global route, gained 28.8
minutes (three job slots, the routers' thread counts), and the top's
detailed route and ECO stage lost most of what their thread counts should
have gained, because the machine was slower while they ran (next
section).

The machine was slower in the second half of the run
-----------------------------------------------------

The detailed router prints the processor time of each pass beside its
wall time, and the work is the same in every run that reads the same
database at the same thread count (the passes end with the same
violation counts, and the databases are byte for byte equal). For the
top's detailed route at 15 threads, the same work took 12 h 16 min of
processor time in the run alone on the signed-off global route
(2026-12-27, 04:33 to 05:32 UTC; 55.6 min of routing) and 15 h 38 min in
this run (10:51 to 12:08 UTC; 72.8 min of routing), 27% more; the ECO
stage's incremental route took 11 h 12 min against 8 h 30 min in the
release run (32% more, 50.9 against 41.2 min). The tile's detailed route
early in this run took 3 h 10 min against 3 h 28 min in the release run.
``/proc/stat`` showed no steal time. The machine's cores were slower by
about a quarter while the top routed, for no cause inside the run; the
run's wall time carries that.

At the speed of the run alone on the signed-off global route, the top's
detailed route takes about 59 minutes (as measured there) instead of
77.4, and at the release run's speed the ECO stage about 48 instead of
58.4: this run would then have taken about 293 minutes. That is an
estimate from processor times, not a measured run.

The same layout as the signed-off one
-------------------------------------

Every stage of this run came out equal to the signed-off layout (runs
``tile5`` and ``dpd8``, which release 1.0 rebuilt), compared by SHA-256
against the signed-off build and the GDS by ``flow/check/gds_same.py``:

.. list-table::
   :header-rows: 1

   * - level
     - files
     - result
   * - tile
     - ``1_synth.v``, ``4_place.odb``, ``4_cts.odb``, ``5_route.odb``,
       ``6_final.odb``, ``6_final.def``, ``6_final.v``, ``dpd_tile.lef``,
       ``dpd_tile_SS.lib``, ``dpd_tile_TT.lib``, ``dpd_tile_FF.lib``
     - byte for byte equal
   * - tile
     - ``5_1_grt.odb`` (14 threads)
     - differs in bytes, as in the partial run of ``runs/run-time.rst``;
       the detailed route that reads it is byte for byte equal
   * - tile
     - ``6_final.gds``
     - equal in all 6,036,060 records but for 79 header dates
   * - top
     - ``1_synth.v``, ``3_pdn.odb``, ``4_place.odb``, ``4_cts.odb``,
       ``5_route.odb``, ``5_3_clock.odb``, ``5_3_eco.odb``,
       ``6_final.odb``, ``6_final.def``, ``6_final.v``
     - byte for byte equal
   * - top
     - ``5_1_grt.odb``
     - differs in bytes, as in release 1.0; route guides (``route.guide``)
       byte for byte equal, the log's repair figures equal (857 buffers in
       589 nets, worst hold +11.08 ps, TNS -811.24 ps), and the detailed
       route that reads it is byte for byte equal
   * - top
     - ``6_final.gds``
     - equal in all 24,727,985 records but for 134 header dates

Each sign-off figure equals that of release 1.0: of the 89 figures in the
tile's ``report.json`` and the 90 in the top's, all are equal but the RTL
simulation's run time (14.8 and 15.1 s for the tile, 13.1 and 11.9 s for
the top), and flat timing gave the same slacks; so
the figures of ``runs/release-1.0.rst`` and the README stand for release
1.1 too.

What stays open
---------------

- The clean run fits inside six hours, 37 minutes under, but not well
  inside. Of its 322.5 minutes, the top's global route (45.7), detailed
  route (77.4), ECO stage (58.4) and sign-off (81.6) are 263; shortening
  them changes the layout (``runs/run-time.rst``, section What is left for
  the run time).
- The margins, the global-route databases and the typical-only SRAM views
  stay as listed for release 1.0.

Run time of a clean make signoff
================================

The clean release run of release 1.0 (``runs/release-1.0.rst``, commit
``217d368``) took 345 min 28 s from an empty build folder to its verdict:
inside six hours, but not well inside, where a clean run is meant to leave
a six-hour working session room to spare. This record finds where that time
went, and gives what was changed after the release to shorten the run
without changing the layout, with the runs that show the layout unchanged.
The clean run of the commit with those changes took 322 min 33 s (section
The clean run of 61a67be).
Every run here read the databases of the signed-off layout (the tile's
``tile5``, the top's ``dpd8``), which the release run rebuilt byte for byte.

Where the time goes
-------------------

The release run's critical chain (minutes from its start, from
``flow/stage_times.py`` on its build folder): the tile to its routed views
(61.6), the top's tree and its repair (73.4), the top's global route
(124.7), detailed route (198.5), ECO stage (247.9), final database, reports
and GDS (255.3), the top's sign-off (339.4) and flat timing (345.5).

The top's global-route stage (51.3 min)
   Timed again on the signed-off ``4_cts.odb`` at 8 threads, with a copy of
   ``flow/dpd/route.tcl`` that prints the time before each command (a
   scratch copy, not in the repository). The copy reproduced the release
   run's figures (worst setup -44.91 ps, hold +11.08 ps, TNS -811.24 ps
   after repair) and then stopped in its long-net report, which the time
   stamps had broken; that report and the writes, about 4 minutes in the
   release run, were not timed.

   ==============================================  ========
   command                                         minutes
   ==============================================  ========
   pin access (on every thread)                    4.2
   ``global_route``, 21 congestion passes          14.7
   ``estimate_parasitics -global_routing``         0.4
   ``repair_design``: 857 buffers in 589 nets      13.1
   ``repair_timing -setup``                        0.7
   ``repair_timing -hold``: 818 buffers            11.2
   legalisation and incremental global route       1.9
   ==============================================  ========

   Pin access is the part that runs on every thread: the process averaged
   about 2 cores over its first 33 minutes, pin access included. Repair
   here routes each change's nets again incrementally. On the global routes
   ``repair_design`` found 459 wires over its 150 um limit and 355 slew
   violations, which the same repair with the same limits on placement's
   estimate, after placement and after the tree, had left.

The top's detailed route (73.8 min, 14 threads)
   Pin access 2.4 min, then passes of 25.3, 31.7, 9.0 and 3.3 min (16,489,
   2,233, 1,678 and 12 violations after them) and three short ones.

The ECO stage (47.6 min)
   Its repair took about 4 minutes (20 slew buffers, 8 resized cells, 6
   repeaters, 9 resized for setup, 541 hold buffers; 583 cells new, resized
   or moved, 2,546 nets to route again) and its incremental global route
   about 3. Its detailed route took 41.2 min: pin access 2.5, then passes of
   18.0 and 19.7 min (6,844 and 514 violations after them) and three short
   ones. In an incremental run the router's first three passes leave the
   nets that have wires alone, but the first visits every region of the
   die, and each later pass every region with a violation: an incremental
   route with nothing to route took about 13 minutes here
   (``flow/dpd/eco.tcl``), and the first pass's violations lie all over the
   die, so the second visits most regions again.

The top's sign-off (83.5 min, ``-j 13``)
   From the times of its own files: extraction 0.6 to 12.5 min; the drc
   deck on 385 windows of about 2 minutes each, 13 at a time, 13.4 to
   67.9; the timing runs of both modes at three corners between them; the
   static drop of both rails and the last routing passes, one after
   another, 68.6 to 83.4.

Why the ECO stage has so much to do
-----------------------------------

Of the 267 endpoints that the ECO stage found under its 10 ps hold margin
at FF (on the extraction of the routed top), 212 are tile inputs. On one of
them, ``u_scheduler.x_ext_q[47]`` into tile 2's ``x_ext_q[7]``, the
global-route estimate read +17.1 ps and the extraction -29.2 ps: the
register tree's clock reached the launching flop 25.2 ps earlier once
extracted (302.6 to 277.4 ps; the loads of the tree's nets on that path
are 2 to 36% lower extracted than estimated), tile 2's clock pin 9.2 ps
later (250.2 to 259.4 ps; the long tap wires over the tiles carry 8 and 26%
more load extracted), and the data 11 ps earlier. Over the 146 such endpoints that
both readings list (the estimate's list holds those under 40 ps), the extraction read a median of 24.3 ps less hold slack
than the estimate (5.4 to 46.3). The 23 setup misses that the ECO stage
mended lie on paths from the tiles into the hub, which the same skew costs
setup. So the estimates that the tree is balanced on and that global-route repair
works on clock the tiles early against the top's registers, by 34 ps on
that path, compared with the extracted layout. Balancing the tree to the
extracted skew would move most of the ECO stage's hold buffers to global
routing, and leave the ECO stage's detailed route little to route again; it
changes the layout, which would then be closed and signed off again. It is
listed open.

Changes after release 1.0 that keep the layout
----------------------------------------------

Thread counts
   The router and repair gave the same database at other thread counts,
   each run on the signed-off stage's input in a scratch folder:

   ==============================  ==============  ==============  =========================
   step                            signed off at   run at          result
   ==============================  ==============  ==============  =========================
   tile global route and repair    8 threads       6               ``5_1_grt.odb`` and route
                                                                   guides byte for byte equal
   tile detailed route             8               7               ``5_route.odb`` equal
   top detailed route              14              15              ``5_route.odb`` equal;
                                                                   59.2 min alone, against
                                                                   73.8 in the release run
   top ECO stage (repair step)     14              15              ``5_3_eco.odb`` equal
   top global route and repair     8               15              database differs in bytes
                                                                   (26 million of 92.8
                                                                   million, 8 bytes
                                                                   shorter); DEF, route
                                                                   guides, the 184,699
                                                                   preferred access points
                                                                   and the reports equal
   ==============================  ==============  ==============  =========================

   The tile's runs shared the machine with other runs, and the top's ECO
   stage ran beside its global route, so only the top's detailed route gives
   a time. In the partial clean run below, the tile's global route at 14
   threads wrote a database 36 bytes shorter than the signed-off one, with
   the same route guides, and its detailed route at 14 threads read it and
   gave the signed-off ``5_route.odb`` byte for byte, and so did every tile
   database and view after it. So the tile's global and detailed route
   now run at 14 threads (``TILE_ROUTE_THREADS``), where their pin access
   and detailed routing use them, and the top's detailed route and ECO stage at 15
   (``DPD_ROUTE_THREADS``). The top's global route stays at 8: its database
   is not repeatable byte for byte at one thread count either (the release
   run's differed from the signed-off one in one 819 kB stretch), and the
   detailed route from its 15-thread database was not run, so nothing shows
   that the layout would stay the same. Its pin access would have saved
   about 2 of its 51 minutes.

Order of the jobs
   ``make signoff`` names the top's layout (``dpd-layout``: final database
   and GDS) before the tile's phase among its prerequisites, so that make
   walks the top's chain first. With two job slots (``make -j2``) that is
   not enough: when the tile's slow and fast views are written, make
   refreshes their content stamps, each a job of its own, and the tile's
   typical view and reports take the two slots meanwhile. The top's tree
   then waited 2.6 minutes in the release run and 2.8 in the partial run
   below. The clean run now uses three slots (``make -j3 signoff``), so that
   the tile's short steps (views, reports, picture) have a slot beside the
   tile's and the top's chains. In the clean run of 61a67be (below) the top's
   tree started at 40.3 minutes, as the tile's last view was written.

Final reports beside the sign-off
   The top's final timing reports and picture (6.9 min in the release run)
   are a target of their own (``make dpd-final-reports``), built by the top's
   phase of ``flow/signoff.sh`` beside its sign-off, since sign-off reads the
   database and GDS only. ``make dpd-final`` still builds both.

Sign-off cores
   The top's sign-off runs at ``-j 14``: its scan shift (one core) and, for
   the first minutes, its floorplan check and final reports run beside it.

A partial clean run
-------------------

A fresh clone of commit ``29c0347`` (thread counts and job order as above,
with two job slots) ran ``make -j2 signoff SIGNOFF_RELEASE=1`` from an
empty build folder, alone on the machine, on 2026-12-27 from 06:39 UTC; it was stopped
after the top's global route (117.7 min) for lack of time. Stage times by ``flow/stage_times.py`` (minutes from the
start):

========================================  ==============  ==============
stage                                     this run        release run
========================================  ==============  ==============
tile global route (14 threads)            7.5 to 13.6     9.0 to 18.8
tile detailed route (14 threads)          13.6 to 35.5    18.8 to 55.3
tile slow and fast views                  38.8            59.0
top placement (beside the tile)           10.6 to 25.7    12.6 to 29.7
top clock tree and its repair             41.6 to 57.3    61.6 to 73.4
tile sign-off (``-j 6``, beside the top)  41.6 to 77.7    61.7 to 91.9
top global route                          57.3 to 117.7   73.4 to 124.7
========================================  ==============  ==============

The tile's routed views came 20 minutes earlier, but the top's tree, its
repair and above all its global route took longer than in the release run
(15.6 against 11.8 minutes, and 60.4 against 51.3): they run on one core,
beside the tile's sign-off, and the global router's own time was 20.9
minutes here, 16.4 in the release run and 14.7 in the timed run above. The
run was 7 minutes ahead of the release run when it was stopped. Single-core
steps on this machine vary by 10 to 25% from run to run with what runs
beside them.

Every database and view that this run wrote equalled the signed-off one:
the tile's ``1_synth.v``, ``4_place.odb``, ``4_cts.odb``, ``5_route.odb``,
``6_final.odb``, ``6_final.def``, ``6_final.v``, LEF and three Liberty
views byte for byte (its ``5_1_grt.odb`` 36 bytes shorter with the same
route guides, its GDS equal record for record but for 79 header dates,
``flow/check/gds_same.py``), and the top's ``1_synth.v``, ``3_pdn.odb``,
``4_place.odb`` and ``4_cts.odb`` byte for byte, its global route with the
same route guides and figures (worst -44.91 / +11.08 ps, TNS -811.24 ps)
in a database that differs in bytes, as the release run's did. The tile's
sign-off in this run: SIGNOFF PASS, 28 passed with ``--release``, record 17
of 17 within bounds; the slice, tile scan shift and both reset checks
passed.

The clean run of 61a67be
------------------------

A fresh clone of commit ``61a67be`` ran ``make -j3 signoff
SIGNOFF_RELEASE=1`` from an empty build folder, alone on the machine, on
2026-12-27 from 09:15 UTC, to SIGNOFF PASS at both levels with every part
of ``make signoff`` passed, in 322 min 33 s (``runs/release-1.1.rst``,
with each stage's wall time and the byte comparison against the signed-off
layout; every database, netlist, DEF and view equal but the two
global-route databases, whose guides and next stages are equal).

========================================  ==============  ==============
stage                                     this run        release run
========================================  ==============  ==============
tile slow and fast views                  40.2            59.0
top clock tree and its repair             40.3 to 50.2    61.6 to 73.4
tile sign-off (``-j 6``, beside the top)  42.8 to 67.3    61.7 to 91.9
top global route                          50.2 to 95.9    73.4 to 124.7
top detailed route (15 threads; 14)       95.9 to 173.3   124.8 to 198.5
top ECO stage, clock step, extraction     173.5 to 233.8  198.7 to 247.9
top final database, GDS (reports apart)   234.5           255.3
top sign-off (``-j 14``; ``-j 13``)       235.2 to 316.8  255.9 to 339.4
flat timing (SS, TT, FF; SS, FF)          317.0 to 322.5  339.6 to 345.5
========================================  ==============  ==============

The front of the chain gained what was expected of it (28.8 minutes to the
end of the top's global route). The top's detailed route and ECO stage
did not: the router's processor time for the same passes (the same
violation counts after each, the same databases) was 15 h 38 min in this
run against 12 h 16 min in the 15-thread run alone on the signed-off
global route, and 11 h 12 min against 8 h 30 min for the ECO stage's
incremental route in the release run; early in this run, the tile's
detailed route took 3 h 10 min against 3 h 28 min. The cores were about a
quarter slower while the top routed, with no steal time in
``/proc/stat``. At the speeds of those other runs the clean run would have
taken about 293 minutes (detailed route 59, ECO stage 48), an estimate.
So the run time on this machine spreads by tens of minutes with the
machine's speed, and a clean run that is to fit well inside six hours
needs a flow that is shorter in the work it does, not only in its
arrangement.

What is left for the run time
-----------------------------

The steps left long are the top's global route (repair on global-route
parasitics, 25 of its 51 minutes), the top's detailed route, the ECO
stage's incremental route (about 40 minutes for 2,546 nets, section Why the
ECO stage has so much to do) and the top's sign-off, most of it the drc
deck. A tree balanced to the extracted skew would move most of the ECO
stage's hold repair at the tile inputs to global routing, and leave the ECO
stage's detailed route less to route again; that changes the layout, which
would then be closed and signed off again.

After release 1.1: the global-route estimate
--------------------------------------------

The ECO stage's hold buffers come from the global-route estimate, which
read the tiles' inputs about 25 ps better than the extraction. From commit
``7d2b859`` the top's global-route stage estimates with layer values
fitted to the top's own extraction, with a hold allowance at the tiles'
clock pins for the part that the fit cannot hold, and (commit ``c5295f3``)
repairs setup again after its reroute. This changed the top's layout from
its global route on; the record is ``runs/gr-estimate.rst``. The ECO
stage's repair shrank (70 hold buffers against 541), but its incremental
route stopped on DRT-1231 nine minutes into its first pass, which ran at
release 1.1's pace; commit ``34bbe8d`` put the global route back to
release 1.1's. No clean run was made.

After release 1.1: the ECO stage without its route
--------------------------------------------------

An incremental route of the ECO stage costs about 45 minutes in its first
two passes however little it routes: on the second fitted layout
(``runs/eco-check.rst``) the ECO stage changed 60 cells, a tenth of release
1.1's 583, and its route still took 51.8 minutes (passes of 24.2 and 21.7).
The ECO stage is short only when it routes nothing. Commit ``ad61219`` puts
a check between the ECO stage's clock and repair steps
(``flow/dpd/eco_check.tcl``) that passes the routed top on unchanged when
its extraction meets the sign-off bars, with threshold-voltage swaps of
the same outline at most; commits ``319ffbe`` and ``a768c69`` give the
global route a last repair so that the routed top meets them. On the
second fitted layout the check found two setup endpoints and four pins
over the slew limit, and the repair step ran; its global route took 64.4
minutes against release 1.1's 45.7. Commit ``3eb1d3c`` puts the chain
back at release 1.1's (see the record for the runs and what is open).

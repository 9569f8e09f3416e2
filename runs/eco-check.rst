The ECO stage without its incremental route
===========================================

The clean run of release 1.1 spent 58 minutes in the top's ECO stage, 51
of them in its incremental detailed route (``runs/run-time.rst``). This
record gives why that route costs about as much whatever it routes, a
change meant to let the routed top pass the ECO stage with every wire
unchanged, and the layouts built with it.

Why the incremental route costs what it costs
---------------------------------------------

In an incremental run the router's first pass visits every region of the
die, and its later passes every region with a violation. The logs of four
ECO routes on the top:

=================================  ==========  ===========  =========  ===========
run                                nets        first pass   second     violations
                                   routed      (minutes)    (minutes)  after them
=================================  ==========  ===========  =========  ===========
release 1.1, clean run             1,129 +     22.6         24.0       6,844; 514
                                   1,417 nbrs
an earlier layout, no neighbours   1,119       19.9         20.3       1,616; 91
ripped up (stopped on DRT-1231
in its third pass)
first fitted layout                272 +       9.2 to 40%   --         2,807 at 40%
(``runs/gr-estimate.rst``)         1,043 nbrs  (release:
                                               9.6)
second fitted layout (below)       118 +       24.2         21.7       1,321; 114
                                   393 nbrs
=================================  ==========  ===========  =========  ===========

Neither a fifth of the nets nor a fifth of the violations made either of
the first two passes much shorter: a route of the ECO's changed nets costs
about 40 to 45 minutes on this die, and the ECO stage saves that time only
if it routes nothing.

The change
----------

Global route (``flow/dpd/route.tcl``, commit ``319ffbe``)
   The estimate with the layer values fitted to the top's extraction
   (``runs/gr-estimate.rst``) comes back, with its second setup repair
   after the reroute. A last repair follows on the rerouted estimate:
   slew with a margin of 25% and hold with the allowance, then one more
   incremental route. On the first fitted layout (from ``c5295f3``), the
   stage's last estimate still read 30 pins over the slew limit, which the
   first repair had met before the hold buffers and the reroutes changed
   their nets, and two tile inputs at -6.7 ps of hold. Its extraction read
   the loads of nets over 30 um at a median of 1.11 and a 99th percentile of
   1.29 times their estimated slew: an estimate within 240 ps (25% under
   320) extracts within 310. The memories' clock pins now share the tiles'
   20 ps hold allowance: the estimate read the capture buffer's inputs a
   median of 10.8 ps (at most 22.8) above their extraction, and six of
   them were under zero.

ECO check (``flow/dpd/eco_check.tcl``, commit ``ad61219``)
   A step between the clock step and the repair step holds the clock
   step's database to the sign-off bars on its own extraction, each with a
   guard: setup at SS and hold at SS and FF at least 1 ps (hold with the
   scan enable free, so that the shift paths count), every pin 10 ps or
   more under its slew limit and within its capacitance limit, no register
   clock pin over 60 ps at SS, and no port-register group over 20 um from
   its clock buffer. If every bar is met, the clock step's database is
   ``5_3_eco.odb``. If only setup or hold misses, the data paths of the
   missing endpoints get threshold-voltage swaps first: the kit's L, R and
   SL cells of one function and size have the same outline, pins and
   blockages (the three cell LEFs compared macro by macro differ in the
   implant layers alone, 212 of 212), so a swap changes no wire. Hold
   swaps L to R, keeping a swap only where the cell keeps 1 ps of setup;
   setup swaps R to L, keeping it only where the cell keeps 1 ps of hold;
   nothing is swapped to SL (the flow loads no SL cell). Commit
   ``a768c69`` adds slew: a pin within the slew guard gets its driver
   swapped from R to L, kept where the driver keeps 1 ps of hold and the
   slew comes down. If the bars are then met, the swapped database is
   ``5_3_eco.odb``; otherwise the repair step runs as before, on the clock
   step's database.

The check on a layout that misses
---------------------------------

On the first fitted layout's routed database and extraction (the build of
``c5295f3``), the check reported setup -5.1 ps at SS, hold -9.7 ps at FF,
and slew 141.9 ps over the limit at its worst with 75 pins over, and left
the database to the repair step, as it should: the repair step's own
setup and hold figures on that database were the same. With the slew bar left out (a
scratch copy of the script), its swaps took the setup and hold misses out:
three R-to-L swaps of repeaters into
``u_backsub.u_mac.u_lane_q.accumulator[45]`` and ``u_hub.phi[127]`` and
``[128]``, and eleven L-to-R swaps on hold paths into
tile 3, the capture buffer's address and data inputs (14 swaps, every
endpoint then at 1 ps or more).

The second fitted layout
------------------------

Built in a scratch build folder from commit ``319ffbe`` (global route) and
``ad61219`` (check), from release 1.1's clock tree (the tree stage ran
again for the clock buffer procedures' new dry run and wrote release 1.1's
``4_cts.odb`` byte for byte). Times are wall clock on this machine, with
the global route beside 4-thread scratch runs of the check for its first
30 minutes.

Global route, 64.4 minutes (release 1.1: 45.7)
   Routing took 17.2 minutes (22 congestion passes; release 1.1 14.1 and
   21). The first slew repair found 339 violations and put in 800 buffers
   in 560 nets (127 cells resized); setup repair found 44 endpoints; hold
   repair 646 endpoints and 87 buffers. After the reroute the estimate read
   -50.7 ps of setup; the second setup repair found 7 endpoints and
   resized 6 cells. The last repair found 95 slew violations (221 buffers
   in 189 nets) and 29 hold endpoints (34 buffers). The stage ended at
   -3.7 ps of setup (TNS -4.8 ps) and +7.3 ps of hold on the estimate, with
   one pin over the slew limit: ``hold13059/A`` at 321.6 ps, a hold buffer
   put in after the slew repair.

Detailed route, 57.5 minutes
   16,657, 2,212, 1,666, 12, 5 and 0 violations after its passes (release
   1.1: 16,489, 2,233, 1,678, 12, 3, 3, 0).

ECO check
   The clock step split nothing. The check read setup -10.8 ps at SS (two
   endpoints) and four pins over the slew limit (worst ``_45205_/B2`` at
   359.3 ps; ``_42992_/Y`` 337.1, ``_47918_/C2`` 320.8, ``hold13059/A``
   320.6), hold passing (FF +1.7 ps, SS +24.5), and left the database to
   the repair step. The three long pins are one-load nets of 89 to 99 um
   driven by INVx1, BUFx2 and BUFx3 cells: the global route's last
   estimate read them at 255 to 320 ps, 1.3 to 1.8 times under their
   extraction, and its last slew repair (25% margin) had left them.

ECO repair step
   Before repair: setup -10.8 ps at SS, hold +1.7 ps at FF. 8 slew
   violations (2 buffers, 1 cell resized), one repeater on a slow wire,
   one clock buffer beside ``clk_macro_18``'s slow register clock pins
   (the step's own 50 ps rule; the check's bar is 60), 2 setup endpoints
   (2 threshold-voltage swaps) and 50 hold endpoints under its 10 ps margin
   (53 hold buffers): 60 cells changed, 118 nets and 393 neighbour nets to
   route again, against release 1.1's 583 cells, 1,129 and 1,417. Its
   incremental route took 51.8 minutes: passes of 24.2 and 21.7 minutes
   (1,321 and 114 violations after them) and six short ones, to 0
   violations. The whole ECO stage took 60 minutes (release 1.1: 58.4), on
   a tenth of release 1.1's changed cells. It did not stop on DRT-1231.
   This layout's final database and GDS were built; it was not signed off.

DRT-1231 on the first fitted layout
   A scratch run of the router's pin access alone on that layout's ECO
   edits (``regressor_q[60]$_DFFE_PP_``, the pin that the route stopped
   on) gave its scan-enable pin one preferred access point, as on the
   database before the edits. The router raises DRT-1231 in a region's
   worker when none of a pin's access points lies inside the region's
   box, so the stop depends on where the regions' edges fall against the
   pin, not on the pin having no access point. Not mended.

The check with slew swaps on the same database
   With faster drivers for slew (commit ``a768c69``, a scratch copy run on
   this layout's database and extraction), the check swapped ``place8429``
   (BUFx2) and ``place8436`` (BUFx3) from R to L, taking ``_45205_/B2`` to
   314.3 ps and ``_47918_/C2`` to 294.4 ps, and three repeaters from R to L
   on the setup paths, which then passed. Two pins stayed over the limit
   (worst 17.1 ps over: ``_42992_/Y``, an INVx1 of the L flavour already,
   and the hold buffer's input); the SL cells are not loaded by the flow,
   so no faster flavour was left.

The third fitted layout (stopped after its global route)
--------------------------------------------------------

Commit ``a768c69`` changes the global route's last repair (hold first,
slew last, wires cut at 80 um instead of 150) and prints the wall clock at
each step. Built in another scratch build folder from release 1.1's clock
tree, beside the end of the second layout's ECO route for its first 35
minutes, the stage's steps took:

==========================================  =========  ====================
step                                        minutes    result
==========================================  =========  ====================
pin access                                  5.8        (beside the ECO
                                                       route, 15 threads)
global route, 22 congestion passes          18.0
slew repair (20% margin, 150 um)            13.8       339 violations, 800
                                                       buffers in 560 nets
setup repair                                0.6        44 endpoints
hold repair (with the allowance)            17.0       646 endpoints, 87
                                                       buffers
incremental route                           2.6
second setup repair, incremental route      0.7        7 endpoints
last hold repair                            1.2        26 endpoints, 31
                                                       buffers
last slew repair (25% margin, 80 um)        40.0       95 violations, 2,464
                                                       buffers in 2,099
                                                       nets
incremental route, reports, database        3.7
==========================================  =========  ====================

The stage took 103.4 minutes and ended far worse on its own estimate:
setup -95.0 ps (TNS -2,185 ps), hold -5.1 ps, and 30 pins over the slew
limit (worst ``wire15147/A`` at 383.6 ps), where the second layout's ended
at -3.7 ps, +7.3 ps and one pin. Cutting every wire at 80 um put in three
times the buffers of the first repair and moved the setup paths it crossed;
it is not the way to the long one-load nets. The layout was stopped before
its detailed route.

What is open
------------

- No layout built with the check is signed off, and the check has not yet
  passed a routed top on unchanged: on the second fitted layout it missed
  on two setup endpoints (which its swaps mended) and four long one-load
  nets over the slew limit (two of which no swap could bring under).
- The global route stage with the fitted estimate and its extra repairs
  takes 64 minutes against release 1.1's 46, most of the gain of an ECO
  stage without its route. Its slew repair (14 minutes) and hold repair
  (17) are the long steps after the router itself (18).
- The slews of long one-load nets read 1.3 to 1.8 times their estimate
  once extracted; a repair of them in the global route stage that the
  extraction would pass is not found (the 80 um cut made the stage 103
  minutes long and its setup -95 ps).
- The tiles' views set no slew limit on their input pins, so neither
  repair nor sign-off holds the top's wires into the tiles to one. On the
  signed-off layout (release 1.1's final database with the flow's own
  extraction of it, timed at SS by a scratch copy of the calibration
  script; its worst slacks, +6.0 ps setup at SS and +0.8 ps hold at FF,
  equal sign-off's) four tile inputs read over 320 ps, worst
  ``g_tile[2].u_tile/x_ext_i[3]`` at 413.1 ps; on the second fitted
  layout ``g_tile[4].u_tile/dir_phi_in[15]`` read 494.7 ps.
- The chain is back at release 1.1's (commit ``3eb1d3c``); taking the
  change back in is a revert of that commit.

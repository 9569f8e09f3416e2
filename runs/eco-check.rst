The ECO stage without its incremental route
===========================================

The clean run of release 1.1 spent 58 minutes in the top's ECO stage, 51
of them in its incremental detailed route (``runs/run-time.rst``). This
record gives why that route costs about as much whatever it routes, the
change that lets the routed top pass the ECO stage with every wire
unchanged, and the layout built with it.

Why the incremental route costs what it costs
---------------------------------------------

In an incremental run the router's first pass visits every region of the
die, and its later passes every region with a violation. The logs of three
ECO routes on the top:

=================================  ==========  ===========  =========  ===========
run                                nets        first pass   second     violations
                                   routed      (minutes)    (minutes)  after them
=================================  ==========  ===========  =========  ===========
release 1.1 (rt3 build)            1,129 +     22.6         24.0       6,844; 514
                                   1,417 nbrs
an earlier layout, no neighbours   1,119       19.9         20.3       1,616; 91
ripped up (stopped on DRT-1231
in its third pass)
first fitted layout                272 +       9.2 to 40%   --         2,807 at 40%
(``runs/gr-estimate.rst``)         1,043 nbrs  (release:
                                               9.6)
=================================  ==========  ===========  =========  ===========

Neither a quarter of the nets nor a fifth of the violations made either of
the first two passes much shorter: a route of the ECO's changed nets costs
about 40 minutes on this die, and the ECO stage saves that time only if it
routes nothing.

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
   nothing is swapped to SL. If the bars are then met, the swapped database
   is ``5_3_eco.odb``; otherwise the repair step runs as before, on the
   clock step's database.

The check on a layout that misses
---------------------------------

On the first fitted layout's routed database and extraction (the build of
``c5295f3``), the check reported setup -5.1 ps at SS, hold -9.7 ps at FF,
and slew 141.9 ps over the limit at its worst with 75 pins over, and left
the database to the repair step, as it should: the repair step's own
figures on that database were the same. With the slew bar left out (a
scratch copy of the script), its swaps took the setup and hold misses out:
three R-to-L swaps of repeaters into ``u_backsub...accumulator[45]`` and
``u_hub.phi[127]``, ``[128]``, and eleven L-to-R swaps on hold paths into
tile 3, the capture buffer's address and data inputs (14 swaps, every
endpoint then at 1 ps or more).

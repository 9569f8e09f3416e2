The top's global-route estimate fitted to its extraction
========================================================

Release 1.1's ECO stage put in 541 hold buffers at the tiles' inputs and
then spent 41 to 52 minutes routing them in (``runs/run-time.rst``,
sections Why the ECO stage has so much to do and The clean run of
61a67be). The hold buffers are there because the global-route estimate,
on which global routing repairs hold, read those endpoints 24 ps better
than the extraction of the routed top. This record finds where the
estimate misses, fits the estimate to the top's own extraction, and gives
the two layouts built with the fitted estimate. Neither reached a final
database, and the flow is back at release 1.1's global route (section The
flow after these runs); release 1.1 stays the signed-off layout.

Where the estimate misses
-------------------------

``flow/dpd/rc_sample.tcl`` on the release 1.1 build (commit ``61a67be``)
wrote, for each of its 52,516 signal and clock nets, the global route's
length on each layer and the wire capacitance and resistance of the same
net in the extraction of the routed top before its ECO stage
(``5_3_clock.spef``, whose nets are the global route's: the clock step
split no wire). A second pass read the routed database's own wire lengths
(a scratch script, not in the repository). What they show:

- The global route's M2 length is 1.7 times the router's (139 mm against
  81 mm over all nets; on M3 to M7 the two agree within 4%), most likely
  because the global route takes a short net's pins to the middle of their
  gcells, where the router connects them directly. With
  the kit's layer values, fitted on other designs, the estimate read the
  top's nets under 10 um 52% heavier in total than the extraction (median
  74%), nets of 10 to 30 um 12%, longer ones within 3%.
- The clock tree's channel nets carry less capacitance per micron
  extracted than the layer values say (``clknet_0_clk_regs``: 76 um on M4
  and M5, 0.12 fF/um extracted), and the long tap wires over the tiles
  more (``clk_split_3``: 0.22 fF/um). A layer value cannot tell the two
  apart.

The fit
-------

``flow/dpd/rc_fit.py`` fits each routing layer's capacitance and
resistance per micron of global route to the extraction by least squares
without a constant, the kit's own correlation method, with each net's
squared capacitance miss weighted by the inverse of its extracted
capacitance (unweighted, the fit follows the long nets and leaves the
short ones 39% heavy at the median). It writes ``flow/dpd/layer_rc.tcl``,
which ``flow/dpd/route.tcl`` reads after the kit's values, for the top's
global-route stage only; the tile's flow and every earlier stage of the
top keep the kit's values.

=====  ===========  ===========  ==========  ==========
layer  kit ohm/um   fit ohm/um   kit fF/um   fit fF/um
=====  ===========  ===========  ==========  ==========
M2     46.23        33.47        0.1845      0.0957
M3     36.33        37.68        0.1540      0.1292
M4     20.31        21.70        0.1894      0.1842
M5     19.30        19.33        0.1716      0.1500
M6     11.86        11.98        0.1761      0.2007
M7     12.53        12.20        0.1470      0.1594
=====  ===========  ===========  ==========  ==========

Estimated over extracted wire capacitance of the release 1.1 top (total,
median), from the file's header:

==================  ======  ==============  ==============
nets                count   kit             fit
==================  ======  ==============  ==============
signal, 0-10 um     38,797  1.515, 1.742    0.999, 1.093
signal, 10-30 um    5,336   1.118, 1.108    0.936, 0.902
signal, 30-100 um   5,774   1.024, 0.997    0.909, 0.875
signal, over 100    1,529   0.974, 0.955    0.977, 0.944
clock, 0-10 um      137     1.452, 1.532    0.943, 1.007
clock, 10-30 um     804     1.335, 1.365    0.890, 0.872
clock, 30-100 um    127     1.146, 1.167    1.033, 1.011
clock, over 100     12      1.110, 1.204    1.091, 1.103
==================  ======  ==============  ==============

Endpoint slacks, estimate minus extraction, on the same release 1.1 top
(``flow/dpd/estimate_slacks.tcl`` on its ``5_1_grt.odb`` with each set of
layer values and on ``5_3_clock.odb`` with its extraction, compared by
``flow/dpd/estimate_compare.py``; the lists hold the endpoints under 40 ps
of hold or 60 ps of setup slack):

=================================  =====================  =====================
endpoints                          kit (median, p10, p90)  fit (median, p10, p90)
=================================  =====================  =====================
hold at FF, tile inputs            +25.8, +10.5, +38.4    +15.0, +0.0, +24.0
                                   (146 endpoints)        (218)
hold at FF, the top's own          +0.7, +0.1, +1.6       -0.2, -1.0, +0.6
                                   (4,478)                (4,465)
setup at SS, the top's own         -19.2, -29.9, -11.0    -7.5, -27.5, +20.2
                                   (159)                  (128)
=================================  =====================  =====================

The extraction reads 212 tile inputs and 55 of the top's own endpoints
under the ECO stage's 10 ps hold margin. With the fit, the top's own
endpoints agree within about 1 ps; the tile inputs still read a median of
15 ps too well, the channel and tap wires above. So the hold repair at
global routing gives the tiles' clock pins a further 20 ps of hold
uncertainty (28 ps with the constraints' own 8), which covers the tile
inputs' miss to its 90th percentile above the 15 ps margin less the ECO
stage's 10; the allowance is set for that repair only and taken off after
it, and every later stage times with the constraints as they are.

Layouts built with the fit
--------------------------

Both ran in a scratch build folder that held the release 1.1 build's tile
and the top's databases to its clock tree, so the tile and the top to
``4_cts.odb`` are release 1.1's.

First layout (commit ``7d2b859``: the fit and the allowance)
   Global route, its congestion passes and their 0 overflow as in release
   1.1. Repair on the fitted estimate: 800 buffers in 560 nets for slew,
   capacitance and long wires (release 1.1: 857 in 589), 44 setup
   endpoints repaired (86), 510 hold endpoints found with the allowance
   (420 without) and 63 hold buffers put in (818). After the incremental
   route the estimate read -17.3 ps of setup, at ``scan_out[1]`` alone
   (-44.9 ps, at the tiles into ``u_hub.phi``), and -6.7 ps of hold at two
   of tile 3's inputs (+11.1 ps). Detailed route 61.6 min at 15 threads,
   0 violations after 7 passes (16,503 after the first). ECO stage on the
   extraction: setup -28.5 ps at SS (release 1.1: -50.0), hold -8.4 ps at
   FF (-29.2); 26 buffers in 49 nets for slew (20 in 37), 8 setup
   endpoints (23), 58 hold endpoints and 73 hold buffers (267 and 541),
   157 cells added, resized or moved (583), 281 nets and 1,081 of their
   neighbours to route again (1,129 and 1,417). Setup repair left
   ``scan_out[1]`` at -3.7 ps: the path from tile 1's scan output to the
   port runs through six repeaters, two of them driving 28 and 35 fF of
   long wire, and sizing alone could not recover it (with the last-gasp
   sizing as well: the same -3.7 ps, in a scratch session). The run was
   stopped in the ECO stage's incremental route, as this layout could not
   pass sign-off's slack.

Second layout (commit ``c5295f3``: and setup repair after the reroute)
   ``flow/dpd/route.tcl`` repairs setup once more on the rerouted estimate
   and routes what that changed; on the first layout's global route, in a
   scratch session, that repair took out one repeater of the
   ``scan_out[1]`` path and left the worst setup at +6.9 ps.

   Run with ``make dpd-final-reports`` from 17:33:49 UTC. Global route and
   repair 46.5 min (release 1.1: 45.7): the same first repair as the first
   layout, then one setup endpoint repaired after the reroute (one
   repeater taken out); at the end the estimate read +6.87 ps of setup,
   TNS 0, and -6.73 ps of hold at the two tile 3 inputs; 0 overflow.
   Detailed route 57.7 min at 15 threads, alone on the machine, 0
   violations after 7 passes (16,602 after the first). ECO stage on the
   extraction: setup -5.1 ps at SS, hold -9.7 ps at FF before repair
   (release 1.1: -50.0 and -29.2); 26 buffers in 48 nets for 51 slew
   violations, 3 setup endpoints repaired by sizing, 53 hold endpoints and
   70 hold buffers; 151 cells added, resized or moved, 272 nets and 1,043
   of their neighbours to route again, the repair step 2.5 min.

   The ECO stage's incremental route then stopped in its first pass, 9
   minutes in, with 2,807 violations at 40% of the die: ``[ERROR DRT-1231]
   Pin regressor_q[60]$_DFFE_PP_/SE does not have access point``. This is
   the failure that the rip-up of the changed cells' neighbours was put in
   for (``flow/dpd/eco.tcl``), on a flop that the rip-up's test for
   abutting cells did not reach. A scratch copy of the ECO script (not in
   the repository) that padded each of the 151 new or resized cells by one
   site on each side while legalising them (0 placement failures, 868
   neighbours' nets to route again) stopped on the same error at the same
   pin, 40% into the same first pass. Every cell within 2 um of the flop,
   in its row and the rows above and below, was already in the routed
   database before the ECO stage (read from ``5_3_clock.odb`` and the ECO
   stage's edits), and its scan-enable net kept its wires through the
   edits; so the flop's lost access point does not come from a new cell
   beside it, and its cause is not found. No
   final database was written, so this layout has no extracted timing
   after its ECO stage and no sign-off.

   Run time: the first pass of the incremental route ran at the pace of
   release 1.1's (40% of the die after 9 min 14 s, against 9 min 38 s,
   with 2,807 violations against 3,000), although it had about half as
   many nets to route again. That pass visits every region of the die
   and its violations come mostly from the rerouted neighbours, so a
   shorter ECO stage needs fewer neighbours rerouted, or none, as well as
   fewer hold buffers. The ECO stage's length on this layout is not
   measured.

The flow after these runs
-------------------------

Since neither layout reached a final database, commit ``34bbe8d`` puts
``flow/dpd/route.tcl`` and the global route's make rule back to release
1.1's, so that the flow builds release 1.1's layout again; the fit, its
sample, the slack comparison and their make target stay in the
repository, unused by the flow's chain. Taking the change back in is a
revert of that commit.

What is open
------------

- Neither layout with the fitted estimate is signed off; the second stops
  in the ECO stage's incremental route (DRT-1231). Release 1.1 (commit
  ``61a67be``) stays the signed-off layout.
- Whether the fitted estimate shortens the clean run is not shown: the
  ECO stage's repair shrank (70 hold buffers against 541, 151 cells
  against 583), but its incremental route's first pass did not get faster
  in the 9 minutes it ran.
- The allowance stands in for a part of the estimate's miss that a layer
  value cannot hold (clock channel nets against tap wires over the tiles).
  A clock tree balanced to the extracted skew would remove the miss at its
  cause; it changes the tree and everything after it.
- The fit comes from release 1.1's layout. A layout that moves much from
  it would be sampled and fitted again (``make dpd-layer-rc``).

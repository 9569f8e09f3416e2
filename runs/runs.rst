Runs
====

One row a run that decided something. Slack is at SS with the SDC's
uncertainty and 5% derates; up to placement with ideal clocks and placement
parasitics, after the clock tree with propagated clocks, and after detailed
routing with extracted parasitics (the project's report) or sign-off's own
extraction where the row says so.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold SS / FF (ps)
     - overflow
     - DRC
     - cell area (um²)
     - record
   * - ripple carries
     - tile
     - placement
     - -206
     -
     -
     - not run
     - not run
     -
     - tile-place.rst
   * - Kogge-Stone carries
     - tile
     - placement
     - +23.6
     - 0
     - +33.7 / -5.1
     - not run
     - not run
     - 6,002
     - tile-place.rst
   * - first top, parallel back-substitution
     - dpd
     - placement
     - -699
     -
     -
     - not run
     - not run
     -
     - first-synthesis.rst
   * - bands in series
     - dpd
     - placement
     - -49.5
     - -351.2
     - +17.4 / -5.1
     - not run
     - not run
     - 6,954
     - dpd-place.rst
   * - tile clock tree
     - tile
     - clock tree
     - +10.8
     - 0
     - +14.8 (both corners)
     - not run
     - not run
     -
     - tile-route.rst
   * - tile global route
     - tile
     - global route
     - -1.5
     - -1.5
     - +14.4 (both corners)
     - 0
     - not run
     -
     - tile-route.rst
   * - tile detailed route
     - tile
     - GDS
     - +112.0 (sign-off +28.7)
     - 0
     - -8.2 / -11.5 (sign-off +6.5)
     - 0
     - 0
     - 6,219
     - tile-route.rst
   * - tile hold ECO
     - tile
     - stopped in detailed route
     -
     -
     -
     -
     - 942,758 after pass 1
     -
     - tile-route.rst
   * - top on the routed tile's views
     - dpd
     - placement
     - -56.2
     - -739.9
     - +17.4 / -75.0
     - not run
     - not run
     - 6,962
     - dpd-route.rst
   * - top clock tree, taps by arrival
     - dpd
     - clock tree
     - -96.2
     - -5,321.7
     - +33.2 / -7.1
     - not run
     - not run
     - 7,377
     - dpd-route.rst
   * - top global route, pin layers 0.5
     - dpd
     - global route, stopped
     -
     -
     -
     - 56,288 after pass 1
     - not run
     -
     - dpd-route.rst
   * - top global route, pin layers 0.3
     - dpd
     - global route, stopped
     -
     -
     -
     - 28,298 after pass 1
     - not run
     -
     - dpd-route.rst
   * - trial, 45 um bank row
     - dpd
     - global route, one pass on the placed top
     -
     -
     -
     - 6,018 after pass 1
     - not run
     -
     - dpd-route.rst
   * - 45 um bank row, clock tree
     - dpd
     - clock tree
     - -150.2
     - -11,208
     - +14.7 (both corners)
     - not run
     - not run
     -
     - dpd-route.rst
   * - 45 um bank row, global route
     - dpd
     - global route
     - -185.4 before repair
     -
     - -33.2 before repair
     - 0
     - not run
     -
     - dpd-route.rst
   * - 45 um bank row, clock tree, scan enable held for setup repair
     - dpd
     - clock tree
     - -128.7 (-63.7 before hold repair)
     - -5,657.7
     - +14.7 (both corners)
     - not run
     - not run
     -
     - dpd-route.rst
   * - 45 um bank row, global route, scan enable held
     - dpd
     - global route (repair not finished)
     - -144.4 before repair
     -
     - -5.6 before repair
     - 0
     - not run
     -
     - dpd-route.rst
   * - 1,000 ps netlist, port groups and pads, global route
     - dpd
     - global route (stopped in hold repair)
     - -97.7 after setup repair (m_axis_tdata[47])
     - -724.9
     - -49.9 before repair
     - 0
     - not run
     -
     - dpd-final.rst
   * - 800 ps netlist, placement
     - dpd
     - placement
     - -50.7
     - -997.1
     - +17.4 / -72.5
     - not run
     - not run
     - 6,620 (place report)
     - dpd-final.rst
   * - 800 ps netlist, clock tree
     - dpd
     - clock tree
     - -28.8 (+10.8 before hold repair)
     - -972.8
     - +14.3 (both corners)
     - not run
     - not run
     -
     - dpd-final.rst
   * - 800 ps netlist, global route
     - dpd
     - global route
     - +4.1
     - 0
     - +7.5
     - 0
     - not run
     -
     - dpd-final.rst
   * - 800 ps netlist, detailed route, fill, GDS
     - dpd
     - GDS
     - +60.5 (project's report; its extraction not relied on)
     - 0
     - -50.1 / -33.6 (same report)
     - 0
     - 28 router violations
     - 7,295
     - dpd-final.rst
   * - top sign-off (not finished) and flat timing
     - dpd
     - sign-off
     - flat -210.3 (SS func)
     - -11,267.6 (flat)
     - flat -71.7 / -86.3; sign-off -9.3 FF
     - 0
     - drc not finished
     -
     - dpd-final.rst
   * - top sign-off to its end, first layout, corrected tile views
     - dpd
     - sign-off
     - -153.1 (sign-off)
     - 
     - -27.8 / -67.1 (sign-off)
     - 0
     - 12 drc markers, 28 router violations
     -
     - dpd-closure.rst
   * - second layout: lifted south row, moved M5 straps, tile clock drivers, new views; clock tree
     - dpd
     - clock tree
     - -25.1
     - -173.9
     - +14.9
     - not run
     - not run
     -
     - dpd-closure.rst
   * - second layout, global route
     - dpd
     - global route
     - -16.9
     - -31.9
     - +7.4
     - 0
     - not run
     -
     - dpd-closure.rst
   * - second layout, detailed route, fill, GDS
     - dpd
     - GDS
     - -65.6 (project's report, extracted)
     - -225.3
     - +2.1 / -8.3
     - 0
     - 2 router violations (M5 spacing)
     - 7,445
     - dpd-closure.rst
   * - make signoff, second layout (fresh clone of 92e67ca)
     - dpd
     - sign-off
     - -65.6 (sign-off); flat -78.9
     - -225.3
     - +2.1 / -8.3 (sign-off); flat -15.4 / -14.6
     - 0
     - drc pass; 2 routing spacing errors
     - 7,445
     - dpd-closure.rst
   * - third layout, tile, sign-off (commit b8dae35)
     - tile
     - sign-off
     - +16.1 (sign-off)
     - 0
     - +7.7 / +10.0 (sign-off)
     - 0
     - drc pass, lvs pass
     - 6,185.8
     - dpd-closure-classes.rst
   * - third layout, top, placement
     - dpd
     - placement
     - -57.3
     - -305.9
     - +17.5 / -42.9
     - not run
     - not run
     - 6,775
     - dpd-closure-classes.rst
   * - third layout, top, clock tree and repair
     - dpd
     - clock tree
     - -30.4
     - -642.2
     - +26.7 / +7.9
     - not run
     - not run
     - 7,127
     - dpd-closure-classes.rst
   * - third layout, top, global route and repair
     - dpd
     - global route
     - +4.6
     - 0
     - +9.6 (worst of both)
     - 0
     - not run
     -
     - dpd-closure-classes.rst
   * - third layout, top, ECO stage (clock step and repair), final
     - dpd
     - final, project's extraction
     - +1.2
     - 0
     - +11.5 / +5.6
     - 0
     - 0 router violations
     - 7,391
     - dpd-closure-classes.rst
   * - third layout, top, sign-off (SIGNOFF FAIL: ir, clocks, record)
     - dpd
     - sign-off
     - +1.2
     - 0
     - +10.7 / +5.7
     - 0
     - pass
     - 7,391
     - dpd-closure-classes.rst
   * - third layout, top, flat timing with the tiles' netlists
     - dpd
     - sign-off's netlists and parasitics
     - +3.6
     - 0
     - +33.4 / +9.8
     -
     -
     -
     - dpd-closure-classes.rst

Runs
====

One row a run that decided something. Slack is at SS with the SDC's
uncertainty and 5% derates, ideal clocks and placement parasitics. Overflow
and DRC count wait for global and detailed routing, which no run has reached.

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

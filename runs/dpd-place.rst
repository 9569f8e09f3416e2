Top-level placement at 1.0 GHz
==============================

Runs: ``make dpd-place`` on the full top level with the placed tile's
abstract views, then ``make dpd-check``.

Floorplan
---------

The outline is derived from the tile's LEF (75.6 x 138.24 um): six tiles,
five 12 um channels and two 3 um margins give 519.6 um, and two tile heights
with the 30 um bank row give 336.48 um, a ratio of 1.54. The notch is
259.8 x 168.24 um, cut from the rows and obstructed on every layer. Tiles
T2 to T7 stand R0 on the south row and T0, T1 stand MX above the bank row.
The factor banks are R0 beside the south tiles and MY beside T0 and T1, each
3 um from the centre of its tile's bank pins. The channels were 12.016 um
once, after track snapping; the check caught it and the script now corrects
it.

Result
------

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - cells (own logic)
     - 57,120, 6,954 um²
   * - macros
     - 8 tiles, 8 factor banks, 2 capture buffers, 88,289 um²
   * - row use
     - 18.6% (cells and macros fill 72.6% of the L)
   * - setup at SS, func
     - WNS -49.5 ps, TNS -351.2 ps
   * - setup at SS, shift
     - +5,463 ps
   * - hold SS / FF
     - +17.4 ps / -5.1 ps (capture buffers' write data, for the clock-tree stage)
   * - scan chains
     - 8, each through one tile, 907 to 908 top flops each, 7,262 in all

The worst paths are in the top's own logic: the basis multiplier's 18 x 6
partial products and carry chain (-49.5 ps, 24 gates) and back-substitution
from the quotient to the accumulator (-29 ps). An earlier run, before
back-substitution was rebuilt, had -699 ps there (a 43-gate ripple add in one
cycle). Paths between the SRAMs, the hub, the scheduler and the top's
registers meet with 69 to 580 ps to spare.

Weakness: the tile's Liberty views are written from the placed tile without
a clock tree, and their clock path (18.4 ns at SS, 8.8 ns at FF) makes every
path into or out of a tile meaningless at the top. Tile-boundary timing is
therefore not judged by this run; it needs views from the tile's clock-tree
or routed database.

``make dpd-check`` passes: notch empty, no cells in halos, no SRAM turned by
90 degrees, channels at most 12 um, pin edges, ``clk`` at the inner corner,
no signal shape above M7, and all eight chains traced. On a copy with one
bank turned R90, a buffer moved into the notch and T3 moved 4 um east it
failed five checks.

Not run: clock tree, routing, IR drop.

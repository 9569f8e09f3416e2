First synthesis and sizing
==========================

Runs: ``make tile-synth`` and ``make dpd-synth`` (the project's Yosys script,
LVT cells, slow corner), and per-unit synthesis of the top's units with the
same script at a 650 ps ABC target. Cells are counted without buffers and
ties, as the size check counts them.

.. list-table::
   :header-rows: 1

   * - level
     - estimate
     - measured
     - flops
     - area (um², before scan)
   * - tile
     - 24,000 cells, 4,300 um² with scan
     - 38,432 logic cells (40,124 in all)
     - 6,289
     - 5,532 (5,991 with scan)
   * - top's own logic, first full top
     - 18,000 cells
     - 70,469
     - 9,306
     -
   * - top's own logic, bands solved in series
     - 18,000 cells
     - 41,586 (47,189 in all)
     - 7,277
     -

The tile is larger than the estimate because of the 28-bit CORDIC datapath
(four guard bits, about 500 flops more), the 34-slot x store (1,360 flops),
the direction words carried along every stage (544 flops) and Kogge-Stone
carries, which cost 9% of the area and which the clock needs. The top's
first synthesis exceeded the locked size of 54,000 cells (1.5 times 36,000);
back-substitution was 25,000 of its cells. Solving the bands in series on
one lane brought it to 11,825 and the top to 41,586.

Per unit, before and after the back-substitution change:

.. list-table::
   :header-rows: 1

   * - unit
     - logic cells
   * - back-substitution
     - 25,035, then 11,825
   * - basis generator
     - 9,301
   * - direction hub
     - 8,793
   * - coefficients and output
     - 6,589
   * - scheduler
     - 5,129
   * - capture and control
     - 1,125

CORDIC_ITERATIONS
-----------------

N = 16 is kept. N = 14 and N = 15 miss the capture bound (the schedule's
estimates are 11,684 against 10,800 and 11,734 against 11,400), and every
iteration above 16 adds three CORDIC stages (six 28-bit adders and their registers) to every
tile, which moves the tile further from its 24,000-cell estimate. At N = 16
the workload measures 11,773 capture cycles.

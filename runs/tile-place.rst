Tile placement at 1.0 GHz
=========================

Runs: ``make tile-place`` on the full tile, first with the stock carry map,
then with Kogge-Stone carries; ``make tile-global-check`` and
``make tile-check-floorplan`` on the result.

First run
---------

After placement at SS the worst setup slack was -206 ps. The 28-bit CORDIC
adders had come out of Yosys as ripple chains of 22 MAJx2 cells at 36 ps
each, and ABC kept them because its 1,000 ps target looked met without
wires. The carry structures were compared on the netlist before placement:

.. list-table::
   :header-rows: 1

   * - carry map
     - slack before placement
   * - ripple (stock)
     - -191 ps
   * - Sklansky
     - -187 ps
   * - Han-Carlson
     - -51 ps
   * - Kogge-Stone
     - +107 ps, 9% more area

Repair had also resized a fixed slice flop, which broke legality, so
placement now keeps the scan flops at their size.

Result
------

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - outline
     - 75.6 x 138.24 um (first estimate 62 x 116 um)
   * - utilization
     - 60.1% of the core, taps aside
   * - cells
     - 39,933 and 1,514 taps, 6,002 um²
   * - SLVT share
     - 0%
   * - setup at SS, ideal clock
     - WNS +23.6 ps, TNS 0
   * - hold at SS / FF
     - +33.7 ps / -5.1 ps (``fac_wdata``, the bank's hold budget)
   * - slice registers on their sites
     - 3,322 of 3,322

Worst paths: ``op_read_slot`` into the x store's operand registers (+23.6 to
+55 ps, 10 to 13 cells: the 300 ps input budget, 60 ps of wire from the north
edge and the slot decode) and the sign steering of CORDIC B and C (+41 to
+55 ps: direction fan-out, 28 XORs and the adder).

The CI check on the global placement first found 2,984 supply pins of port
and repair buffers off the supply nets; both placement stages now end with
``global_connect``, and the check passes. The floorplan and scan check
follows the chain through buffer trees and finds 6,289 of 6,289 scan flops
between ``scan_in`` and ``scan_out``; on the database before stitching it
fails with 377 misses. The slice check fails with one register moved by
0.54 um.

Not run: clock tree, hold repair, routing.

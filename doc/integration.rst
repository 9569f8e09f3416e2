Feldkirch-DPD integration notes
===============================

This page is for you if you place the ``dpd`` macro in the transmit chip. The
macro is an L: a bounding box of 519.6 x 366.48 um with its northeast quarter
(259.8 x 183.24 um, from x = 259.8 um and y = 183.24 um) left free for the
transmit datapath. The outline is the first one derived from the placed tile
and is fixed at RTL freeze, which has not been declared yet.

Pins
----

.. list-table::
   :header-rows: 1

   * - pins
     - edge
     - note
   * - ``s_axis_``
     - notch, west edge (x = 259.8 um)
     - ``s_axis_tdata`` runs up the edge from the inner corner
   * - ``m_axis_``
     - notch, south edge (y = 183.24 um)
     - near the inner corner
   * - ``clk``, ``rst_n``
     - notch, west edge
     - ``clk`` 1 um from the inner corner
   * - ``scan_en``, ``scan_in[7:0]``, ``scan_out[7:0]``
     - south edge of the die
     - each chain's pins in the channel nearest its tile

Signal pins and routing stay on M1 to M7. The notch is free of cells, wires
and supply shapes on every layer, so the transmit datapath can be placed and
routed there without a keep-out of its own.

Timing at the ports
-------------------

Both streams are timed from the mean clock arrival at the macro's port
registers, with a BUFx2 driver and a 4 fF load.

.. list-table::
   :header-rows: 1

   * - ports
     - budget inside the macro
   * - ``s_axis_tdata``, ``s_axis_tvalid``, ``s_axis_tuser``, ``m_axis_tready``, ``rst_n``
     - input delay 400 ps (you may use the other 600 ps)
   * - ``s_axis_tready``, ``m_axis_tdata``, ``m_axis_tvalid``, ``m_axis_tlast``, ``m_axis_tuser``
     - output delay 450 ps
   * - scan ports, mode ``shift`` at 100 MHz
     - 4,000 ps in and out

``clk`` is the only clock. ``rst_n`` is synchronous and must be held low for
at least four rising edges.

Power
-----

The supply mesh is on M8 and M9. The macro expects bumps on both rails in a
25 um checkerboard with 16 um pads, so that the bumps of each rail are 50 um
apart, over the whole L and not over the notch: 227 bumps in all. Each bump
feeds the M9 straps under its pad along their length, not at one point,
because a single feed point a bump has measured near 2.7% of drop at this
power density, against the top level's 2% share of the 3% budget. The tile's
share is 1%. ``flow/dpd/bumps.tcl`` writes the bump list and its feed points
(``build/dpd/reports/bumps.txt``).

For IR analysis, count 3 mW for each capture buffer and 1.5 mW for each
factor bank. The macro's own power has not been measured yet: no run has
reached the routed database.

Feldkirch-DPD integration notes
===============================

The top level ``dpd`` (module ``dpd_top``) is the predistortion adaptation
engine of one transmit chain, a hard macro with eight rotation tiles and ten
SRAMs on an L-shaped outline. Its northeast quarter is left free for the
transmit datapath, which meets both streams on the two edges of that notch.
This page gives what you need to place and connect the macro in the chip.

Measured figures on this page are those of the top's fourth layout as
finished by the ECO stage of commit 73af880, unless a section or row names
another run. Synthesis, placement, the clock tree and global and detailed
routing of that layout are those of the flow of commit 4566174 (synthesis
to clock tree by that of c15e587 and global route by that of 89dbf4d, whose
files are unchanged at 4566174), on the RTL of 666fbbb and the signed-off
tile, which was laid out at b8dae35. Commit 73af880 changes only the ECO
stage's repair step, which puts a repeater halfway along each long load wire
still over 300 ps of slew. The top was signed off with
``signoff run signoff/dpd.toml --out build/signoff/dpd8 -j 13 --record``
(report ``build/signoff/dpd8/report.json``), and the tile with
``signoff run signoff/tile.toml`` (report
``build/signoff/tile5/report.json``). The outline, the pins, the straps and
the scan chains were read from the top's final database
(``build/dpd/6_final.odb``, DEF and GDS).

Both levels read SIGNOFF PASS: the tile with every check passed, the top
with 29 checks passed and antenna, frozen, rebuilt, faults and record not
applicable. Both were first built and signed off in steps; release 1.0
(commit ``217d368``) then rebuilt the same layouts in one clean ``make
signoff`` from an empty build folder and signed both levels off at the
release bars with the same figures (run record Release 1.0, section
The same layout as the signed-off one), and release 1.1 (commit
``61a67be``, the same layout built by a faster arrangement of the flow)
did so again (run record Release 1.1). The hand-off
views of this layout are in ``build/views/`` (section Hand-off views).

Outline
-------

The origin is the die's southwest corner. ``flow/dpd/floorplan.tcl`` sizes
the die from the tile's outline: six tiles, five 12 um channels and two 3 um
margins across, two tiles and two 45 um strips up. The outline is therefore
not fixed, and it moves whenever the tile's outline moves. The figures below
are those of the fourth layout, whose tile is 75.168 x 138.24 um
(6 x 75.168 + 5 x 12 + 2 x 3 = 517.008 um, 2 x (138.24 + 45) = 366.48 um).
They match the top's final database and the die area that sign-off read,
they are the same as in the third layout, and they meet the specification's
limit. The second layout's tile was 75.6 um wide, and its die
519.6 x 366.48 um with a notch from x = 259.8 um.

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - bounding box
     - 517.008 x 366.48 um, 189,473.1 um² (limit 190,424 um²)
   * - notch, the northeast quarter
     - 258.504 x 183.24 um, from x = 258.504 to 517.008 um and y = 183.24 to 366.48 um
   * - inner corner of the notch
     - (258.504, 183.24) um
   * - area of the L
     - 142,104.8 um²
   * - orientations
     - R0, MX, MY or R180. ASAP7 has fins and gates in one direction only, so the macro cannot be turned by 90 degrees

Notch and keep-outs
-------------------

The notch belongs to the transmit datapath, and the macro puts nothing in it.
The counts below were read from the fourth layout's final database, DEF and
GDS with OpenROAD, a DEF reader and KLayout. A shape that only touches the
notch's edges is not counted.

.. list-table::
   :header-rows: 1

   * - object
     - in the notch
   * - cells
     - 0 of 1,452,975 instances
   * - signal wires
     - 0 of 1,803,890 route points of the final DEF, and no segment crosses it
   * - supply shapes
     - 0 of 162,493
   * - pins
     - 0, the stream pins end on the notch's edges from inside the L
   * - GDS shapes on mask layers
     - 0 in ``6_final.gds``, besides the die-area marker (235/0, the whole bounding box)

Inside its own database the macro keeps a placement blockage and a routing
obstruction on every layer from M1 to M9 and Pad over the notch, so that its
own placer and router stay out. These shapes must not reach the LEF view (see
Hand-off views).

The M9 straps stop 1 um short of the notch's south edge (at y = 182.24 um).
The last full-height pair ends at x = 254.6 um, 3.904 um west of its west
edge. The next strap (VSS, x = 256.2 to 257.8 um) lies within 1 um of that
edge, so it stops at y = 182.24 um as well. Over the L the macro uses every
layer from M1 to M9 (signals on M2 to M7, supply on M1, M2 and M5 to M9), so
no chip wire or cell may cross it.

Pins
----

Every signal pin is a 0.24 x 0.024 um rectangle that lies inside the L with
one end on its edge. The pins on the notch's west edge are on M4 and reach
from x = 258.264 to 258.504 um. Those on the notch's south edge are on M5 and
reach from y = 183.0 to 183.24 um, and those on the die's south edge are on
M5 from y = 0 to 0.24 um. Positions are pin centres in the fourth layout,
placed by ``flow/dpd/pins.tcl`` and read from its final DEF. Every signal pin
is where it was in the third layout. Both stream buses run in bit order, bit 0
nearest the inner corner.

The budget is the input or output delay of the constraints
(``constraints/dpd_func.sdc`` and ``constraints/dpd_shift.sdc``), the part of
the cycle that is left to the chip. Every minimum delay is 0 ps. The
constraints drive every input with a BUFx2_ASAP7_75t_R and load every output
with 4 fF.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - edge
     - layer
     - position (um)
     - budget, func (ps)
     - budget, shift (ps)
   * - ``clk``
     - in
     - notch west
     - M4
     - y = 184.24
     - clock, period 1,000
     - clock, period 10,000
   * - ``rst_n``
     - in
     - notch west
     - M4
     - y = 185.24
     - input 400
     - input 4,000
   * - ``s_axis_tvalid``
     - in
     - notch west
     - M4
     - y = 186.25
     - input 400
     - input 4,000
   * - ``s_axis_tuser``
     - in
     - notch west
     - M4
     - y = 187.26
     - input 400
     - input 4,000
   * - ``s_axis_tready``
     - out
     - notch west
     - M4
     - y = 188.22
     - output 450
     - output 4,000
   * - ``s_axis_tdata[127:0]``
     - in
     - notch west
     - M4
     - y = 190.24 (bit 0) to 364.48 (bit 127), 1.34 to 1.39 apart
     - input 400
     - input 4,000
   * - ``m_axis_tvalid``
     - out
     - notch south
     - M5
     - x = 259.50
     - output 450
     - output 4,000
   * - ``m_axis_tready``
     - in
     - notch south
     - M5
     - x = 260.32
     - input 400
     - input 4,000
   * - ``m_axis_tlast``
     - out
     - notch south
     - M5
     - x = 261.08
     - output 450
     - output 4,000
   * - ``m_axis_tuser``
     - out
     - notch south
     - M5
     - x = 261.90
     - output 450
     - output 4,000
   * - ``m_axis_tdata[63:0]``
     - out
     - notch south
     - M5
     - x = 262.72 (bit 0) to 313.12 (bit 63), 0.77 to 0.82 apart
     - output 450
     - output 4,000
   * - ``scan_en``
     - in
     - die south
     - M5
     - x = 260.51
     - input 400, held at 0
     - input 4,000, held at 1
   * - ``scan_in[7:0]``
     - in
     - die south
     - M5
     - x = 80.70 to 433.31, see Scan
     - input 400
     - input 4,000
   * - ``scan_out[7:0]``
     - out
     - die south
     - M5
     - x = 81.71 to 434.32, see Scan
     - output 450
     - output 4,000
   * - ``VDD``, ``VSS``
     - inout
     - whole L
     - M9
     - straps, see Power
     -
     -

Bits 63:58 of ``m_axis_tdata`` are driven to 0 by tie cells, because no beat
uses them (interface specification, section Output stream).

A budget counts from the clock edge at the macro's registers, not at its
``clk`` pin. The constraints take as reference the register whose clock
arrives nearest the registers' mean (see Clocking). An input budget of 400 ps
lets your logic deliver the data up to 400 ps after that edge, and the macro
uses the remaining 600 ps less the uncertainty. An output budget of 450 ps
leaves your logic 450 ps from the pin to its register.

The worst slack at each port group in the final sign-off, mode
func, is below (from the timer's table of endpoints in
``build/signoff/dpd8/timing/func``). For an output it is the slack of the
port itself. For an input it is the worst slack of the registers whose worst
path starts at that input. A blank means that the input is the worst start of
no register.

.. list-table::
   :header-rows: 1

   * - ports
     - setup at SS (ps)
     - hold at FF (ps)
   * - ``s_axis_tdata``
     - +260.8
     - +9.7
   * - ``s_axis_tvalid``
     -
     - +18.7
   * - ``s_axis_tuser``
     - +299.8
     - +27.5
   * - ``s_axis_tready``
     - +218.4
     - +65.9
   * - ``m_axis_tdata``
     - +33.4
     - +40.2
   * - ``m_axis_tvalid``
     - +351.7
     - +53.1
   * - ``m_axis_tready``
     - +46.7
     - +15.4
   * - ``m_axis_tlast``, ``m_axis_tuser``
     - +309.2, +298.0
     - +78.9, +85.7
   * - ``rst_n``
     - +335.5
     - +18.0
   * - ``scan_in``, ``scan_out``
     - +199.6, +17.4
     - +17.2, +73.6

Clocking
--------

``clk`` is the only clock. No clock is generated inside the macro, and no
port belongs to another clock. The chip gives it 1.0 GHz in the functional
mode ``func`` and at most 100 MHz in the scan shift mode ``shift``.

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - period
     - 1,000 ps in ``func``, 10,000 ps in ``shift``
   * - uncertainty
     - setup 30 ps, hold 8 ps, in both modes (also in ``signoff/dpd.limits.toml``)
   * - on-chip variation
     - cells and wires derated by 5% early and late, the SRAMs by 10%
   * - entry
     - on M4 at the notch's inner corner, 1 um north of it
   * - clock gates
     - ICG cells whose test enable is ``scan_en``

The insertion delay is the mean clock arrival at the top's 7,310 registers,
counted from the ``clk`` pin. The port registers (233) lie close to it, which
is what the budgets rely on. Sign-off allows a port register 50 ps from the
mean, and the farthest, ``u_hub.theta[349]`` at every corner, is 44.5 ps
late at SS.

.. list-table:: Insertion delay, final sign-off of the fourth layout (signoff run signoff/dpd.toml, report build/signoff/dpd8/report.json)
   :header-rows: 1

   * - corner
     - insertion delay (ps)
     - port registers, farthest from the mean (ps)
     - reference register of the budgets
   * - SS, 0.63 V, 100 C
     - 489.5
     - 44.5
     - ``u_coefficients.beat_data[50]``
   * - TT
     - 367.0
     - 36.8
     - ``u_backsub.u_mac.u_lane_i.accumulator[12]``
   * - FF
     - 297.5
     - 32.1
     - ``u_hub.phi[91]``

Balance your tree so that the macro's ``clk`` pin is clocked earlier than your
registers on the two streams by the insertion delay of the corner. The
Liberty views state the earliest and the latest clock arrival over every
clocked pin, the tiles' registers included, as the minimum and maximum
clock-tree-path arcs of ``clk``, and the mean lies between the two.
No register clock pin is above the 60 ps limit at TT. The worst of the 7,310
is 32.1 ps (``u_capture.beat_data[10]``).

Reset
-----

``rst_n`` is active low and synchronous to ``clk``. Drive it from a register
on ``clk``, because it is timed as a data input with a 400 ps budget. ``clk``
must run while ``rst_n`` is low.

Hold ``rst_n`` low for at least two rising edges of ``clk`` (interface
specification, section Reset). The macro registers the reset twice on its way
to the tiles, so the tiles see it from the third edge, and the top level must
not leave reset before the tiles' registers that it reads have been cleared.
The tiles' valid bits run on the free clock, so they clear even while a
tile's pipelines are gated off. The bench cases hold the reset for four
edges and pass under sign-off. The random-start check (``make reset-random``)
holds it for four and for two edges from randomized registers, and the
four-state run (``make reset-x``) starts from unknown values.

While the reset acts, ``s_axis_tready`` and ``m_axis_tvalid`` are 0. After
every reset the macro sends the reset set of coefficients as update 0, 32
coefficient beats and one status beat, so the actuator always ends up with
the same coefficients as the macro. The interface specification, section
Reset, gives the exact cycles.

Power
-----

The macro has one supply domain, ``VDD`` and ``VSS``, with no power switches.
The mesh is on M8 (horizontal) and M9 (vertical) above the grid of the lower
layers (``flow/dpd/pdn.tcl``).

.. list-table::
   :header-rows: 1

   * - layer
     - width (um)
     - pitch of a pair (um)
     - use
   * - M1, M2
     - 0.018
     - 0.54
     - cell rails
   * - M5
     - 0.12
     - 5.4
     - straps, also to the SRAMs' M4 pins
   * - M6
     - 0.288
     - 10.8
     - straps, also to the tiles' M5 pins
   * - M7
     - 0.544
     - 21.6
     - straps
   * - M8, M9
     - 1.6
     - 6.4
     - mesh, half of each layer covered

The supply pins are the M9 straps, 81 of each rail, alternating VDD and VSS
every 3.2 um. In the fourth layout the 40 western straps of each rail run
the full height (y = 0 to 366.48 um), and the 41 from x = 256.2 um eastward
end at y = 182.24 um. The database also marks as supply pins the ends of the
M1, M2, M6 and M8 straps on the die's west edge, and the last 0.04 um of
every M9 strap at the die's south and north edges.

Bumps
~~~~~

The IR analysis assumes the following bumps over the L. Place the chip's bumps
the same way, because a single feed point a bump measured near 2.7% of drop at
this power density.

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - pattern
     - checkerboard of VDD and VSS at a 25 um pitch, so that each rail's bumps are 50 um apart in a row or column
   * - pad
     - 16 um square
   * - grid
     - 21 columns by 15 rows centred on the bounding box, the first bump (VDD) at (8.504, 8.24) um
   * - over the notch
     - none: every bump whose pad would reach into the notch is left out (88 places)
   * - bumps
     - 227 in all, 114 VDD and 113 VSS
   * - feed
     - each bump feeds the M9 straps of its rail under its pad along their length, at points 4 um apart
   * - feed points
     - 1,565 on VDD and 1,530 on VSS

``flow/dpd/bumps.tcl`` (run by ``make dpd-floorplan``) writes the bump list to
``build/dpd/reports/bumps.txt`` and the feed points to
``signoff/dpd.power.toml``, which sign-off reads. The bumps of the fourth
layout are those of the third. The drop and current figures below come from
the final sign-off of the fourth layout (report ``build/signoff/dpd8/report.json``),
which fed the grid at these 1,565 and 1,530 points.

Current
~~~~~~~

The power check of the final sign-off gives 265.8 mW at SS (0.63 V,
100 C) in the bench run ``workload`` at 1.0 GHz, with activity from a run
without cell delays, so glitch power is left out. At 0.63 V each rail
carries 422 mA, about 3.7 mA a bump. The parts below are summed from
the check's table of instances.

.. list-table::
   :header-rows: 1

   * - part
     - power (mW)
     - current per rail (mA)
   * - eight tiles, 22.11 mW each (the tile's own sign-off, report ``build/signoff/tile5/report.json``)
     - 176.9
     - 280.8
   * - ten SRAMs: their Liberty views give 50.2 mW, and the specification's 3 mW a capture buffer and 1.5 mW a factor bank add 18.0 mW
     - 68.2
     - 108.2
   * - the top's own cells
     - 20.7
     - 32.9
   * - total
     - 265.8
     - 421.9

Drop budget
~~~~~~~~~~~

The static drop may reach 3% per rail in all, counted from ideal bumps, and
the levels share it because their drops add. Drop in the package and in
the chip's own bump connection is yours.

.. list-table::
   :header-rows: 1

   * - level
     - share
     - at 0.63 V
     - measured
   * - top, from the bumps to the tiles' and SRAMs' pins and the top's cells
     - 2%
     - 12.6 mV
     - 1.58% on VDD (9.96 mV, at bank 1) and 1.28% on VSS (8.06 mV, at the buffer ``place8123`` at (367.6, 141.5) um), passes (final sign-off of the fourth layout, report ``build/signoff/dpd8/report.json``)
   * - each tile, from its M5 supply pins to its cells
     - 1%
     - 6.3 mV
     - 0.32% on VDD (2.04 mV) and 0.21% on VSS (1.31 mV), passes (the tile's sign-off, report ``build/signoff/tile5/report.json``)

Both levels are within their shares. Added, their worst drops come to 1.90% on
VDD and 1.49% on VSS, within the 3%.

Scan
----

Scan is full. Every flop is a scan flop (SDFH), and the macro has eight
chains. Chain k enters on ``scan_in[k]``, threads its share of the top's
7,310 flops (``flow/dpd/scan_stitch.tcl``, reported in
``build/dpd/reports/scan_chains.txt``), continues through the 6,285 flops of
tile k and leaves on ``scan_out[k]``, which the tile drives. The chains and
pins below are those of the fourth layout, the same as in the third. Each
stage shifts through the flop's inverting output, so a chain with an odd
number of stages inverts.

.. list-table::
   :header-rows: 1

   * - chain
     - top flops
     - length
     - polarity
     - ``scan_in`` x (um)
     - ``scan_out`` x (um)
     - channel of the south row
   * - 0
     - 913
     - 7,198
     - not inverting
     - 80.70
     - 81.71
     - T2 and T3
   * - 1
     - 914
     - 7,199
     - inverting
     - 82.67
     - 83.68
     - T2 and T3
   * - 2
     - 914
     - 7,199
     - inverting
     - 84.68
     - 85.69
     - T2 and T3
   * - 3
     - 914
     - 7,199
     - inverting
     - 86.70
     - 87.71
     - T2 and T3
   * - 4
     - 913
     - 7,198
     - not inverting
     - 256.52
     - 257.48
     - T4 and T5
   * - 5
     - 914
     - 7,199
     - inverting
     - 258.49
     - 259.50
     - T4 and T5
   * - 6
     - 914
     - 7,199
     - inverting
     - 431.34
     - 432.30
     - T6 and T7
   * - 7
     - 914
     - 7,199
     - inverting
     - 433.31
     - 434.32
     - T6 and T7

``scan_en`` stands in the channel between T4 and T5. To shift, hold
``scan_en`` at 1 and clock ``clk`` at up to 100 MHz. The mode ``shift``
(``constraints/dpd_shift.sdc``) times exactly that, with a 4,000 ps budget on
every port. With ``scan_en`` at 0 the macro is in mode ``func``, which also
times a capture cycle. No other test mode is constrained, and the project
delivers no test patterns.

``make scan-shift-dpd`` shifts 15,422 cycles through every chain of the final
netlist, from a random and from an all-ones start. On the final netlist of
the fourth layout (``tests/scan/scan_check.py``, as ``make scan-shift-dpd``
runs it, on ``build/dpd/6_final.v``, 1,593 s) all eight chains passed with
the lengths and polarities above. In the final sign-off the shift-mode
setup slack is +5,446.7 ps at SS and the
hold slack +0.8 ps at FF. The hold path is the one of ``func`` at FF, from
``u_coefficients.beat_data[9]`` into the scan input of
``u_coefficients.beat_data[33]``.

Hand-off views
--------------

``make views`` writes the hand-off views into ``build/views/``. The views of
the signed-off layout were written from the top's final database and the
signed-off tile with the flow's stage rules held off
(``make -j2 views-check VIEWS_STAGES= VIEWS_DIR=build/views``), and every
read-back passes (run record ``runs/views.rst``, section The signed-off
layout). Every port arc of the top's Liberty lies within 0.5 ps of the
routed top, at each corner. The views contain the following.

.. list-table::
   :header-rows: 1

   * - view
     - content
   * - GDS
     - ``dpd_top`` with the tile's and the standard cells' layouts merged, filler cells included, and no mask shape in the notch. The kit's SRAM models have no layout, so the ten SRAM cells (``fakeram_256x128``, ``fakeregfile_64x64``) are empty and must be filled with real layouts in the chip. The die-area marker (235/0) is the bounding box, not the L. The floorplan's placement blockage over the notch is left out. The second layout's ``6_final.gds`` carried it on 31/0 (no layer of the kit), and the fourth layout's ``6_final.gds`` has no 31/0 shape.
   * - LEF
     - ``MACRO dpd_top``, ``CLASS BLOCK``, ``SIZE 517.008 BY 366.480``, the 218 signal pins of the pin table with their layers and rectangles, VDD and VSS as the M9 straps (202 shapes each, the 0.04 um end pieces included), and 28 obstruction shapes over the L only, on M1 to M9. The abstract check finds none of its 650 shapes in the notch.
   * - Liberty, SS, TT and FF
     - two libraries a corner for the cell ``dpd_top``, ``dpd_top_SS.lib`` for max paths and ``dpd_top_SS_early.lib`` for min paths (SS as an example). Both hold setup and hold arcs of every input against ``clk``, clock-to-output arcs of every output, the earliest and latest clock arrival as minimum and maximum clock-tree-path arcs of ``clk``, and pin capacitances. The late library gives the latest clock-to-output and the early library the earliest, so you must read both, in OpenSTA with ``read_liberty -max`` and ``read_liberty -min``. Each is written from the final database with its extracted parasitics read back, the tile's view of the same corner and the SRAMs' typical views, and it carries no derates. The writer gives no power data, so the power figures are those of this page.
   * - netlist
     - the routed netlist of ``dpd_top`` with its eight ``dpd_tile`` and ten SRAM instances, and the tile's own routed netlist. Filler cells are physical only (the flow's ``6_final.v`` holds about 1.4 million of them) and need not be in it.
   * - SPEF, one a corner
     - the extracted top-level nets of the final database. The tiles' nets are in the tile's own SPEF. The kit has one set of extraction rules, so every corner's SPEF is the same extraction (the final sign-off reads 120.8 pF of wire at SS, TT and FF).
   * - SDC, one a mode
     - ``func`` and ``shift``, with the clock, uncertainty, derates, drivers, loads and budgets of this page. The repository's constraints ask the sign-off tool's SDC procedure ``at_mean_arrival`` at run time for the register nearest the mean clock arrival, so the hand-off SDC must name a reference register itself in order to read without that tool (sign-off chose the three of the Clocking table, one a corner).

A trial abstract written straight from the second layout's final database
with OpenROAD's ``write_abstract_lef`` shows two faults that the LEF view must
avoid. It copies the notch's own obstructions on M1 to M9 and Pad, and with
``-bloat_occupied_layers`` (as the tile's view is written) it covers the whole
bounding box, notch included, on every layer. The kit's technology LEF defines
no OVERLAP layer, so the LEF can show the L only through its obstructions. A
placer that blocks a macro's whole ``SIZE`` keeps cells out of the notch, and
the chip must then open the notch to its placer itself. This has not been
tried.

In the second and third layouts the M9 straps, and with them the GDS and the
LEF pins, began 0.009 um below the die's south edge (y = -0.009 um), and the
third layout's trial views (``build/views-3``) carry that overhang. Those
views must be clipped to the outline, or you must allow for it. In the fourth
layout the M9 straps end on the die's edges (y = 0 and 366.48 um) in the
final DEF and in ``6_final.gds``, whose shapes all lie within the bounding
box.

Estimates on typical-only SRAM views
------------------------------------

``fakeram_256x128`` (capture buffers) and ``fakeregfile_64x64`` (factor
banks) have typical Liberty views only. The flow uses them at every corner
with a 10% derate. The following figures rest on them and are estimates:

- Setup and hold at SS and FF of every path into or out of an SRAM, and the
  banks' minimum period. In the final sign-off the worst of them
  are bank 7 into the back-substitution multiply-accumulate (setup +88.9 ps
  at SS), bank 2 into tile 2 (hold +16.4 ps at SS, the macro's worst hold at
  SS) and the capture unit into capture buffer 1 (hold +10.3 ps at FF).
- The clock arrival at the SRAMs' clock pins, by which their clock taps were
  placed.
- The SRAMs' 68.2 mW of the 265.8 mW, a quarter of the current per rail, and
  with it the static IR drop of both rails, worst on VDD at bank 1.

The worst port paths start or end at flops or at a tile's pins, and the
insertion delay counts flops only, so neither rests on these views.

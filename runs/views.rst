Hand-off views
==============

``make views`` writes the views that chip integration takes for both
levels: the top's into ``build/views/`` and the tile's into
``build/views/tile/``. The top's abstract (LEF) and timing views (Liberty)
are written from its final database by ``flow/views/``; the layouts,
netlists, the tile's views and the SDC of each mode are copies. The build
folders are variables, so you can write the views of a kept copy of a
layout without touching the flow's own folders::

  make -j2 views DPD_DIR=build/dpd-s4 TILE_BUILD=build/tile-s4 VIEWS_DIR=build/views-h6
  make views-check DPD_DIR=build/dpd-s4 TILE_BUILD=build/tile-s4 VIEWS_DIR=build/views-h6

With the default folders, ``make views`` first brings ``dpd-final``,
``tile-final`` and ``tile-abstract`` up to date. Any other folder is read
as it stands. The figures below are from these two commands on the working
tree of commit eff721e with the changes of this record, on the second
layout of the top (the routed database of ``runs/dpd-closure.rst``, kept in
``build/dpd-s4``) and the signed-off tile (``build/tile-s4``), unless they
name another command. Both ran on two cores (``taskset -c 12,13``). From an
empty views folder ``make -j2 views`` took 7 min 34 s, two corner sessions
of one thread side by side and then the third. A second run rebuilt
nothing (7 s), and ``make views-check`` took 5 min 43 s.

The third layout
----------------

The views of the third layout (the top's final database in ``build/dpd``,
record ``dpd-closure-classes.rst``, and the signed-off tile in
``build/tile``) were written and read back with the flow's stage rules held
off, since that database was finished by scripts::

  make -j3 views-files VIEWS_STAGES= VIEWS_DIR=build/views-3
  make views-check VIEWS_STAGES= VIEWS_DIR=build/views-3

``views-check`` passes, with the abstract and layout checks of commits
4984c5b and 3e6c3f8: they take the outline from the tile's
abstract and the notch from the die area marker, where they had the second
layout's 519.6 x 366.48 um (the third layout's die is 517.008 x 366.48 um,
its notch from x = 258.504 um). Before those commits the abstract check
failed on the outline, the obstructed area and every pin on the notch's
edges. Figures of the third layout's views:

====== ============================== ==================================== ========================
corner worst port arc difference, ps  clock insertion, rise then fall, ps  own timing, setup / hold
====== ============================== ==================================== ========================
SS     0.45 (``m_axis_tdata[33]``)    356.3 / 556.6, 390.5 / 612.6         +1.2 / +11.2 ps
TT     0.29                           289.1 / 425.9, 302.6 / 454.6         +143.5 / +8.3 ps
FF     0.19                           250.1 / 349.9, 255.6 / 368.4         +216.4 / +5.0 ps
====== ============================== ==================================== ========================

Every arc (setup and hold of 140 inputs, earliest and latest
clock-to-output of 70 outputs) lies within 2 ps of the routed top, and the
view's insertion equals the routed top's. The netlist sessions read the
top's setup and hold within 0.7 ps of its sign-off.

The signed-off layout
---------------------

The views of the signed-off layout (the top's fourth layout as finished by
the ECO stage of commit 73af880, final database in ``build/dpd``, sign-off
run ``dpd8``, and the signed-off tile in ``build/tile``, run ``tile5``) were
written and read back in one command, with the flow's stage rules held off
since the top was built in steps::

  make -j2 views-check VIEWS_STAGES= VIEWS_DIR=build/views

It took about 20 minutes beside the top's sign-off and passed: the abstract
check (220 pins, 28 obstruction shapes, 0 of 650 shapes in the notch, 202
M9 shapes on each rail), the layout check (0 shapes in the notch besides
the die-area marker, bounding box 517.008 x 366.48 um) and the timing
check. Figures:

====== ============================== ==================================== ========================
corner worst port arc difference, ps  clock insertion, rise then fall, ps  own timing, setup / hold
====== ============================== ==================================== ========================
SS     0.44 (``m_axis_tlast``)        414.6 / 604.7, 463.0 / 659.5         +6.0 / +16.4 ps
TT     0.28 (``m_axis_tlast``)        320.0 / 470.5, 342.5 / 504.6         +134.4 / +7.8 ps
FF     0.19 (``m_axis_tlast``)        258.9 / 392.3, 267.7 / 417.9         +202.5 / +0.8 ps
====== ============================== ==================================== ========================

Every arc (setup and hold of 140 inputs, of which one has no path, and the
earliest and latest clock-to-output of 70 outputs, of which six have none)
lies within 0.5 ps of the routed top, and the view's insertion equals the
routed top's. The routed top here is OpenSTA on the session's own
extraction without derates, the same as the view. The netlist sessions,
which read the view's SPEF and the mode's SDC with its derates, give the
top's setup and hold within 0.1 ps of the sign-off run (``dpd8``: +5.954,
+134.345 and +202.458 ps setup, +16.402, +7.841 and +0.785 ps hold at SS,
TT and FF), and the shift mode +5,447.0 / +16.4 ps at SS. The tile's
sessions read setup +16.1, +195.8 and +280.5 ps and hold +7.7, +11.9 and
+10.0 ps at SS, TT and FF, within 0.1 ps of its sign-off (``tile5``:
+16.072, +195.838, +280.493 and +7.719, +11.918, +9.955 ps). The second
layout's tile read -18.3 ps of FF hold here (section Read back).

Views
-----

============= ===================================== ===================================
view          top (``build/views/``)                tile (``build/views/tile/``)
============= ===================================== ===================================
GDS           ``dpd_top.gds``, ``top_gds.py``       ``dpd_tile.gds``, copy of 6_final.gds
LEF           ``dpd_top.lef``, ``top_lef.tcl``      ``dpd_tile.lef``, copy
Liberty       ``dpd_top_{SS,TT,FF}.lib`` and        ``dpd_tile_{SS,TT,FF}.lib``, copies
              ``dpd_top_{SS,TT,FF}_early.lib``,
              ``top_timing.tcl``
netlist       ``dpd_top.v``, copy of 6_final.v      ``dpd_tile.v``, copy of 6_final.v
SPEF          ``dpd_top_{SS,TT,FF}.spef``,          ``dpd_tile_{SS,TT,FF}.spef``, copies
              ``top_timing.tcl``
SDC           ``dpd_func.sdc``, ``dpd_shift.sdc``   ``tile_func.sdc``, ``tile_shift.sdc``
============= ===================================== ===================================

The SDC files are the ones that ``signoff/dpd.toml`` and
``signoff/tile.toml`` give each mode; ``flow/views.mk`` reads the lists
from there. The three SPEF files of a level differ only in their date line,
because one set of extraction rules serves every corner; the top's equal
the flow's own ``6_final.spef``.

The top's GDS is ``6_final.gds`` without the floorplan's placement
blockage. KLayout streams that blockage onto a layer that the platform's
layer map does not name (``PLACEMENT_BLK``), and it gave it 31/0, one
rectangle exactly over the notch. ``flow/views/top_gds.py`` checks that the
kit's layer properties (``asap7.lyp``, 108 layers) do not list 31/0, a
layer that the kit's DRC deck does not read either, and then deletes it::

  views: 31/0 is none of the 108 layers of /opt/orfs/flow/platforms/asap7/KLayout/asap7.lyp
  views: removing the 31/0 box (259.8,183.24;519.6,366.48) from dpd_top
  views: removed 1 shapes on 31/0

``flow/common/gds.sh`` now turns ``produce-placement-blockages`` off in the
generated KLayout settings, so layouts streamed from now on carry no such
marker. Streamed with it from the kept DEFs into ``build/views-h6/gds-test``,
the top's layout holds as many shapes on every layer of every cell and as
many instances as ``build/dpd-s4/6_final.gds`` (1,159,531 shapes,
2,866,480 instances), except the one rectangle on 31/0, and so does the
view's copy. The tile's layout holds exactly the counts of
``build/tile-s4/6_final.gds``, since its DEF has no placement blockage.

The top's abstract
------------------

OpenROAD's ``write_abstract_lef -bloat_occupied_layers``, run alone after
``read_db build/dpd-s4/6_final.odb``, covers the whole bounding box, notch
included, on 14 layers::

  LAYER M1 ;
   RECT  0 -0.009 519.6 366.48 ;

and gives VDD and VSS their M1, M2, M6 and M8 shapes as well as the M9
straps. ``flow/views/top_lef.tcl`` therefore writes the abstract from the
database: class BLOCK, size 519.6 x 366.48 um, the 218 signal pins from the
block terminals, VDD and VSS as their 81 M9 straps each (the straps that
the bumps feed, none in the notch), and on each occupied layer (LVTN, LVTP,
RVTN, RVTP, M1, V1 and M2 to M9) two obstruction rectangles over the L:
(0, 0) to (519.6, 183.24) and (0, 183.24) to (259.8, 366.48). The script
takes the notch as the die's northeast quarter and stops unless the
floorplan's hard blockage covers exactly that.

The top's timing views
----------------------

``flow/views/top_timing.tcl`` runs once a corner, as the tile's
``abstract.tcl`` does. It reads the final database and a copy of
``constraints/dpd_func.sdc`` without the line ``set_driving_cell ...
[all_inputs]``, since ``write_timing_model`` counts a driver into every arc
from its port, the clock's into every arc. The copy also sets the port
delays from the clock edge instead of a register's clock pin, because
``write_timing_model`` sets port delays aside anyway, and a delay with a
reference pin cannot be replaced for the comparison below. The session
extracts the routed top, writes the SPEF, reads it back, writes the late
view, corrects its clock insertion, writes the early view and then measures
the routed top's own port arcs.

``write_timing_model`` writes only the latest clock-to-output of each
output, and OpenSTA 3.1.0 takes no second timing group for the earliest. A
test cell with two ``rising_edge`` groups on one output, of 500 ps and of
200 ps with ``min_delay_flag : true``, timed max paths at 511 ps and min
paths at 501 ps, both from the first group, and with the two groups
swapped it used the 200 ps group for both. A second library of the same
cell with the 200 ps arc, read with ``read_liberty -min``, gave 511 ps on
max and 201 ps on min paths (``build/views-h6/probe``). The early view
``dpd_top_CORNER_early.lib`` is therefore a library of its own
(``flow/views/early_view.tcl``): a copy of the late view whose
clock-to-output tables hold the earliest arrival and its slew at the port,
measured on the routed top without derates at every load of the late
view's tables (nine loads from 1.44 to 368.64 fF), with no input delays and
an output delay of 0 on every output. You read it for min analysis,
``read_liberty -min dpd_top_SS_early.lib``, next to ``read_liberty -max
dpd_top_SS.lib``.

The clock-tree-path arcs of ``write_timing_model`` end at the tiles' clock
pins, so at TT and FF its latest insertion (255.2 ps rise at TT) lacked the
tiles' own 192.2 ps. The session replaces both arcs, rise and fall, with the
routed top's figures from ``report_clock_latency
-include_internal_latency`` without derates, which count every clocked
pin, the tiles' registers through the tile's view.

Each view carries setup and hold arcs on 140 inputs (``scan_en`` is held at
0 in this mode and has none), clock-to-output arcs on 70 outputs
(``m_axis_tdata[63:58]`` are constant), and the clock insertion as
``min_clock_tree_path`` and ``max_clock_tree_path`` arcs on ``clk``. The
late and the early view differ only in their library name, comment and the
280 clock-to-output tables.

Read back
---------

``make views-check`` reads every view back; each part runs even when one
before it fails.

.. list-table::
   :header-rows: 1

   * - part
     - what is read and checked
     - result
   * - ``views-check-lef``
     - OpenROAD ``read_lef`` of both abstracts; at the top no obstruction or
       pin shape reaches into the notch (408 shapes, 0 in it), obstructions
       cover exactly the L on M1 to M9, stream pins lie on the notch's west
       and south edges, scan on the die's south edge, VDD and VSS on M9 only
     - PASS
   * - ``views-check-gds``
     - KLayout reads both layouts (top cells ``dpd_tile`` and ``dpd_top``),
       and no shape may lie in the top's notch (0 in it)
     - PASS
   * - ``views-check-timing``, timing views at SS, TT and FF
     - OpenSTA reads the late view with ``-max`` and the early view with
       ``-min``, links a wrapper with the final netlist's ports, compares
       the pins of netlist, both views and abstract (218 each), and compares
       port arcs, earliest and latest clock-to-output among them, and clock
       insertion with the routed top
     - PASS
   * - ``views-check-timing``, netlists
     - OpenSTA links the final netlist of each level with the cell, SRAM and
       tile views, reads the SPEF back (every driver annotated except 245 at
       the top and 1 in the tile that drive nothing) and reads the mode's
       SDC with no unmatched object: func at SS, TT and FF, shift at SS
     - PASS

The netlist sessions time each level as a cross-check. The top reads
setup -65.6, +140.8 and +204.3 ps and hold +2.1, +3.0 and -8.3 ps at SS, TT
and FF, the figures of its sign-off. The tile reads setup +28.7, +197.8 and
+276.6 ps and hold +6.5 and +8.3 ps at SS and TT, but -18.3 ps at FF on its
bank write data (``fac_wdata[7]``), where sign-off reads +10.3 ps. That
difference is not explained here.

The abstract check was seen to fail on three bad inputs, each with exit
status 2 from make (``make views-check-lef VIEWS_CHECK_LEF=FILE``):

* the abstract with one more M3 obstruction, (300, 200) to (310, 210)::

    FAIL: obstruction on M3 at (300.000, 200.000) (310.000, 210.000) reaches into the notch
    FAIL: obstructions on M3 cover 142917.3 um2, the L is 142817.3 um2

* the abstract with the ``clk`` pin moved 0.24 um east, into the notch::

    FAIL: pin clk on M4 at (259.800, 184.224) (260.040, 184.248) reaches into the notch
    FAIL: pin clk at (259.800, 184.224) is off the notch west edge

* the output of ``write_abstract_lef -bloat_occupied_layers`` above: 25
  failures, 14 obstructions in the notch, full-box coverage on M1 to M9 and
  supply shapes below M9.

The netlist check was seen to fail on the tile's SS parasitics with one
net's section taken out (``FAIL: _61079_/Y drives 1 pins and has no
parasitics``). The layout check failed on the top's own ``6_final.gds``
(``FAIL: layer 31/0 shape at (259.8,183.24;519.6,366.48) in the notch``,
``make views-check`` with ``VIEWS_DIR=build/views-dev``, which held a plain
copy).

The timing view check was seen to fail on four bad inputs in
``build/views-h6/bad/``, each with exit status 1 from
``VIEWS_DIR=build/views-h6/bad/CASE VIEWS_CORNER=SS VIEWS_TOLERANCE_PS=2 sta
-no_init -no_splash -threads 1 -exit flow/views/check_lib.tcl``, which
``views-check-timing`` counts as failed:

* no early view::

    Error: cannot read file build/views-h6/bad/early-missing/dpd_top_SS_early.lib.

* the late view renamed as the early one, as the views were before::

    FAIL: m_axis_tdata[0] clock_to_output_min: view 645.94 ps, routed top 627.79 ps, 18.15 ps apart
    FAIL: 65 more clock_to_output_min arcs apart by more than 2 ps

* the early view with ``m_axis_tdata[42]``'s delay tables 5 ps later::

    FAIL: m_axis_tdata[42] clock_to_output_min: view 611.53 ps, routed top 606.43 ps, 5.10 ps apart

* at TT, the late view with the writer's latest rising insertion
  (255.17 ps) put back::

    FAIL: clock insertion rise_max: view 255.2 ps, routed top 447.404 ps

Port timing
-----------

The view is compared with the routed top under the same plain constraints:
the functional clock with no uncertainty, each input launched at 0 ps from
the clock edge with no output delays set, then each output measured with
no input delays, 4 fF on every output. Setup is the period less the slack,
hold the negative hold slack, and clock-to-output the arrival at the port.
The routed top is timed without derates, because ``write_timing_model``
sets every derate aside while it writes. The tolerance is 2 ps on every
arc. The last column shows the routed top with the functional mode's
derates, which the view does not carry.

Figures at SS in ps (all ports and corners are in
``build/views/reports/dpd_top_CORNER_comparison.txt``):

==================== ===================== ======== ======== ====== ========
port                 arc                   view     routed   diff   derated
==================== ===================== ======== ======== ====== ========
s_axis_tdata[0]      setup                 -272.27  -272.27  0.00   -240.74
s_axis_tdata[0]      hold                  315.67   315.67   0.00   346.70
s_axis_tdata[127]    setup                 -217.45  -217.45  0.00   -182.62
s_axis_tdata[127]    hold                  261.63   261.63   0.00   295.29
s_axis_tvalid        setup                 -242.13  -242.13  0.00   -209.69
s_axis_tvalid        hold                  315.31   315.31   0.00   346.15
m_axis_tready        setup                 -11.26   -11.26   0.00   34.60
m_axis_tready        hold                  312.36   312.36   0.00   345.42
rst_n                setup                 -267.47  -267.47  0.00   -234.53
scan_in[0]           setup                 -251.62  -251.62  0.00   -218.23
s_axis_tready        clock_to_output_max   786.58   786.51   0.07   825.83
s_axis_tready        clock_to_output_min   622.55   622.46   0.09   591.33
m_axis_tdata[0]      clock_to_output_max   647.95   647.56   0.39   679.94
m_axis_tdata[0]      clock_to_output_min   628.11   627.79   0.32   596.40
m_axis_tdata[42]     clock_to_output_max   928.52   928.41   0.11   974.84
m_axis_tdata[42]     clock_to_output_min   606.53   606.43   0.10   576.11
m_axis_tvalid        clock_to_output_max   766.11   765.90   0.21   804.19
m_axis_tvalid        clock_to_output_min   597.34   597.09   0.25   567.23
scan_out[0]          clock_to_output_max   926.81   926.77   0.04   973.10
scan_out[0]          clock_to_output_min   899.68   899.63   0.05   854.65
==================== ===================== ======== ======== ====== ========

Worst difference of each arc over all ports, in ps:

===================== ======== ======== ======== ===================
arc                   SS       TT       FF       ports over 2 ps
===================== ======== ======== ======== ===================
setup (140 inputs)    0.00     0.00     0.00     0
hold (140 inputs)     0.00     0.00     0.00     0
clock_to_output_max   0.54     0.37     0.27     0
clock_to_output_min   0.64     0.40     0.25     0
===================== ======== ======== ======== ===================

Before the early view, the earliest clock-to-output was 316.48, 225.84 and
171.44 ps apart at worst (``m_axis_tdata[42]``), and all 70 outputs were
over 2 ps at each corner (``VIEWS_DIR=build/views-dev``).

Clock insertion, rise then fall, in ps (the routed top's figures include
the tiles' own insertion through their views):

====== ====================== ====================== ======================
corner writer's min / max     view min / max         routed top min / max
====== ====================== ====================== ======================
SS     322.2 / 578.9,         322.2 / 578.9,         322.2 / 578.9,
       350.2 / 644.1          350.2 / 644.1          350.2 / 644.1
TT     259.6 / 255.2,         259.6 / 447.4,         259.6 / 447.4,
       269.7 / 277.6          269.7 / 480.1          269.7 / 480.1
FF     223.4 / 218.1,         223.4 / 374.4,         223.4 / 374.4,
       226.7 / 237.2          226.7 / 398.3          226.7 / 398.3
====== ====================== ====================== ======================

The views time the inputs' setup and hold exactly and the latest and
earliest clock-to-output within 0.64 ps at 4 fF, and they state the routed
top's clock insertion, so the timing part of ``views-check`` passes.

Misses and weaknesses
---------------------

* The earliest clock-to-output is only in the early view, so a tool that
  reads the late view alone times hold at the receiving side with the
  latest arrival (``m_axis_tdata[42]`` 928.52 ps against 606.53 ps at SS).
  The early view must be read for min analysis.
* The views' clock-to-output tables are compared with the routed top at
  4 fF only. The early tables are measured at their own loads, the late
  ones are ``write_timing_model``'s estimate from the port driver's own
  table, and neither is compared at another load.
* The views carry no derates, the SRAMs' 10% included. Against the routed
  top with the functional mode's derates their setup, hold and clock-to-output
  arcs are 30 to 47 ps less pessimistic at SS (18 to 30 ps at FF), so
  integration has to apply its own derates to them.
* The views are of the functional mode: ``scan_en`` is held at 0 and has
  no arcs, and the shift mode has no timing view.
* The top's and the tile's views list VDD and VSS as plain inputs without
  arcs, not as supply pins.
* ``report_lib_cell`` stops with a segmentation fault on a view from
  ``write_timing_model`` (the tile's too), so the views are read back by
  linking a wrapper instead.
* The top's layouts streamed before ``gds.sh`` changed, the second
  layout's included, still carry the 31/0 rectangle over the notch; only
  the view's copy is without it. The die area marker (235/0) spans the
  whole bounding box, notch included; the layout check only notes it.
* The 81 M9 straps of each rail start 9 nm below the die's south edge
  (y = -0.009 um) in the power grid that ``pdngen`` built, and so in the
  DEF, the GDS and the abstract's pins. The abstract check notes the 162
  shapes beyond the bounding box. ``pdngen`` widens a core grid's area by
  half the width of its widest followpin (0.018 um on M1 and M2) to the
  north and south, and it makes every strap across that area
  (``CoreGrid::getDomainBoundary``).
  The trimming afterwards shortens the straps of the lower layers to their
  last via but leaves the pin layer M9 at full length. The floorplan's
  core starts at the die's south edge, so M9 starts at -0.009 um and ends
  at 366.399 um. Given ``-extend_to_boundary``, the M9 line of
  ``flow/dpd/pdn.tcl`` takes the die area instead, and in a trial from
  ``build/dpd-s4/2_floorplan.odb`` (``build/views-h6/pdn-test``) the 81
  straps of each rail ran from y = 0 to 366.48 um with the same shapes and
  vias on every layer otherwise. The power grid has not been changed.
* The SDC files source the sign-off's ``sdc.tcl`` for ``at_mean_arrival``,
  so a session that reads them needs that file.
* The abstracts carry no antenna data.

Not checked: the views in a chip-level integration, the tile's views
against its own routed database (they are ``abstract.tcl``'s, copied), the
GDS against the LEF pin by pin, the early view in another timing tool than
OpenSTA, ``gds.sh`` in the flow's own ``make dpd-final`` and ``make
tile-final`` (it was run on the kept DEFs only), and ``make views`` on the
flow's own folders ``build/dpd`` and ``build/tile``, which the views target
would first rebuild from the current sources.

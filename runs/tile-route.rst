Tile: clock tree, routing and GDS
=================================

Run: ``make tile-final tile-abstract`` stages on the placed tile of commit
b6fd616's RTL (the frozen RTL), flow of commit 8e4c05c with the fill and
report fixes of the next commit, 8 threads. Slack is at SS unless named, with
the SDC's uncertainty and 5% derates.

Clock tree (``flow/tile/cts.tcl``)
----------------------------------

The builder found three nets: ``clk`` to the pipeline's clock gate, 44 free
registers (``clk_regs``), and 6,245 registers behind the gate. It built the
tree from LVT buffers on M5 wires and created 682 clock buffers. The first
try stopped on the builder's dummy loads::

  [ERROR CTS-0118] No phyiscal master cell found for dummy cell INVx3_ASAP7_75t_R.

Barring the RVT inverters only moved the error to ``CKINVDCx5p33_ASAP7_75t_R``,
so the tree is built with ``-dont_use_dummy_load``. After the tree the gating
check on the clock gate's enable was -143 ps (the gate is clocked about
220 ps before its registers) and repair met it (+10.9 ps). Hold repair at
15 ps of margin inserted 1,122 buffers; 997 endpoints had been up to 21 ps
short. Afterwards: setup +10.8 ps, hold +14.8 ps (both corners loaded).

Global routing (``flow/tile/route.tcl``)
----------------------------------------

M2 to M5, adjustment 0.5. Overflow after the first pass, cleared by seven
extra iterations; final usage M2 43.3%, M3 62.6%, M4 28.3%, M5 39.4%, no
overflow, 267,755 um of wire, one minute. Slack on global-route parasitics
-32.3 ps before repair and -1.5 ps after (hold +14.4 ps).

Detailed routing (``flow/tile/detail_route.tcl``)
-------------------------------------------------

6,491 violations after the first pass, 422 after the second, 0 after the
third; 33.5 minutes on 8 threads, 14 GB at peak. Fill then stopped once::

  [ERROR DPL-0050] No fillers found for RVTN.

The rows of RVT cells need RVT fillers; ``flow/tile/final.tcl`` now fills
with both flavours' fillers (134,147 placed). The GDS merge
(``flow/common/gds.sh``) matched every LEF cell with a layout. Picture: ``runs/tile_route.png`` (``make
tile-reports``, ``flow/tile/image.tcl``), reduced with ImageMagick
``convert -resize 50% -colors 32``.

Result, extracted (``make tile-reports``)
-----------------------------------------

============ ============ ============
corner       setup (ps)   hold (ps)
============ ============ ============
SS           +112.0       -8.2 (TNS -85.9)
FF           +425.7       -11.5 (TNS -133.2)
============ ============ ============

Setup read 113 ps better extracted than on global-route parasitics. The hold
misses are the bank address outputs ``fac_waddr*`` and ``fac_raddr*``, whose
budget makes the tile hold them 50 ps past the clock, and register-to-register
paths into the pipeline control (``u_control.valid_at``). Global-route
parasitics read hold about 25 ps better than extraction, so the 15 ps margin
was not enough.

The tile's clock insertion in its views: 184.3 to 224.6 ps at SS, 108.3 to
134.8 ps at FF (min and max clock-tree-path arcs).

Hold ECO on the routed tile: failed, stopped
--------------------------------------------

A scripted ECO read the routed database, extracted it, repaired hold (208
buffers, 416 nets to route again), and routed the touched nets. The
incremental global route refused::

  [ERROR GRT-0116] Global routing finished with congestion.

With ``-allow_congestion`` the detailed router routed every net again on top
of the old wires: 942,758 violations after its first pass. The run was
stopped and the stage taken out of the flow; the hold misses above stand in
the pending list. Next: repair hold at global route with a margin that
covers the 25 ps by which global-route parasitics read hold optimistic, or
an ECO that destroys every signal wire and keeps the guides.

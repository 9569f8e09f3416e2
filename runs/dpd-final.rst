Top level: port-register taps, 800 ps synthesis, routing and sign-off
=====================================================================

Runs on the routed tile's views (``runs/tile-route.rst``), 45 um bank row.
Slack at SS unless named; up to the clock tree with estimated parasitics,
at global route on its parasitics.

Clock tree: what spread the registers and what clocked the ports late
---------------------------------------------------------------------

Read on the 45 um trial of ``runs/dpd-route.rst`` (synthesis at 1,000 ps):

- Hold before repair was -134.6 ps at FF on ``s_axis_tdata*`` into
  ``u_capture.beat_data*``; the worst setup after repair, -134.4 ps, ran
  from ``m_axis_tready`` through 16 hold buffers into
  ``u_coefficients.beat_data*``. The 216 registers on port paths were
  clocked +20 to +98 ps (SS) after the registers' mean, which their budgets
  count from: they stand near the root, and the builder pads them.
- The builder's own tree spread the registers' latency 33 ps from p5 to p95
  (450 to 483 ps, SS). After the macros' taps it was 77 ps (476 to 553 ps):
  each tap buffer stood beside its macro, and its input stub, up to 300 um
  long, loaded a tree net that also clocks registers. The MAC accumulator's
  worst path (-64.8 ps) had 110 ps of that skew against it.

Changes (``flow/dpd/cts.tcl``): the port registers leave the builder's
leaves in groups of at most 24 by place and are tapped like the macros; each
tap buffer stands at the tap net's driver and drives the long wire itself;
the tap search weighs distance at 0.6 ps a micron and an early pin at 0.3 of
a late one; late taps move to earlier nets, and early sinks get BUFx4 pads.
Trial runs of the tap stage on the same tree: at the drivers the spread
stayed 34 ps; at 0.2 ps a micron the search took far taps, whose wires
repair later buffered, so that three SRAMs came out 65 to 180 ps early.

Synthesis at 1,000 ps: placement to global route
------------------------------------------------

``make dpd-place dpd-cts dpd-route``, 10 threads, on a netlist synthesised
at the 1,000 ps target. Placement: setup -116.6 ps (TNS -5,242.1). Clock
tree: tiles' pins -1.8 to +9.5 ps from target, SRAMs -5.0 to +53.2, port
groups -7.4 to +37.5; registers 445 to 479 ps (p5 to p95, SS). Setup repair
-146.3 to -63.5 ps, then 6,241 hold buffers: setup -65.1 ps (TNS -526.6),
hold +14.8 ps. Global routing: no overflow after 11 passes; before repair
setup -103.3 ps and hold -49.9 ps; setup repair stalled at -97.7 ps on
``m_axis_tdata[47]``, whose drop count ABC had mapped as a 15-gate ripple.
Stopped in hold repair, for the next run.

Synthesis at 800 ps: placement and clock tree
---------------------------------------------

``flow/dpd/synth.tcl`` now sets ABC's target to 800 ps (45,494 cells,
5,960 um2; every path met with ideal clocks and no wires, +53 ps). Floorplan,
grid, placement and clock tree ran at 4 threads, the later stages at 10.

- Placement: setup -50.7 ps (TNS -997.1), hold +17.4 ps SS, -72.5 ps FF.
- Clock tree: register mean 458.5 ps at the build; 216 port registers in 27
  groups. After taps and pads:

  ============================ ================= ========
  pins                         error (ps)        pads
  ============================ ================= ========
  tiles' clk (target 254.1)    +3.1 to +14.1     0 to 5
  banks' clocks                -10.6 to +34.4    0 to 8
  capture buffers              +4.0, +10.0
  port groups                  -7.2 to +27.4
  ============================ ================= ========

  Registers' latency 434 to 543 ps at SS (p5 441.7, mean 459.8, p95 478.9),
  255 to 348 ps at FF.
- Repair after the tree: setup -83.0 ps to +10.8 ps, then 5,512 hold
  buffers: setup -28.8 ps (TNS -972.8), hold +14.3 ps (both corners).

Synthesis at 800 ps: global route
---------------------------------

``make dpd-route THREADS=10``: no overflow on any layer after the
congestion passes (M2 to M7 at 1 to 19% use), 5 min 44 s. Before repair:
setup -129.2 ps (``g_bank[7]`` read address), hold -33.5 ps (a tile's
``op_write_slot``). Setup repair to +5.1 ps; 875 hold buffers (margin
15 ps); after the incremental route, setup +4.1 ps, hold +7.5 ps, no
negative slack.

Synthesis at 800 ps: detailed routing, fill and GDS
---------------------------------------------------

``make dpd-final THREADS=12``: detailed routing in 12 passes, 1 h 33 min,
peak 23 GB. Violations after each pass: 22,475, 5,211, 4,507, 277, 54, 52,
39, 29, 29, 28, 28, 28. The 28 left (``build/dpd/reports/5_route_drc.rpt``):

- M4, 7 shorts and 3 spacing errors at x = 259.5 um, between VSS and the
  pins of ``s_axis_tdata`` (9) and ``rst_n`` on the notch's west edge;
- M5, 18 shorts at y = 0.08 to 0.11 um, between nets and the abstracts of
  the bottom row's tiles ``g_tile[2]`` to ``g_tile[5]``, at the south edge.

The first: the grid runs a VSS stripe on M5 at x = 259.44 to 259.56 um,
the whole height of the die, right beside the pins (M4, x = 259.56 to
259.8 um), and the M4 pads of its vias meet the wires that leave the pins.
The second: the bottom row's tiles stand on the die's south edge, and nets
to the south-edge pins are routed over the tiles' M5 where their abstracts
reach the edge. Both are floorplan fixes (the stripe kept off the notch's
edge, the tiles lifted off the south edge). Fill with both flavours' fillers; GDS merged with the tile's
layout (``runs/dpd_route.png``). 52,998 cells, 7,295 um2 of cells.

The project's report on the final database (``flow/dpd/report.tcl``,
extracted with the platform's rules, both corners loaded): setup +60.5 ps
(SS); hold -50.1 ps at SS (TNS -3,594.8), -33.6 ps at FF (TNS -4,055.2),
worst on paths from the scheduler's ``op_write_slot`` and the hub's
``dir_theta_in`` registers into tiles 4 and 5. Read with the slow corner
alone, this extraction gives the registers' latency 260.5 to 322.7 ps (mean
294.0; 459.8 at the tree) and the tiles' pins 102.9 to 176.3 ps; sign-off's
parasitics give the top's registers a mean of 432.4 ps (below), so this
report's extraction is not relied on.

Sign-off and flat timing
------------------------

``SIGNOFF_RECORD=1 make signoff THREADS=8`` in a fresh clone of commit
1d28101 over the kept build folder, with ``signoff/pending`` as in 7984e4e.
Nothing was rebuilt. Parts:

- tile: SIGNOFF PASS, 26 checks (``runs/tile-signoff.rst``);
- tile scan shift, four-state reset, tile slice sites: passed; top scan
  shift on the final netlists: passed (8 chains);
- top floorplan and scan check: failed on the final top, counting fillers
  as utilization (100%); fixed in 229bf47, then 15.7% and all checks pass;
- top ``signoff run``: not finished when the session's time ran out. Ended
  checks: lock, size, design, bench, coverage, gatesim (22 of 22),
  placement, grid, crossings, mutants, macros pass; lvs OPEN (shorts, the
  pending row); structure FAIL (6 constant outputs ``m_axis_tdata[63:58]``
  not listed), equiv FAIL and rtl FAIL (``g_tile*/scan_in`` differ from the
  synthesised netlist and the RTL, rewired by the top's chains). drc had
  done 98 of 385 windows after 50 minutes. Timing reports written by then
  (worst slack, ps): func TT setup +164.6, hold +4.6; func FF setup +231.5,
  hold -9.3 (scheduler into tile 1); shift SS hold +22.3; shift FF hold
  -9.3; func SS not written.

Flat timing, ``make flat-timing`` on sign-off's final netlists and
parasitics of both levels, one session a corner and mode:

======== ======== ========= ============================================
corner   mode     setup     hold
======== ======== ========= ============================================
SS       func     -210.3    -71.7 (TNS -5,284.5)
SS       shift    +5,334.6  -71.7
FF       func     +183.3    -86.3 (TNS -11,992.9)
FF       shift    +5,583.3  -86.3
======== ======== ========= ============================================

Worst setup: ``g_tile[2]`` ``dir_theta_req_band`` into the hub's
``dir_theta_in``; worst hold: the scheduler's ``op_boundary``,
``op_address`` and ``op_forward`` into ``g_tile[1]``'s control. The mean
clock arrival is 540.8 ps over all registers and 432.4 ps over the top's own
at SS: the tiles' registers are clocked about 108 ps after the top's, which
the top's own run, timing the tiles by their Liberty views, does not show
(hold -9.3 ps at FF).

Closure by violation class: causes and fixes after the second layout
=====================================================================

"The second layout" is the top routed at commit 632fd67 on the 800 ps
netlist and signed off in a fresh clone of 92e67ca (record
``dpd-closure.rst``). Its classes open at the top were ir, slack,
electrical, clocks and routing. This record gives, class by class, the
cause found, the fix and its commit, and the figures that show it. Figures
named "own analysis" come from the flow's own scripts, not from sign-off.
"The third layout" is both levels built again at commit b8dae35 (RTL
666fbbb, the fixes below): the tile to GDS and through sign-off, the top
through placement, clock tree and global routing, with the scan order and
repair after the tree run as ``flow/dpd/cts_repair.tcl`` (commit 6e92e67)
runs them.

The tile, third layout
----------------------

``signoff run signoff/tile.toml`` on the third layout's tile: SIGNOFF PASS,
28 checks (goals: die_area_um2 10,391, at most 10,451). LVS and DRC pass
with the segmented supply pins. The slice check finds 3,322 of 3,322
registers on their sites and the tile's scan shift passes.

.. list-table:: Tile sign-off, worst slack in ps, setup / hold
   :header-rows: 1

   * - mode
     - SS
     - TT
     - FF
   * - func
     - +16.1 / +7.7
     - +195.8 / +11.9
     - +280.5 / +10.0
   * - shift
     - +9,016.1 / +7.7
     - +9,203.9 / +11.9
     - +9,290.5 / +10.0

Drop 0.32% on VDD and 0.21% on VSS (1% allowed), clock-pin slew at TT
16.5 ps, no slew or capacitance miss. The synthesized tile has 39,754
cells, the same netlist in every clean run.

The top, third layout, to global routing
----------------------------------------

.. list-table:: Own reports of the top, slack in ps
   :header-rows: 1

   * - stage
     - setup SS
     - hold SS
     - hold FF
     - hold buffers
   * - placement
     - -57.3 (tile 1 to ``scan_out[1]``, before the tree)
     - +17.5
     - -42.9
     - 0
   * - clock tree and repair
     - -30.4 (``m_axis_tready`` into the output register's enables)
     - +26.7
     - +7.9
     - 2,200 (second layout 4,586)
   * - global route and repair
     - +4.6
     - +9.6 (worst of both corners)
     -
     - 671 (second layout 664)

Global routing ends with no overflow. With M2 and M3 held back, M2's demand
fell from 271,323 to 161,191 (global-route units), and M4 and M5 took the
rest. Detailed routing then ended with no violation after 9 passes in 62
minutes at 14 threads (the stage 66 minutes), where the second layout's took
101 minutes and left 2:

.. list-table:: Detailed routing, violations after each pass
   :header-rows: 1

   * - pass
     - second layout
     - third layout
   * - 0
     - 23,319 (38.5 min)
     - 16,275 (23.3 min)
   * - 1
     - 5,484 (33.1 min)
     - 2,226 (25.7 min)
   * - 2
     - 4,660
     - 1,776
   * - 3
     - 287
     - 47
   * - last
     - 2
     - 0

On the routed third layout, before the ECO stage's repair, the project's
extraction reads setup +22.3 ps at SS (second layout -65.6 ps in sign-off),
hold -6.2 ps at SS and -39.0 ps at FF, and five slew misses at SS (second
layout 25): ``clk_tile_buf_12/A`` 440.2 ps, the input of tile 2's clock
driver at the end of a 159 um tap wire, ``_43105_/Y`` 393.6 ps (an INVx1
after a hub lane register, 66 um to tile 3) and three within 9 ps of the
limit. Repair does not touch clock nets, so the tree stage now buffers
clock wires over 100 um (commit 53aa606, not yet run). Before its repair, global routing read setup -167.2 ps and hold
-68.7 ps (tile 2's ``x_ext_q`` inputs); repair_design then buffered 473
long wires and 397 slews.

IR drop
-------

Before: 6.80% on VDD and 6.93% on VSS against 2% (sign-off). Every tile node
read 37 to 43 mV and every bank 22 to 35 mV, while the standard cells'
median was 1.4 mV.

Cause, read from sign-off's ``ir/VDD.current.csv`` for tile 2 and bank 1:
the analysis joins each pin shape's share of a macro's current at the
shape's middle. The tile's supply pins were 14 full-height M5 straps a rail,
so each strap took its 2.5 mA at y = 71.28 um (the tile's middle), 5.2 and
5.6 um from the nearest V5 landings of the top's M6 straps. The two M5
segments next to the middle carried 1.48 and 1.61 mA, and 5.4 um of a
0.12 um strap is 20.8 ohm: about 31 of the 43 mV. All 168 V5 landings over
tile 2 together carried 35.3 mA, the tile's current. A bank's 18 M4 pins a
rail took their current at the bank's centre line, ran to the core's
0.12 um M5 straps (5.4 um apart) and along them to M6 straps 10.8 um apart.

Fix:

- The tile gives each supply strap as 25 pin segments, half the top's M6
  pitch long (``flow/tile/pdn.tcl``, commit 0f467fc). The strap stays whole;
  the analysis then joins the current along it.
- Each SRAM gets a macro grid of its own: a 0.408 um M5 pair astride its
  centre line, M6 pairs 4.32 um apart across it and an M7 pair up to M8
  (``flow/dpd/pdn.tcl``, commit c15a5a6).

Own analysis (``flow/dpd/ir.tcl``, the bumps' pad footprints on M9 as the
only sources, 0.63 V, the macros' powers of the second layout's sign-off;
its figure for the second layout itself was 6.81%, sign-off's 6.80%):

.. list-table::
   :header-rows: 1

   * - database
     - tiles, mV
     - banks, mV
     - capture buffers, mV
     - worst cell, mV
   * - second layout, final (as signed off)
     - 37.3 to 42.9
     - 21.7 to 34.6
     - 5.6, 14.9
     - not listed
   * - second layout, tile pins as segments
     - 2.3 to 3.8
     - 21.7 to 34.6
     - 5.6, 14.9
     - not listed
   * - second layout's floorplan, SRAM grids, placed (VDD / VSS)
     - unchanged tile view
     - 6.5 to 9.7 / 4.5 to 6.9
     - 3.0, 1.8 / 3.0, 1.2
     - 8.5 / 10.9
   * - third layout (commit b8dae35), placed, both fixes (VDD / VSS)
     - 2.1 to 4.1 / 2.9 to 4.0
     - 6.7 to 9.8 / 4.0 to 6.7
     - 2.9, 1.7 / 3.0, 1.2
     - 6.3 / 7.1

On the third layout's placed database the own analysis reads 9.8 mV
(1.55%) on VDD, at bank 1, and 7.1 mV (1.13%) on VSS, against 2%.

In the trial on the second layout's floorplan the worst cells sat in the
bank row's south rows beside tile 4 (10.0 mV on VSS at x = 213 um), where
the tiles' currents, still joined at their middles there, crossed the
shared straps; with the tiles' segmented pins the worst cell reads 7.1 mV.
Sign-off has not yet read the third layout.

Setup into the hub
------------------

Before: -65.6 ps at SS (sign-off), -78.9 ps flat, from ``g_tile[2]``
``dir_theta_req_band`` into ``u_hub.dir_theta_in[41]``: the request's wire
of about 250 um and the lane's 32-word select in one cycle. Fix: the tile
raises the request in cycle N and the hub registers it, the lane selects
from the register in N + 1 (commit 666fbbb, review in
``doc/design_review.rst``). Bench, coverage and mutants pass at both levels
after it.

Hold and the tiles' views
-------------------------

Before: the top's sign-off read -8.3 ps at FF and +2.1 ps at SS, flat
timing -14.6 and -15.4 ps. The views were not optimistic by one insertion
figure: each input's check already used its own register's clock. They
left out the SDC's derates, which ``write_timing_model`` sets aside (about
9.5 ps at FF and 16.7 ps at SS on the named inputs), and they timed the
tile's clock and data from sharp edges where the top drives the tile's
clock pin with 25 to 32 ps of slew at SS. ``flow/tile/abstract.tcl`` now
sets the clock pin's slew and measures each input's checks again with the
derates on, over a table of input slews (commit e3b7eec, record
``timing-views.rst``). On the second layout, the top's own report then
reads hold -15.2 ps at FF and -17.6 ps at SS against flat timing's -14.6
and -15.4.

Hold buffers by path, second layout's final database (5,250 in all):

.. list-table::
   :header-rows: 1

   * - path
     - buffers
   * - shift-mode scan links (SI pins only)
     - 2,237
   * - scan links that also feed functional endpoints
     - 346
   * - tile outputs into the factor banks
     - 1,162
   * - input stream into its registers
     - 820
   * - into the capture buffers
     - 367
   * - into the tiles
     - 154
   * - register to register inside the top
     - 154
   * - reset and output ready
     - 10

Of the 7,262 scan links, 5,301 joined flops on different clock leaves, and
1,898 of those carried buffers; of the 1,953 links inside one leaf, 21 did.
The chains were stitched by place before the tree existed. Each chain is now
ordered by clock leaf before hold repair (``flow/dpd/scan_leaves.tcl``,
commit eb8bba8): on the second layout's netlist its links across leaves fell
from 5,371 to 990. The tile held its bank outputs for 50 ps, less than the
bank's derated 55 ps plus the top's 8 ps of uncertainty and 15 ps of margin;
the budget is now -80 ps, so that the tile pads them (commit e3b7eec).

Clock-pin slew
--------------

Before: 59 of 7,262 register clock pins over 60 ps at TT (worst 163.5 ps),
port-register groups up to 122 um from their tap buffer. The clock-tree
stage now puts a BUFx8 at the centre of each group over 20 um from its
buffer, once before the tap search and once after it for groups whose tap
moved (``flow/dpd/clock_buffers.tcl``, commits c15a5a6 and eb8bba8); on the second
layout's netlist it buffered three groups first and one more after the
search. On the third layout it buffered seven groups. Two port groups ended
late against their target, port_8 by 41.9 ps and port_9 by 30.9 ps (the
second layout: +3.8 and +6.2), with no earlier tap found in four passes;
the clocks check holds port registers within 30 ps of their mean, so this
may fail it. At global route, eight clock nets still span over 80 um, the
longest the tap wires to four tiles' clock drivers (156 to 161 um), and the
estimate reads 388 ps of slew at ``clk_tile_buf_12/A``: the tree's
``repair_clock_nets`` buffers only wires over 178 um. Not yet changed.

Routing
-------

Before: 2 M5 spacing errors, scan pins 0.06 um from the end of a 0.12 um
VDD strap, where the rule asks 0.072 um (the spacing table's row for wide
shapes). ``flow/dpd/pins.tcl`` now takes the clearance from the layer's
spacing to the widest strap on it (commit c15a5a6).

Synthesis
---------

Two runs of one script gave different netlists. The cause and fix are in
``synth-repeat.rst`` (commit 358bb31): the tile now gives
``ff30da24...`` in every clean run.

Slew
----

Before: 25 slew misses at SS in sign-off (worst 538.6 ps at ``_43213_/Y``,
an INVx1 after a hub lane register driving 95 um to tile 4). The global
route now lists the estimated slew of every net over 60 um
(``reports/5_1_grt_long_nets.txt``, 2,694 nets on the third layout) for
comparison with the ECO stage's extracted list. On the third layout the
estimate itself still shows misses after repair, among them the same kind
of net: ``u_hub.dir_theta_in[53]``, INVx1 to tile 3 over 66 um, 377.8 ps.
Why repair_design leaves these is not yet found. The ECO stage, now in the
chain to the final database, repairs on the routed top's extraction.

The ECO stage on the third layout
---------------------------------

``flow/dpd/eco.tcl`` on the routed third layout, first with the extraction
in the ECO's own session: repair found 250 hold endpoints (507 hold
buffers) and changed 519 cells; the incremental detailed route then broke
4,785 nets, many of them untouched (``s_axis_tdata[121]``: "2 pin not
visited, #guides = 14"), and stopped with a segmentation fault after 26
minutes. Extraction drops the router's patches from the database it runs
on (``flow/dpd/final.tcl`` already writes its database before extracting
for that reason), so the route started from wires with pieces missing. The
extraction now runs in a session of its own (``flow/dpd/extract.tcl``,
commit 34b1919).

The tap wires to four tiles' clock drivers (156 to 161 um) were the cause
of two misses on the extraction: 440.2 ps of slew at ``clk_tile_buf_12/A``
and tile 2's late clock behind it, which made the hold miss of -39.0 ps at
FF on tile 2's ``x_ext_q`` inputs. ``repair_clock_nets`` buffers only the
wire from the clock port to the root, so commit 53aa606 would have changed
nothing. ``split_clock_wires`` (``flow/dpd/clock_buffers.tcl``, commit
334e84f) puts a BUFx12 at the free point nearest a long clock net's middle,
and the ECO stage runs in two steps, each in a session of its own: the
clock step splits and routes those wires, extraction follows, and the
repair step reads their real parasitics. The stage as run (scripts of the
working tree at commit 334e84f, 14 threads, on the kept ``5_route.odb`` of
commit b8dae35):

.. list-table::
   :header-rows: 1

   * - step
     - what it did
     - detailed route, violations after each pass
     - wall time
   * - clock
     - split ``clk_macro_10``, ``_7``, ``_12`` and ``_17`` (155.6 to
       160.6 um) at 0.50 to 0.55 of the way; ``clk_macro_8`` (104.4 um,
       all of its way over macros) left whole; 8 nets rerouted
     - 158, 46, 45, 0
     - 48 min
   * - extraction
     - ``5_3_clock.spef``
     -
     - 1 min
   * - repair
     - before: setup -0.9 ps SS, +224.5 ps FF; hold +19.6 ps SS, -8.8 ps
       FF; 4 slew misses (worst ``_43105_/Y`` 393.6 ps); repair_design 9
       buffers in 17 nets and 2 resized, 1 setup endpoint (one Vt swap),
       106 hold endpoints (145 hold buffers); 157 cells changed, 312 nets
       rerouted
     - 422, 66, 47, ..., 1, 1, 0
     - 54 min
   * - fill and final database, GDS
     - 1,390,032 fillers
     -
     - 1 min, 1 min

The first two passes of each incremental detailed route took about 20
minutes each however few nets changed, like the first passes of the full
route; the later passes took a few minutes. On the final database the
project's report (``flow/dpd/report.tcl``, extraction read back at both
corners) reads setup +1.2 ps at SS (tile 1 into tile 2's link input,
``x_link_in_q[6]``: after the split tile 2 is clocked 49.6 ps before
tile 1), hold +11.5 ps at SS and +5.6 ps at FF, shift setup +5,447.7 ps,
50,847 cells. The own static drop of the final database (``flow/dpd/ir.tcl``)
reads 9.8 mV (1.55%) on VDD.

Since then the tree stage splits long clock wires itself, before its pads
take up the change (commit 5a7b2a5), so the ECO's clock step finds nothing
to split and passes the database on (a step with nothing to route would
still take 13 minutes), and global routing repairs slew once more after its
reroute (commit 055faba). Neither has run yet.

Sign-off of the third layout
----------------------------

``signoff run signoff/dpd.toml --out build/signoff/dpd6 -j 10`` on the
final database above (working tree at commit 334e84f, with
``signoff/pending`` empty), the tile's signed-off views beside it.

Verdict: SIGNOFF FAIL, 27 checks passed, ir, clocks and record failed
(frozen, antenna, rebuilt and faults not applicable). The run took 87
minutes.

.. list-table:: Top sign-off of the third layout, worst slack in ps, setup / hold
   :header-rows: 1

   * - mode
     - SS
     - TT
     - FF
   * - func
     - +1.2 / +10.7
     - +143.7 / +8.6
     - +216.1 / +5.7
   * - shift
     - +5,447.2 / +10.7
     - +5,593.7 / +8.6
     - +5,666.1 / +5.7

.. list-table:: Classes, second layout against third
   :header-rows: 1

   * - class
     - second layout (sign-off of 92e67ca)
     - third layout (this run)
   * - slack
     - setup -65.6 ps SS, hold -8.3 ps FF
     - pass, 36 of 36 (setup +1.2 ps SS, tile 1 into tile 2's link input;
       hold +5.7 ps FF)
   * - electrical
     - 25 slew misses at SS, worst 538.6 ps
     - pass, worst slew 293.4 ps at SS against 320
   * - routing
     - 2 M5 spacing errors at scan pins
     - pass, 0 violations, 0 opens of 52,909 nets
   * - ir
     - 6.80% VDD, 6.93% VSS
     - fail: 2.0017% VDD (12.6 mV at ``wire12049``, 139.32, 146.07 um),
       1.701% VSS (10.7 mV), against 2%
   * - clocks
     - 59 of 7,262 register clock pins over 60 ps at TT, worst 163.5 ps
     - fail: 2 of 7,310 over, ``u_scheduler.op_row[15]`` 93.7 ps and
       ``u_scheduler.x_ext_i[148]`` 66.8 ps; port skew 37.5 ps at SS
       (50 allowed)
   * - drc, lvs
     - pass
     - pass
   * - record
     - pass
     - fail: setup_slack_ns 0.0012 against the recorded -0.0656, and
       wire_length_um 690,974 against 675,170, figures of the second layout

Other figures of the run: 265.7 mW at SS on the workload, die 189,473 um2
(goal at most 190,424), 50,847 placed cells, clock latency 503.3 ps at SS,
clock skew 76.9 ps.

Causes of the three misses, and the fixes since, none of them run yet:

* ir. The worst cells sit on one VDD rail, y = 146.07 um, between banks 1
  and 3. The SRAMs' macro grids had a halo of 2 um, the banks' placement
  keep-out is 1 um, so the core's M5 straps stopped 2 um from each bank
  while cells were placed up to 1 um from it. Read from the database, the
  via stacks of the core straps at x = 127.4 to 149.0 um end at the rail
  y = 145.53 um and the gap's stack begins at y = 146.61 um, so the rail at
  146.07 um ran 26.7 um with no via, fed only along M1 and M2, under a
  clock leaf buffer and the scheduler's lookup registers. The banks' grid
  now takes the banks' keep-out as its halo (``flow/dpd/pdn.tcl``). The
  flow's own analysis (``flow/dpd/ir.tcl``) read 1.55% on the same final
  database: it does not find this spot, and is no stand-in for sign-off
  here.
* clocks. ``u_scheduler.op_row[15]`` is a port-register group of one,
  33 um from its buffer, and ``local_clock_buffers`` skipped groups under
  three registers; ``u_scheduler.x_ext_i[148]`` hangs on a trunk net 85 um
  from its BUFx12. The tree stage now buffers a group of any size, and the
  ECO stage puts a BUFx6f beside register clock pins over 50 ps at SS
  (``slow_clock_buffers``, commit 1b679b8); on this final database's
  extraction it picks exactly these two pins.
* record. ``runs/signoff.csv`` held the second layout's figures; it was
  renewed for slack and routing by ``signoff run signoff/dpd.toml --only
  slack,routing --record``.

Own checks of the third layout
------------------------------

On the same final database and sign-off's netlists and parasitics
(``build/signoff/dpd6`` for the top, the tile's sign-off run beside it):

.. list-table::
   :header-rows: 1

   * - check
     - command
     - result
   * - flat timing, both netlists and SPEF of each level
     - ``make flat-timing FLAT_TOP_RUN=build/signoff/dpd6 FLAT_TILE_RUN=build/signoff/tile5``
     - PASS: func SS setup +3.6 ps (tile 1 into tile 2, ``forward_q[6]``
       to ``link_q_q[6]``), hold +33.4 ps; func FF setup +232.8 ps, hold
       +9.8 ps (``regressor_i[83]`` into ``u_scheduler.x_ext_i[83]``);
       shift SS +5,418.7 / +33.4 ps, FF +5,672.2 / +9.8 ps. Second layout:
       setup -78.9 ps, hold -15.4 ps SS and -14.6 ps FF
   * - scan shift, top and tiles
     - ``make scan-shift-dpd DPD_NETLIST=build/dpd/6_final.v``
     - PASS, 8 chains, 7,310 scan flops of the top on chains, 1,424 s
   * - floorplan and scan targets
     - ``flow/check_floorplan.tcl`` on ``6_final.odb``
     - PASS (every check)
   * - SLVT share
     - ``make vt-share`` on both signed-off netlists
     - PASS, 0 of 383,255 standard cells

Sign-off times the tiles by their views; flat timing reads their netlists.
The two agree on the worst setup path (tile 1 into tile 2's link input:
+1.2 and +3.6 ps at SS), and flat timing's hold is 4 ps better at FF.

Trial of the fixes to global route
----------------------------------

A clone of commit c15e587 (every fix above) built the top from synthesis
to global route on the signed-off tile's views (``make dpd-route
DPD_TILE_VIEWS=build/tile-s6``, 8 threads, in a build folder of its own,
with the placed tile's views in ``tile-s6/place``). It did not go further.

.. list-table::
   :header-rows: 1

   * - stage
     - third layout
     - trial
   * - synthesis with the placed tile's view
     - 45,511 cells, sha256 85ea5a3d...
     - the same netlist
   * - placement (ideal clocks)
     - setup -57.3 ps, hold FF -42.9 ps
     - setup -64.9 ps, hold FF -3.1 ps (placed tile's views)
   * - tree
     - 4 long tap wires left whole, 7 groups buffered
     - the 4 tap wires split before the pads (clk_macro_8, 105.8 um over
       macros, left), 5 groups buffered, one of them a single register;
       tiles within -11.3 to +19.1 ps of their targets
   * - tree repair
     - 2,200 hold buffers, setup -39.7 ps estimated
     - 2,062 hold buffers, setup -30.6 ps estimated
   * - global route before repair
     - setup -167.2, hold -68.7 ps
     - setup -76.4, hold -44.5 ps, 0 overflow
   * - global route after repair
     - setup +4.6, hold +9.6 ps, 7 slew violators
     - setup -61.3 ps (TNS -1,240.8 ps), hold +10.0 ps, 5 slew violators
       (worst ``_43113_/Y`` 465.9 ps)

The second slew round at global route (commit 055faba) found 42 slews and
139 long wires and put in 160 buffers, with no setup repair after it, and
still left 5 violators; it is taken out again (commit cfd3450). The setup
loss at global route has not been traced to its paths yet; the trial's
database is kept in the build folder for that. Global route took 61
minutes with the round.

The fourth layout of the top
----------------------------

The fourth layout goes on from the trial's tree database: the same clone
and build folder, the global route of commit 89dbf4d (without the second
slew round), detailed routing, the ECO stage of commit 4566174, fill, final
database and GDS (``make dpd-final DPD_TILE_VIEWS=build/tile-s6``), on the
signed-off tile's views. Global route at 8 threads, detailed routing and
the ECO stage at 14.

.. list-table::
   :header-rows: 1

   * - stage
     - fourth layout
   * - global route before repair
     - setup -76.4 ps, hold -44.5 ps, 0 overflow (as in the trial)
   * - global route after repair
     - setup -44.9 ps (TNS -811.2 ps), hold +11.1 ps; 857 buffers for slew
       and long wires, 5 for setup, 818 for hold; 53 minutes
   * - detailed route
     - 0 violations after 7 passes (16,489 after the first); 85 minutes
   * - ECO clock step
     - nothing to split (the tree had split the tap wires), the database
       passed on unchanged
   * - ECO repair step, before
     - setup -50.0 ps SS, hold -12.5 ps SS and -29.2 ps FF
       (``g_tile[2].u_tile/x_ext_q[7]``), 43 slew violators
   * - ECO repair step, edits
     - 1 clock buffer (``clk_macro_18``: 19 register clock pins over 50 ps
       at SS, 19.7 um from their driver), 20 buffers and 8 resized cells for
       slew, 9 resized cells for setup (worst -50.0 to +7.9 ps), 541 hold
       buffers; 577 cells, 1,119 nets

Global route lost the setup that its repair had won. Repair at global
route reached +6.1 ps, on estimates of its own new wires. The hold buffers,
legalisation and the incremental route then left -44.9 ps. A fresh global
route of the repaired database (an analysis session of its own, 4 threads)
read -23.8 ps at ``u_hub.phi[128]``: tile 6's ``dir_phi_out_band`` leaves
the tile 425 ps after its clock pin, crosses about 270 ps of wire over four
repeaters, and an AND3x1 then drives 17 loads at 223 ps of slew through
two BUFx2. No setup repair follows the hold repair and the incremental
route in ``flow/dpd/route.tcl``; one would change the layout, so the
fourth layout keeps the script as it was and leaves that path to the ECO
stage, which resized 9 cells on the extracted wires. The trial's -61.3 ps
had the second slew round's 160 buffers on top of this.

After the second run of the repair step (0 violations after 7 passes of
its incremental route, 56 minutes), fill and the final database, the
flow's own report (``make dpd-report DPD_REPORT_STAGE=6_final``, its own
extraction) reads setup +6.9 ps SS, hold +15.3 ps SS and +0.8 ps FF in
function mode, and shift setup +5,445.8 ps SS, with 51,261 cells. On the
same final database and netlist ``make scan-shift-dpd`` passes (8 chains,
1,459 s) and ``make dpd-check-final`` passes every floorplan check. On the
sign-off run's netlists (``FLAT_TOP_RUN=build/signoff/dpd7
FLAT_TILE_RUN=build/signoff/tile5``) ``make vt-share`` passes (0 SLVT
cells of 383,669) and ``make flat-timing`` passes: func SS setup +3.2 ps,
hold +16.8 ps; func FF setup +230.2 ps, hold +0.8 ps; shift SS +5,403.2 /
+16.8 ps, FF +5,655.4 / +0.8 ps. The third layout's flat timing read
+3.6 / +33.4 ps SS and +232.8 / +9.8 ps FF. The worst FF hold, in flat
timing as in sign-off, is a top-level scan path,
``u_coefficients.beat_data[9]`` into ``beat_data[33]``'s scan input.

Stage times of the fourth layout, from the logs and file times: global
route 53 minutes, detailed route 89, ECO clock step 1, extraction 1, ECO
repair step 59 (its first run 55 until it stopped), fill, final database,
reports and GDS 9, sign-off 97 at ``-j 13``, flat timing 8.

The repair step's first run stopped 45 minutes into its incremental
detailed route with DRT-1231: the scan-enable pin of
``u_hub.phi[471]``, on a net that the step had not changed, had no access
point once a hold buffer stood beside its flop. The step now takes the
wires off every net of the cells that abut a changed cell as well (1,357
nets more) and saves the edited database before routing
(``5_3_eco_edits.odb``), so that a failed route can be studied or run
again without the repair (commit 4566174).

Sign-off of the fourth layout
-----------------------------

``signoff run signoff/dpd.toml --out build/signoff/dpd7 -j 13 --record``
on the fourth layout's final database and GDS, with the signed-off tile's
views and ``signoff/pending`` empty, 97 minutes: SIGNOFF FAIL, 28 checks
passed, electrical failed; record wrote the run's figures to
``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - class
     - third layout
     - fourth layout
   * - ir
     - fail: VDD 2.0017% (12.6 mV on the rail under banks 1 and 3), VSS
       1.701%
     - pass: VDD 1.5802% (9.96 mV at ``g_bank[1]``), VSS 1.2789%
   * - clocks
     - fail: 2 of 7,310 register clock pins over 60 ps at TT (worst
       93.7 ps); port skew 37.5 ps
     - pass: worst 32.1 ps at TT, 0 pins over; port skew 44.5 ps SS,
       36.8 ps TT, 32.1 ps FF (50 allowed)
   * - slack, func SS
     - +1.2 / +10.7 ps
     - +6.9 ps (tile 7's ``dir_phi_out_band`` into ``u_hub.phi[133]``) /
       +15.3 ps (bank 2 into tile 2's ``fac_rdata``)
   * - slack, func TT and FF
     - TT +143.7 / +8.6, FF +216.1 / +5.7 ps
     - TT +200.7 / +7.8, FF +282.5 / +0.8 ps (the FF hold path is
       ``u_coefficients.beat_data[9]`` into ``beat_data[33]``'s scan input)
   * - slack, shift
     - SS +5,447.2 / +10.7 ps
     - SS +5,446.7 / +15.3, TT +5,600.7 / +7.8, FF +5,682.5 / +0.8 ps
   * - electrical
     - pass (worst slew 293.4 ps SS)
     - fail: 2 pins over 320 ps at SS, ``place6966/A`` 378.4 ps and
       ``_48223_/B2`` 340.4 ps; 1 at TT and FF (``place6966/A``)
   * - routing, drc, lvs
     - pass
     - pass: 0 violations, 0 opens of 53,323 nets, 691,478 um of wire
   * - power
     - 265.7 mW
     - 265.8 mW at SS on the workload run
   * - goals
     - die 189,473 um2
     - die 189,473 um2 (190,424 allowed)

The two slew misses are each the only load of a long two-pin net: a
BUFx16f repeater (``wire11905``) on ``u_scheduler.beta[8]`` drives
``place6966``, and the buffer ``place8414`` on ``fac_rdata[83]`` drives
``_48223_``. Both were over before the ECO stage's repair (379.2 and
341.7 ps in ``5_3_eco_repair_before_electrical.txt``) and repair_design on
the extracted wires left them: it resizes drivers but does not cut a
routed wire that a larger driver cannot carry. On the ECO's own
estimate after repair_design both read 320.0 ps, at the limit, and 378.4
and 340.4 ps once routed and extracted again. The repair step now follows
repair_design with ``split_slow_wires`` (``flow/dpd/slow_wires.tcl``): each
input pin still over 300 ps whose driver stands more than 40 um away gets
a BUFx12f at the free point nearest the middle of its way, as the clock
step does for clock wires. Run on the fourth layout's clock-step database
and extraction after repair_design (an analysis session of its own, 12 s),
it found 9 pins over 300 ps and put repeaters on 6, ``place6966/A`` and
``_48223_/B2`` among them; 2 stood within 40 um of their driver and one
(``wire11710/A``, 56.3 um) had no free point on its way. It is not yet
laid out, and the class stands in ``signoff/pending``.

The final ECO of the fourth layout
----------------------------------

The ECO stage's repair step was run again on the fourth layout's
clock-step database and extraction, with ``split_slow_wires`` of commit
73af880 after repair_design (``make dpd-final`` in the trial's clone, 14
threads, the ECO scripts of commit 73af880, the signed-off tile's views).
A first run was cut by the end of a session in the first pass of its
incremental route; the second ran from the clock-step database again and
wrote the same edited database (``5_3_eco_edits.odb``, same size, same
slow-wire lines in the log).

.. list-table::
   :header-rows: 1

   * - part of the repair step
     - what it did
   * - before
     - setup -50.0 ps SS, +204.0 ps FF; hold -12.5 ps SS, -29.2 ps FF;
       43 slew violations
   * - clock
     - 1 buffer beside the 19 register clock pins of ``clk_macro_18``
   * - repair_design
     - 8 cells resized, 20 buffers in 37 nets
   * - slow wires
     - 9 input pins over 300 ps; repeaters (BUFx12f, halfway) on 6:
       ``_48223_/B2`` (341.7 ps, 78.5 um from ``place8414``),
       ``place6966/A`` (320.0 ps, 102.8 um from ``wire11905``),
       ``place6954/A``, ``wire9611/A``, ``place5305/A``, ``place5375/A``;
       2 left to repair (11.0 and 35.9 um from their drivers) and
       ``wire11710/A`` with no free point on its way
   * - setup, hold
     - 9 cells resized (to +7.9 ps on the estimate), 541 hold buffers
   * - legalisation and route
     - 583 cells changed, 1,129 nets and 1,417 nets of abutting cells
       rerouted; violations after each pass 6,844, 514, 205, 1, 0 (50 min)

The step took 58 minutes, and fill, the final database, its reports and GDS
9 more. The flow's own report of the final database (``make dpd-report
DPD_REPORT_STAGE=6_final``) reads setup +6.0 ps SS, hold +16.4 ps SS and
+0.8 ps FF, shift setup +5,445.8 ps SS, 51,267 cells.

Final sign-off of the fourth layout
-----------------------------------

``signoff run signoff/dpd.toml --out build/signoff/dpd8 -j 13 --record``
on that final database and GDS, with the signed-off tile's views and
``signoff/pending`` empty, 105 minutes (with the views, the scan check and
flat timing beside it): **SIGNOFF PASS**, 29 checks passed, antenna,
frozen, rebuilt, faults and record not applicable; record wrote the run's
figures to ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - class
     - fourth layout (``dpd7``)
     - after the final ECO (``dpd8``)
   * - electrical
     - fail: ``place6966/A`` 378.4 ps, ``_48223_/B2`` 340.4 ps at SS
     - pass: 0 pins over 320 ps; worst ``_43077_/Y`` 315.3 ps SS (an
       INVx1 on ``u_hub.dir_theta_in[87]``), ``_58947_/A1`` 277.7 ps TT
       and 274.8 ps FF; worst capacitance 17.45 of 23.04 fF
   * - slack, func SS
     - +6.9 / +15.3 ps
     - +6.0 ps (tile 7's ``dir_phi_out_band`` into ``u_hub.phi[133]``) /
       +16.4 ps (bank 2 into tile 2's ``fac_rdata[23]``)
   * - slack, func TT and FF
     - TT +134.6 / +7.8, FF +202.6 / +0.8 ps
     - TT +134.3 / +7.8, FF +202.5 / +0.8 ps; the worst setup at TT and FF
       is tile 1's ``scan_out`` into ``scan_out[1]``, the worst FF hold
       ``u_coefficients.beat_data[9]`` into ``beat_data[33]``'s scan input
   * - slack, shift
     - SS +5,446.7, TT +5,584.6, FF +5,652.6 / +15.3, +7.8, +0.8 ps
     - SS +5,446.7, TT +5,584.3, FF +5,652.5 / +16.4, +7.8, +0.8 ps
   * - ir
     - VDD 1.5802%, VSS 1.2789%
     - the same: VDD 1.5802% (9.96 mV at ``g_bank[1]``), VSS 1.2789%
   * - clocks
     - 32.1 ps TT, 0 of 7,310 over; port skew 44.5 ps SS
     - the same: 32.1 ps TT, 0 of 7,310 over; port skew 44.5, 36.8 and
       32.1 ps at SS, TT and FF
   * - routing, drc, lvs
     - pass, 691,478 um of wire
     - pass: 0 violations, 0 opens of 53,329 nets, 691,055 um of wire
   * - power, goals
     - 265.8 mW, die 189,473 um2
     - 265.8 mW, die 189,473 um2

The figures of the fourth layout's table in the section before give the
TT and FF setup of register endpoints only (+200.7 and +282.5 ps, and
+5,600.7 and +5,682.5 ps in shift). The run's worst, which counts the
output paths, is the one in this table.

The tile's sign-off was run again on the same tile and the current
repository (``signoff run signoff/tile.toml --out build/signoff/tile6 -j
13``, 17 minutes alone on the machine): SIGNOFF PASS, 28 checks passed,
record 17 of 17 figures within their bounds of ``runs/signoff.csv``
(setup +16.1 ps, hold +7.7 ps, 22.11 mW), as in run ``tile5``.

Own checks on the same final database and sign-off run:

.. list-table::
   :header-rows: 1

   * - check
     - command
     - result
   * - flat timing
     - ``make flat-timing FLAT_TOP_RUN=build/signoff/dpd8
       FLAT_TILE_RUN=build/signoff/tile5`` (10 min)
     - PASS: func SS +3.1 / +16.9 ps, FF +230.0 / +0.8 ps; shift SS
       +5,403.1 / +16.9 ps, FF +5,655.4 / +0.8 ps. Worst SS setup
       ``m_axis_tready`` into ``u_coefficients.sequence_number[7]``,
       worst FF setup tile 1's ``theta_out[1]`` to ``scan_out[1]``,
       worst hold the scan path of the sign-off
   * - SLVT share
     - ``make vt-share`` with the same runs
     - PASS: 0 of 383,675 cells
   * - scan shift
     - ``tests/scan/scan_check.py dpd`` on ``build/tile/6_final.v`` and
       ``build/dpd/6_final.v``, as ``make scan-shift-dpd`` runs it
     - PASS: 8 chains, 1,593 s
   * - floorplan and chains
     - ``flow/check_floorplan.tcl`` on ``build/dpd/6_final.odb``, as
       ``make dpd-check-final`` runs it
     - PASS, every check
   * - hand-off views
     - ``make -j2 views-check VIEWS_STAGES= VIEWS_DIR=build/views``
     - PASS (``runs/views.rst``, section The signed-off layout)

Misses by class: none at either level. Weaknesses: the worst FF hold is
+0.8 ps, on a scan path inside the top, in sign-off and in flat timing
alike; the worst slew at SS is 4.7 ps under the limit; the top was built
in steps (synthesis to tree in the trial's build folder by the flow of
c15e587, global route by that of 89dbf4d, detailed route by that of
4566174, the ECO stage by that of 73af880), and a clean ``make signoff``
from an empty build folder has not yet been run on these scripts.

The clean run's first stages
----------------------------

``make -j2 dpd-cts`` in a fresh clone of commit c4badf8 with an empty build
folder (``time``: 64 min 22 s, 8 threads a job, two jobs side by side),
alone on the machine:

.. list-table::
   :header-rows: 1

   * - stage
     - ended after (min)
     - same as the signed-off layout's file
   * - tile synthesis
     - 1.6
     - ``1_synth.v``: yes, byte for byte
   * - tile floorplan, grid, slices, placement, placed views
     - 8.9
     - ``4_place.odb``: yes
   * - tile tree
     - 11.8
     - ``4_cts.odb``: yes
   * - top synthesis, floorplan, grid, pins and bumps (beside the tile)
     - 14.5
     - ``1_synth.v``, ``3_pdn.odb``: yes
   * - tile global route
     - 19.7
     - ``5_1_grt.odb``: yes
   * - top placement with its reports (beside the tile)
     - 30.6
     - ``4_place.odb``, ``4_place.v``: yes
   * - tile detailed route, fill, final database
     - 51.8
     - ``5_route.odb``, ``6_final.def``, ``6_final.v``: yes
   * - tile views at SS and FF
     - 54.4
     - ``dpd_tile.lef``, ``dpd_tile_SS.lib``, ``dpd_tile_FF.lib``: yes;
       the SPEF differs only in its date line
   * - top tree and its repair
     - 64.4
     - ``4_1_tree.odb``, ``4_cts.odb``: yes

The signed-off tile and the top's tree of the signed-off layout therefore
come back bit for bit from the committed files. The stages after the tree
were not run here. With this layout's times for them (global route 53,
detailed route 89, ECO stage 60, fill, final database, reports and GDS 9,
the top's sign-off about 100 beside the tile's, flat timing 10), a clean
``make -j2 signoff`` takes about 385 minutes.

Stage times of the third layout
-------------------------------

From the build folder's file times and the stage logs; 14 threads for the
top's detailed routing and ECO stage, 8 for the rest, the top's sign-off at
``-j 10`` beside nothing else.

.. list-table::
   :header-rows: 1

   * - stage
     - wall time
   * - tile synthesis
     - 1.3 min
   * - tile floorplan, grid, slices, placement
     - 5 min
   * - tile tree, routing and fill
     - 51 min
   * - tile views (three corner sessions)
     - 8 min
   * - top synthesis
     - 1.2 min
   * - top floorplan, grid, pins and bumps
     - 4 min
   * - top placement with its report
     - 16 min
   * - top tree and repair
     - 16 min
   * - top global route and repair
     - 49 min
   * - top detailed route
     - 66 min
   * - top ECO clock step (4 wires split)
     - 48 min
   * - top extraction and ECO repair step
     - 55 min
   * - top fill, final database, GDS
     - 2 min
   * - top sign-off
     - 87 min
   * - tile sign-off (third layout, beside other runs)
     - 38 min
   * - flat timing, four sessions side by side
     - 7 min

Serially, as ``make signoff`` ran until now, that is about seven hours
(417 minutes). The top's front end now runs on the placed tile's views beside the
tile's tree and routing, and the ECO's clock step passes the database on
when the tree has split the long wires itself; with those, a clean run
takes about 350 minutes, close to six hours.

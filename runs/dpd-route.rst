Top level: placement on the routed tile's views, clock tree, routing
===================================================================

Run: ``make dpd-place dpd-cts dpd-route`` on the views of the routed
tile (``runs/tile-route.rst``), flow of commits 1067e8d and c23e9ba, 8 threads. Slack at
SS unless named.

Placement
---------

Floorplan, grid and placement again on the routed tile's abstract, whose M3
and M4 are now occupied. After placement: setup -56.2 ps (TNS -739.9 ps),
hold +17.4 ps at SS and -75.0 ps at FF, the latter on paths into and out of
the tiles, which the placed tile's views (no clock tree, 18.4 ns of clock
path) had hidden.

Clock tree: three trials on the placed top
------------------------------------------

The trials ran on the placed top of the previous record with views of the
tile after its clock tree (insertion 245 to 285 ps at SS).

1. Stock tree, tiles and SRAMs as the builder's macro sinks, SRAMs hung on the
   nearest register leaf afterwards: the top's registers at a mean of
   539 ps, the tiles' pins spread from 169 to 352 ps (the macro tree's last
   wires drive the tiles' pins directly, 206 um on average), and the banks
   from 572 to 977 ps, one of them 137 um from its leaf.
2. Register tree alone, every macro tapped from it by arrival: the register
   mean fell to 435 ps, so a tile's pin had to be clocked at 170 ps, earlier
   than any tree net near the tiles; the tiles ended 290 to 450 ps late.
3. The builder's tree with the tiles as macro sinks, which balances their
   insertion delay against the registers on average, then every tile and
   SRAM taken off its net and tapped by arrival with a buffer of its own,
   each tap moved at most three times by its measured delay, and the best
   tap of each kept. This is ``flow/dpd/cts.tcl``.

The tap search uses a linear estimate of the new buffer and its wire
(35 ps plus 0.45 ps/um at SS), which misjudges long wires; moves overshoot,
and the kept taps leave the errors below.

Clock tree: the run on the routed tile's views
----------------------------------------------

Tile insertion 204.4 ps at SS (mean of 184.3 and 224.6). Register mean
465.9 ps at the build; after the taps, at SS:

============================ ================= ========
pins                         arrival (ps)      error
============================ ================= ========
tiles' clk (target 261.5)    201.4 to 271.9    -60.1 to +10.4
banks' clocks (465.9)        428.2 to 490.2    -37.7 to +24.3
capture buffers (465.9)      463.5, 476.8      -2.4, +10.9
============================ ================= ========

After repair (7,703 hold buffers) the registers' clock latency is 434 to
677 ps at SS (mean 480), 255 to 445 ps at FF (mean 286). Timing after the
tree, ``flow/dpd/report.tcl`` on 4_cts: setup -96.2 ps (TNS -5,321.7 ps),
hold +33.2 ps SS and -7.1 ps FF. The worst setup paths run from
``m_axis_tready`` to the output registers ``u_coefficients.beat_data*``:
those registers are clocked 107 ps before the mean that the port budget
counts from, and hold repair put four buffers (100 ps) on the input path.
Next: place the stream registers on one leaf near the mean, and take the
port paths out of hold repair where their budget already covers hold.

Global routing: stopped, not converging
---------------------------------------

``flow/dpd/route.tcl`` with M2 to M5 derated by 0.5 and M6 and M7 by 0.2,
15 congestion passes allowed. The router ran two rounds of 15 extra passes,
disabling non-default rules on clock nets between them (``GRT-0273``), in
about 40 minutes, and was stopped in the third. One pass alone
(``DPD_PIN_ADJUSTMENT=0.5 DPD_UPPER_ADJUSTMENT=0.2``, ``flow/dpd/congestion.tcl``)
gives::

  Layer   Resource   Demand   Usage   Max H / Max V / Total Overflow
  M2        763711   214322  28.06%   18 / 1 / 21830
  M3        981394   193274  19.69%    1 / 3 / 74
  M4        754720   228144  30.23%   11 / 0 / 20912
  M5        759459   128170  16.88%    1 / 4 / 56
  M6       1629034   306876  18.84%    8 / 0 / 13388
  M7       2617235    37174   1.42%    1 / 3 / 28
  Total    7505553  1107960  14.76%   40 / 11 / 56288

The overflow is horizontal (M2, M4, M6) and lies in the bank row: by the
report's 10,080 congested cells, all but 361 units of overflow are between
y = 120 and 180 um (the bank row runs from 138.24 to 168.24 um), and 90%
between x = 80 and 280 um, from tile T3's column to the notch's inner
corner, where the scheduler, the direction hub and back-substitution sit.
The named nets in those cells are the banks' read data ``fac_rdata*``
(11,206 cell entries), the direction network (``u_hub.dir_phi_in``,
``u_hub.dir_theta_in``, ``dir_phi_out``, ``dir_theta_out``) and the
scheduler's issue tables and operand registers. The vertical layers are
barely used: every east-west bus between the hub and the western tiles and
banks runs along the 30 um bank row, which is the only corridor below M6
(the tiles' abstracts block M1 to M5), and over the south row's tops on M6.

Picture: ``runs/dpd_congestion.png`` (``flow/dpd/congestion.tcl`` at 0.5 and
0.2, reduced with ImageMagick ``convert -resize 60% -colors 64``). The tiles show as full because their abstracts block
M1 to M5.

Next, by cause: widen the bank row, or give the channels between tiles
east-west room (they are plain 12 um channels by the specification), and
move the hub's wide buses off it: the banks' read data could go to
back-substitution over M6 and M7 on the tiles' own columns rather than
along the row.

Second attempt: pin layers derated by 0.3, M6 and M7 by 0.1
-----------------------------------------------------------

To tell the derating's share from the row's, ``flow/dpd/route.tcl`` was run
with M2 to M5 at 0.3 and M6 and M7 at 0.1. It too ran 15 extra passes
without clearing the overflow and started a second round; it was stopped
after 20 minutes. One pass at those settings (``DPD_PIN_ADJUSTMENT=0.3
DPD_UPPER_ADJUSTMENT=0.1``, ``flow/dpd/congestion.tcl``)::

  M2   9790    M3   3    M4   13688    M5   0    M6   4816    M7   1

28,298 in all, half the first figure, still horizontal and still in the
bank row. The derating is not the cause: the row is. No detailed routing,
GDS or sign-off of the top exists.

Trial: a 45 um bank row
-----------------------

To check the cause, the top was floored, gridded and placed again with the
bank row 45 um tall in place of 30 (``DPD_BANK_ROW_HEIGHT=45``; die
519.6 x 366.48 um, notch from y = 183.24 um, 1.42:1), on the same synthesized
netlist and tile views, in a build folder of its own, and given one
global-routing pass on the placed database
(``DPD_CONGESTION_STAGE=4_place``, pin layers 0.3, M6 and M7 0.1)::

  M2   2312    M3   3    M4   2866    M5   1    M6   834    M7   2

6,018 in all, against 28,298 with the 30 um row at the same derating (that
figure is after the clock tree, whose buffers add some). The row's height
is the lever.

45 um bank row: clock tree and global routing
---------------------------------------------

The same trial folder was taken on through ``flow/dpd/cts.tcl`` and
``flow/dpd/route.tcl`` (12 threads, flow of commit cb88d6a with the row at
45 um). Clock tree: tiles' pins -14.8 to +0.1 ps from target, SRAMs -28.4
to +20.5 ps; registers' latency 470 to 601 ps at SS (mean 503), 270 to
377 ps at FF (mean 296); setup -150.2 ps (TNS -11,208) and hold +14.7 ps on
placement parasitics after repair.

Global routing converged: no overflow on any layer after at most 10 extra
passes (M2 19.2%, M3 15.0%, M4 18.1%, M5 9.8%, M6 11.4%, M7 0.9% used).
On global-route parasitics before repair: setup -185.4 ps, hold -33.2 ps.
Repair at global route then went wrong: setup repair ended at -609.6 ps
(TNS -6,450.8 ps at the startpoints), worst endpoint
``g_tile[1].u_tile/scan_en``. Both the clock-tree and the routing scripts
freed ``scan_en`` from its case analysis for all of repair, so setup repair
timed the scan enable as a 1 GHz path into every flop and tile and spent
itself there; the after-tree setup figures above (-96.2 and -150.2 ps)
carry that too. The run was stopped during hold repair. The scripts now
free the enable only for electrical and hold repair.

Clock tree again with the scan enable held for setup repair (commit
90ebb74, resumed from the built tree in the same trial folder): setup
repair ended at -63.7 ps (worst endpoint in back-substitution's complex
MAC, ``u_backsub.u_mac.u_lane_q.accumulator[44]``), and hold repair, with
5,307 buffers and setup violations allowed, left setup at -128.7 ps (TNS
-5,657.7 ps, half the earlier -11,208) and hold +14.7 ps. Hold repair costs
65 ps of setup: its buffers land on critical paths.

Global routing of that tree (``flow/dpd/route.tcl`` of 90ebb74): no
overflow on any layer after at most 12 extra passes (M2 19.2%, M4 17.8%,
M6 11.6% used); on global-route parasitics before repair, setup -144.4 ps
and hold -5.6 ps. Its repair was still running when this record was
written, so no repaired or detailed-routed figure exists.

The 45 um row is now the flow's outline (``doc/plan.rst``); the top's
results in the main build folder are still those of the 30 um row, so the
next run of make takes the top from its floorplan again.

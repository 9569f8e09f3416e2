Feldkirch-DPD specification
===========================

Feldkirch-DPD adapts the predistortion coefficients of one transmit chain. It
captures blocks of 256 sample pairs of actuator input x and observed error e
for two bands, factors each band's weighted least-squares problem with complex
Givens rotations (QR-RLS), solves both bands by back-substitution after each
capture, and sends the stepped coefficients to the actuator on an AXI4-Stream.
It is an ASAP7 hard macro at 1.0 GHz, built as eight copies of the hardened
rotation tile ``tile`` (module ``dpd_tile``) inside the top level ``dpd``
(module ``dpd_top``), with ten SRAMs at the top.

The ports, registers, stream formats and the outcome of every meeting of two
requests on one resource are in the interface specification. This document
gives the arithmetic, the schedule, the floorplan and the clocking, and derives
the main sizes and margins. The reference model (``model/dpd_model.py``)
implements this document bit for bit.

Sizing parameter
----------------

``CORDIC_ITERATIONS`` (N) in ``dpd_pkg`` sets the number of micro-rotations in
every CORDIC pipeline. N can be 14 to 18. The schedule period T is 40 cycles.

Number formats
--------------

All values are two's-complement integers with an implied binary point.
``rnd(v, k)`` rounds v divided by 2^k to nearest with ties away from zero, and
``sat_w(v)`` clamps v to the range of a w-bit signed number.

.. code-block:: text

   rnd(v, k) = (v >= 0) ? (v + 2^(k-1)) >> k : -((-v + 2^(k-1)) >> k)
   sat_w(v)  = min(max(v, -2^(w-1)), 2^(w-1) - 1)

.. list-table::
   :header-rows: 1

   * - quantity
     - width
     - fraction bits
     - range
   * - stream sample (x, e, I and Q)
     - 16
     - 15
     - [-1, 1)
   * - regressor and tile operand x
     - 20
     - 12
     - [-128, 128)
   * - stored factor element K²r (I and Q)
     - 20
     - 12
     - [-128, 128)
   * - CORDIC datapath
     - 28
     - 16
     - [-2048, 2048)
   * - scale β (configuration)
     - 17, unsigned
     - 16
     - [0, 1]
   * - pre-scale factor G
     - 19, unsigned
     - 18
     - [0, 1]
   * - solution w
     - 22
     - 16
     - [-32, 32)
   * - coefficient c
     - 18
     - 15
     - [-4, 4)

The CORDIC datapath has four guard bits above the 20-bit operand and four
below it. Operands are below 2^19 in magnitude in operand units, CORDIC A grows
them by at most K√2 (2.33) and CORDIC B by at most K times the length of its
input vector, so no CORDIC value reaches 2^26.

The four low guard bits keep the truncation of the micro-rotations from biasing
the factor. Without them, a small negative b shifts to -1 in every late stage
and adds one LSB to a, about 4 LSB a vectoring pass, so that pivots of columns
that carry no new information settle near 4/(1 - β) and the update of a block
at -14 dBFS left more error than no update. With them, the model's solution
leaves the same weighted error as a floating-point solution.

Regressors
----------

Rows use samples 3 to 255 of a block, so a block gives 253 rows (row r uses
sample n = r + 3). For band b, with o the other band, the regressors of sample
n are formed from the stream samples as follows. Squares are exact.

.. code-block:: text

   p2_b(n) = rnd(xI_b(n)^2 + xQ_b(n)^2, 15)        unsigned, 17 bits, 15 fraction bits
   p4_b(n) = rnd(p2_b(n)^2, 15)                     unsigned, 18 bits, 15 fraction bits
   term 0:  u = rnd(x_b, 3)                          per component, I and Q
   term 1:  u = sat_20(rnd(x_b * p2_b, 18))
   term 2:  u = sat_20(rnd(x_b * p2_o, 18))
   term 3:  u = sat_20(rnd(x_b * p4_b, 18))
   error:   u = rnd(e_b, 3)

Regressor j (1 to 16) of row r is term t = (j - 1) / 4 of sample n - m, with
tap m = (j - 1) mod 4. Columns 1 to 4 are the linear taps, 5 to 8 the
third-order self terms, 9 to 12 the cross terms and 13 to 16 the fifth-order
terms. The error column input of row r is the error regressor of sample n.
Coefficient index 0 to 15 on the output stream is column 1 to 16.

Each sample needs 18 real products (four squares, two fourth powers, and three
terms of two components for each band). Because the taps are earlier samples,
only the tap-0 terms of a new sample are computed, and the others are shifted
down a tap line.

Rotation cells
--------------

Each band has a 16 x 16 upper-triangular factor R with a real diagonal and an
error column z. Every capture starts from a zero factor: the first row of a
capture (r = 0) reads every stored operand as zero. Cell (i, j) with j > i is
an internal cell, (i, i) a boundary cell and (i, e) an error-column cell, which
works as an internal cell. The input of cell (1, j) is regressor j, and the
input of cell (i, j) for i > 1 is the x that cell (i-1, j) forwarded in the
same row.

The bank holds K²R, where K is the gain of N micro-rotations
(K = prod over i < N of sqrt(1 + 2^-2i), 1.64676 for N from 14 to 18). The
pre-scale multiplies the stored operand s by G, which carries β/K, and the
post-scale multiplies the forwarded value by KINV2, which is 1/K².

.. code-block:: text

   KINV1 = round(2^18 / K)   = 159188
   KINV2 = round(2^18 / K^2) =  96667
   G     = rnd(β * KINV1, 16)               when processing starts
   GB    = β * 4                            pre-scale factor of a bypassed row

Values enter the CORDIC datapath shifted left by the four guard bits, and
leave it rounded by ``rnd(v, 4)``.

Micro-rotation
~~~~~~~~~~~~~~

Stage i (0 to N-1) of every CORDIC pipeline applies one micro-rotation to a
pair (a, b) with a direction bit d. The shift is arithmetic, so it truncates
toward minus infinity.

.. code-block:: text

   d = 1:  a' = a + (b >>> i),  b' = b - (a >>> i)
   d = 0:  a' = a - (b >>> i),  b' = b + (a >>> i)

In vectoring mode d is (b >= 0) before the stage, and the stage records d. In
rotation mode d comes from a direction word. In a bypassed row, described
below, the stages of an internal cell add nothing (a' = a, b' = b).

Boundary cell (i, i)
~~~~~~~~~~~~~~~~~~~~

1. Quadrant pre-rotation of x = (xI, xQ), shifted left by 4 into 28 bits: q = 0 if
   xI >= 0, else q = 1 if xQ >= 0, else q = 2. q = 0 leaves x, q = 1 maps it
   to (xQ, -xI) and q = 2 to (-xQ, xI).
2. CORDIC A vectors (a, b) = x in N stages and records the bits σ. Its result
   a_A is K|x|.
3. The stored operand s is the I part of element (i, i), or zero in row 0.
   CORDIC B vectors (rnd(s * G, 14), a_A) and records the bits τ. Its result
   a_B is K² r_ii, and the element is written back as (sat_20(rnd(a_B, 4)), 0).
4. The row is bypassed when x is zero and s is zero. The bypass bit goes with
   the direction word.

The φ word is {bypass, q, σ} (N + 3 bits, σ bit i is stage i) and the θ word
is τ (N bits). A bypass word always has q = 0, because its boundary input is
zero, and q = 3 never occurs (the tile treats it as 2).

Internal and error-column cell (i, j)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

1. x, shifted left by 4, is pre-rotated by the q of the row's φ word, as above.
2. CORDIC A rotates (a, b) = x by the σ bits, giving (xr, xi).
3. The stored element s = (sI, sQ), or zero in row 0, is pre-scaled:
   gI = rnd(sI * G, 14) and gQ = rnd(sQ * G, 14), with GB in place of G in a
   bypassed row.
4. CORDIC B rotates (gI, xr) and CORDIC C rotates (gQ, xi), both by the τ
   bits, giving (aB, bB) and (aC, bC).
5. The element is written back as (sat_20(rnd(aB, 4)), sat_20(rnd(aC, 4))),
   and the cell forwards
   x' = (sat_20(rnd(bB * KINV2, 22)), sat_20(rnd(bC * KINV2, 22))).
   In a bypassed row the post-scale factor is 2^18, so x' equals x.

A bypassed row leaves x unchanged and only scales the stored element by β,
because sign steering on a zero vector would rotate by about 100 degrees. The
forwarded x of an internal cell carries the phase of the row's boundary input,
which is common to the whole remaining row and its error, so the least-squares
solution is unchanged. Because β scales R on every row, the forgetting factor
of the least-squares cost is β².

Back-substitution
-----------------

After the last row both bands are solved for w in R w = z, from row 16 up to
row 1. r_ij and z_i are the stored elements. A pivot below the floor gives a
zero step and sets the row's status bit, because a single tone leaves pivots a
few LSB above zero whose solutions would walk the coefficients to saturation.

.. code-block:: text

   floor = max(pivot floor register, 1)
   for i = 16 down to 1:
       r = I part of element (i, i)
       if r < floor:  w_i = 0, flag row i
       else:
           acc  = z_i * 2^16 - sum over j > i of r_ij * w_j      complex, exact (48 bits)
           e    = index of the leading one of r                  (0 to 19)
           m    = floor(2^39 / (r << (19 - e)))                  21 bits
           w_i  = sat_22(rnd(sat_24(acc >>> e) * m, 20))         I and Q separately
   c_j = sat_18(c_j + rnd(w_j, 1 + step))                       I and Q separately

The unit solves band A and then band B on one lane of two real multipliers,
which form the I and Q parts of a complex term in two cycles and also apply
the reciprocal. A solve takes 618 cycles. Solving the bands in parallel took
352 cycles but twice the hardware, about 25,000 cells, which the top level's
cell limit cannot hold.

The products r_ij w_j are complex: (rI wI - rQ wQ, rI wQ + rQ wI). Because acc
is exact, the order of the sum does not change the result. The saturation of
acc >>> e to 24 bits only acts where w saturates anyway. An update that
saturates any coefficient component sets the saturation bit of its status
word.

Coefficient store
-----------------

The store holds 16 complex coefficients for each band. The reset set has
coefficient 0 (linear, tap 0) equal to 1.0 (32768) in both bands and every
other coefficient zero. The store is loaded with the reset set after rst_n and
after each coefficient-reset request, and the reset set is then sent as a full
update, so that the store and the actuator always hold the same set.

Folding onto the tiles
----------------------

Each band has 136 factor elements and 16 error-column elements, 304
operations a row for both bands and 38 for each tile. Tile k (0 to 7) holds
columns k + 1 and 16 - k of both bands and error-column rows 2k + 1 and 2k + 2
of both bands.

.. list-table:: Operation index in a tile (also the bank word address)
   :header-rows: 1

   * - operations
     - index
   * - column k + 1, rows 1 to k + 1
     - 19b + (i - 1)
   * - column 16 - k, rows 1 to 16 - k
     - 19b + (k + 1) + (i - 1)
   * - error column, rows 2k + 1 and 2k + 2
     - 19b + 17 + (i - 2k - 1)

Here b is 0 for band A and 1 for band B. A forwarded x stays in its tile's x
store, except the error-column x of row 2k + 2, which crosses to tile k + 1.
The x store has 34 slots: 16 for the forwarding operations of each band and
one link slot for each band (slot 17b + 16).

Tile pipeline
~~~~~~~~~~~~~

Cycle 0 is the cycle in which the scheduler presents an operation on the
tile's ``op_`` ports.

.. list-table::
   :header-rows: 1

   * - cycle
     - stage
   * - 0
     - issue; x store read, or external operand on ``x_ext``
   * - 1
     - x operand and operation registered; φ word on ``dir_phi_in``
   * - 2
     - quadrant pre-rotation
   * - 3 to N + 2
     - CORDIC A, one stage a cycle
   * - N - 1
     - bank read address on ``fac_raddr``
   * - N
     - bank read data on ``fac_rdata``, registered; θ request on ``dir_theta_req``, registered by the hub
   * - N + 1 to N + 2
     - pre-scale; θ word on ``dir_theta_in`` in N + 2
   * - N + 3
     - φ word of a boundary on ``dir_phi_out``
   * - N + 3 to 2N + 2
     - CORDIC B and C
   * - 2N + 3
     - θ word of a boundary on ``dir_theta_out``
   * - 2N + 3 to 2N + 5
     - post-scale, rounding and saturation
   * - 2N + 6
     - result on ``fac_w*`` and, where it forwards to the next tile, on ``x_link_out``
   * - 2N + 7
     - element written in the bank; own forwarded x readable in the x store

The factor loop, from the read address to the write, is N + 8 cycles (24 at
N = 16), within the required 40 + 2(N - 16).

Schedule
~~~~~~~~

The schedule is a static modulo schedule of period T = 40. Operation (b, i, j)
of row r issues at cycle 40r + o(b, i, j) after the first period starts, where
the offset o is fixed. Each tile issues at most one operation a cycle, so the
offsets of one tile's 38 operations are distinct modulo 40. Where o is above
40 the tile works on several rows at once, 23 at the deepest point at N = 16.

The offsets obey these rules, derived from the pipeline above and from the one
register at the tile output and the one in the direction hub that each
boundary word passes.

.. list-table::
   :header-rows: 1

   * - rule
     - bound
   * - direction words of the row's boundary (i, i)
     - N + 4 <= o(i, j) - o(i, i) <= T + N + 2
   * - x from cell (i-1, j) in the same tile
     - 2N + 7 <= o(i, j) - o(i-1, j) <= T + 2N + 6
   * - error-column x from the previous tile
     - 2N + 8 <= o(i, e) - o(i-1, e) <= T + 2N + 7
   * - row 1 takes its operands from the regressors of the current period
     - 0 <= o(1, j) < T

The lower bounds make every operand arrive in time. The upper bounds make every
direction word and x store slot live until its last reader, because the next
row rewrites them T cycles later. A bank word is read T cycles after its last
read and T - N - 8 cycles after its write, so no read meets a write to its own
address, and each bank port serves one access a cycle.

The offsets are built on a lattice. Boundary (i, i) of band b issues at
(i - 1) D + b B, where the row spacing D is the boundary-to-boundary loop
3N + 11 plus a few spare cycles and B offsets band B from band A. The cell
that feeds the next boundary issues within the spare cycles after N + 4, and
every other cell within a window of width min(D - 2N - 8, T + 2N + 6 - D)
from N + 4 after its boundary. That width makes any two choices in successive
rows of one column meet the x store and link rules, so each tile's slots can
be assigned by a bipartite matching of operations to free slots. A plain list
scheduler (rows in order, each operation at its earliest free slot) does not
close at any N, because full slots push a boundary late and leave a later
cell an empty window.

.. list-table:: Schedule from the reference model
   :header-rows: 1

   * - N
     - D
     - B
     - largest offset
     - deepest lag (periods)
     - capture estimate
     - bound
   * - 14
     - 54
     - 1
     - 830
     - 20
     - 11,684
     - 10,800
   * - 15
     - 57
     - 4
     - 878
     - 21
     - 11,734
     - 11,400
   * - 16
     - 59
     - 2
     - 907
     - 22
     - 11,765
     - 12,000
   * - 17
     - 62
     - 4
     - 955
     - 23
     - 11,815
     - 12,600
   * - 18
     - 65
     - 1
     - 1,002
     - 25
     - 11,864
     - 13,200

The capture estimate is 80 + 252 T + the largest offset + 2N + 8 + 618 + 40,
and the bound is 12,000 scaled by the factor loop, 300 (2N + 8). N = 14 and
N = 15 miss it, so the sizing takes N from 16 to 18.

``model/schedule.py`` checks the result at N = 14 to 18, statically against
the rules and cycle by cycle over all 253 rows (tile issue, bank ports, lanes,
tile outputs, the link, and the value held in every x store slot, link slot
and hub word at each read), and writes the tables of
``rtl/dpd_schedule_pkg.sv``, which the scheduler reads. A tile's own x store
write and a link write can fall in one cycle, so the x store has two write
ports.

Direction network
~~~~~~~~~~~~~~~~~

The hub holds one φ word and one θ word for each band and row (32 of each
kind). Each word is written by the one tile that holds its boundary, so the
hub has no write arbitration. Each tile has a φ lane and a θ lane, one word a
cycle each. The φ lane is read at issue from the scheduler's operation and the
θ lane from the tile's request. The tile raises the request N cycles after
issue, and the hub samples it on the next clock edge into its own request
registers. In cycle N + 1 the lane selects the word named by those
registers and loads it. The request crosses up to 250 um between a tile and
the hub, and the lane's select picks one of 32 words. When both lay in one
cycle, the path from tile 2 missed setup at SS by 65.6 ps in the top's
sign-off of the second layout and by 78.9 ps in its flat timing, so the wire
and the select now lie in separate cycles. One shared lane would not serve,
because φ and θ words of different rows are due in the same cycle.

Capture budget
--------------

From the last beat of a block to the status beat, at N = 16 and T = 40:

.. list-table::
   :header-rows: 1

   * - phase
     - cycles
   * - hand-off and tap priming (four reads, 72 products)
     - 80
   * - rows 1 to 252 enter at one a period
     - 10,080
   * - drain of the last row (largest offset plus 2N + 8)
     - 947
   * - back-substitution
     - 618
   * - update, 32 coefficient beats and status
     - 40
   * - total
     - 11,765, within 12,000; the workload measures 11,773

The locked goal scales the bound with the factor loop, 40 cycles at N = 16.
The workload run of the testbench measures the figure.

Size as built
-------------

At N = 16 the tile and the top's own logic are larger than the requirements'
estimates. These figures are the planned size, corrected: the design is at
full size, nothing was added to reach a size and nothing was left out to
meet one.

.. list-table:: Standard cells at N = 16
   :header-rows: 1

   * - level
     - estimate
     - synthesized
     - routed
   * - tile
     - 24,000
     - 40,124
     - 41,837
   * - top's own logic
     - 18,000
     - 45,476
     - 52,829
   * - macro, eight tiles and the top
     - about 210,000
     - 366,468
     - 387,525

The synthesized figures are those of sign-off's size check (``synth_cells``
in ``runs/signoff.csv``). The tile's is the netlist of its signed-off layout,
and the top's is the 800 ps netlist of commit a1737ac (``make dpd-synth``)
without its 18 SRAM and tile instances. The routed figures count the cells of
the final netlists other than fill and taps, for the signed-off tile
(``make tile-final``, record ``runs/tile-signoff.rst``) and the top's second
layout (``make dpd-final``, record ``runs/dpd-closure.rst``).

N = 16 is the smallest setting that meets the capture bound. The bound is
12,000 cycles scaled by the factor loop, so it moves by 600 cycles an
iteration, while the capture time moves by only about 50, since only the
drain grows with N. Below 16 the bound falls under the capture estimate (see
the schedule table). Nor does accuracy ask for more: at N = 16, with the four
low guard bits, the model's solution leaves the same weighted error as a
floating-point solution (record ``runs/model-guard-bits.rst``). Each further
iteration would add about 1,400 cells to every tile (one stage of about 450
cells in each of A, B and C, and longer direction words), about 11,000 over
the macro.

The tables below give the cells by unit. Registers are counted by their
names. Yosys names no other cell in a flat netlist, so each combinational
cell is counted in the unit of the nearest register, SRAM or tile input that
it feeds, and a cell that only drives a macro or port pin in the unit of the
register behind it. ``flow/check/cell_units.py NETLIST`` makes the count.

.. list-table:: Tile, routed netlist of the signed-off layout
   :header-rows: 1

   * - unit
     - cells
     - flops
   * - CORDIC A, 16 stages
     - 7,087
     - 880
   * - CORDIC B, 16 stages
     - 7,273
     - 896
   * - CORDIC C, 16 stages
     - 7,288
     - 896
   * - of A, B and C, the eight guard bits (4 above, 4 below the operand)
     - 4,610
     - 752
   * - direction words along the stages
     - 1,137
     - 544
   * - x store, 34 slots
     - 5,202
     - 1,440
   * - pre-scale, two 20 x 19-bit multipliers
     - 4,676
     - 267
   * - post-scale, two multipliers with rounding and saturation
     - 3,575
     - 402
   * - quadrant pre-rotation
     - 353
     - 106
   * - control, port registers and clock gate
     - 1,843
     - 858
   * - synthesized cells in the routed tile
     - 38,434
     - 6,289
   * - cells of synthesis not in the routed tile, mostly buffers removed
       before placement
     - 1,690
     -
   * - buffers of placement, clock tree and repair
     - 3,403
     -

.. list-table:: Top level, 800 ps synthesized netlist
   :header-rows: 1

   * - unit
     - cells
     - flops
   * - back-substitution
     - 12,825
     - 1,494
   * - direction hub
     - 10,242
     - 1,400
   * - basis generator, with the regressor registers
     - 8,754
     - 1,860
   * - coefficient store and output
     - 6,532
     - 1,229
   * - scheduler
     - 5,160
     - 887
   * - capture
     - 968
     - 359
   * - ties, mostly at the factor banks' write masks and unused data bits
     - 777
     -
   * - control, resets and the rest
     - 218
     - 33
   * - total
     - 45,476
     - 7,262

The CORDIC pipelines are 54% of the synthesized tile. As the first synthesis
found (record ``runs/first-synthesis.rst``), the tile outgrew its estimate
through the guard bits, the x store, the direction words carried beside the
stages and the Kogge-Stone carries that the clock needs. At the top the
back-substitution, the direction hub with its 16 lanes and the basis
generator are each about half of the top's estimate or more.

Floorplan
---------

The die is an L whose bounding box is about 3:2, with its northeast quarter
cut out for the transmit datapath. The SRAMs are placed unturned, mirrored or
turned by 180 degrees only (R0, R180, MX, MY), because ASAP7 is a FinFET
process whose fins and gates run in one direction.

The outline is a formula, not a fixed size. ``flow/tile/floorplan.tcl``
sizes the tile from its synthesized cells, and ``flow/dpd/floorplan.tcl``
computes the die from the tile's outline, so the die moves whenever the
tile's outline moves. The figures below are those of the third layout, in
which the tile and the top were placed and routed at commit b8dae35 on the
RTL of 666fbbb. They are read from the signed-off tile's abstract and the
top's floorplan report, and they match the top's final database.

.. list-table:: Outline, third layout
   :header-rows: 1

   * - item
     - value
   * - tile outline
     - 75.168 x 138.24 um (core 73.008 x 136.08 um) at 60% utilization, portrait, eight identical
   * - bounding box
     - 517.008 x 366.48 um, notch 258.504 x 183.24 um from x = 258.504 um
   * - south row
     - T2 to T7, west to east, 12 um channels, 2.16 um above the die's south edge
   * - bank row
     - 45 um above the die's south row of tiles as drawn from the outline (42.84 um between the
       lifted south row and the north row), each factor bank (8.36 x 28 um) beside its tile and
       midway in the row
   * - northwest
     - T0 and T1 above the bank row, mirrored (MX) to face it, and the hub east of T1

RTL freeze
~~~~~~~~~~

The RTL was frozen at commit b6fd616. One change followed it, at commit
666fbbb: the hub registers the tiles' θ requests (see the direction network
above), because the request path missed setup on the routed top. It removes
four flops from the tile and adds 48 to the hub. The outline moved with the
tile's cells. The second layout's tile was 75.6 um wide, on a die of
519.6 x 366.48 um with a notch of 259.8 x 183.24 um. In the third layout
``make tile-floorplan`` starts from 5,949.2 um2 of synthesized cells with their
scan flops (its log line ``floorplan: cell area``), and the outline follows:

* core area at 60% utilization: 5,949.2 / 0.60 = 9,915.3 um2;
* core width at the portrait aspect of 1.871: sqrt(9,915.3 / 1.871) =
  72.80 um, rounded up with the 1.08 um margins to whole sites and M5 tracks
  (0.432 um): die width 75.168 um, core width 73.008 um;
* core height: 9,915.3 / 73.008 = 135.81 um, to whole double rows (0.54 um):
  136.08 um, die height 136.08 + 2 x 1.08 = 138.24 um; the synthesized cells
  fill 5,949.2 / (73.008 x 136.08) = 59.9% of the core;
* die width: six tiles, five 12 um channels and two 3 um margins,
  6 x 75.168 + 5 x 12 + 2 x 3 = 517.008 um;
* bank row: 45 um. With 30 um the top's first global-routing pass overflowed
  by 28,298 to 56,288 on the horizontal layers, all in the bank row, which is
  the only corridor below M6 between the hub and the western tiles and
  banks; with 45 um the same pass gave 6,018 and the router cleared it
  (``runs/dpd-route.rst``);
* die height: two tiles, the 45 um bank row and a 45 um strip along the
  north edge, 2 x (138.24 + 45) = 366.48 um (1.41:1, about 3:2);
* notch: the northeast quarter, 517.008 / 2 x 366.48 / 2 = 258.504 x 183.24 um;
* bounding box: 517.008 x 366.48 = 189,473.1 um2, within the specification's
  limit of 190,424 um2;
* die area of the L: 189,473.1 - 258.504 x 183.24 = 189,473.1 - 47,368.3
  = 142,104.8 um2.

The tile is 10,391.2 um2 against the specification's limit of 10,451 um2.
The south row stands 2.16 um (four row pairs, 45 M4 tracks) above
the die's south edge, inside the same outline: each tile has its scan pins
on its south edge, and with the row flush on the die edge the router had no
room to leave them (18 M5 shorts in the first detailed route of the top).
The placer puts each tile's pins on their tracks, which can shift a tile by a
few nm, and a tile that then stands more than 12 um from its western
neighbour is moved back by one M5 pitch (0.048 um). In the third layout
(``make dpd-floorplan``, report ``floorplan.txt``) the south row starts at
x = 3.024 um, the channel between T4 and T5 is 11.952 um and the other
channels are 12 um.

The width is six tiles, five 12 um channels and two 3 um margins
(6 x 75.168 + 5 x 12 + 6 = 517.008 um). The height is two tiles and the bank
row (2 x 138.24 + 45 = 321.5 um) with the spare 45 um as a strip along the
north edge, so the box is 1.41:1 and the notch is the northeast quarter.
The hub holds the capture
buffers (16.72 x 84 um) and capture unit next to the ``s_axis_`` pins on the
notch's west edge, the scheduler, basis generator and direction network at the
inner corner, and back-substitution and the output in the bank row under the
notch, next to the ``m_axis_`` pins on the notch's south edge. ``clk`` enters
at the inner corner, and the scan pins are on the south edge. The centre of
every tile lies within 245 um of the inner corner (T2 and T7, 245.0 um in the
third layout), so each hop of the direction network is one registered cycle.

Tiles route on M1 to M5 and carry their supply pins on M5. The top routes
signals on M1 to M7 and carries the power mesh on M8 and M9. Static IR drop is
shared out as 1% in the tile and 2% at the top.

In each tile the placement script puts every CORDIC-pipeline and scale
register in bit order: the registers of one stage stand in a column, bit b in
row b of its slice band, with columns in pipeline order and folded so that
each pipeline starts and ends on the tile's bank-row side. The registers are
then fixed, and a check reads them on their sites in the routed database.

Bit slices
~~~~~~~~~~

A CORDIC stage adds or subtracts on both of its 28-bit registers in the same
cycle, and one direction bit chooses which (``dpd_cordic_stage``). It selects
the addend of every bit, true or inverted, and the carry into bit 0, and the
carry network then runs up the bits to bit 27. In vectoring mode the
direction bit is the sign of the stage's b input, bit 27 of the b register
before it. Stage k adds the other register shifted right by k, so its bit i
takes bit i + k of the stage before, and its top k + 1 bits all take bit 27.
In the late stages these operands reach up to 15 bits across.

``flow/tile/slices.tcl`` places the registers so that these wires run along
one column. North is the tile's bank-row side, where its bank and operand
pins are.

.. list-table:: Slice placement in the tile
   :header-rows: 1

   * - item
     - placement
   * - bit b of a register
     - row b of its band, one row (0.27 um) a bit, bit 0 at the south
   * - a and b registers of one stage
     - side by side in one band, a to the west
   * - strips
     - A, B and C from west to east, each a third of the core (24.48 um)
   * - stages 0 to 7
     - levels 0 to 7, southward from the north side, in the west half of the
       strip for A and C and the east half for B
   * - stages 8 to 15
     - levels 7 to 0, back north in the other half of the strip
   * - levels
     - bands of 28 rows, 45 rows (12.15 um) apart, level 0 in rows 373 to 400
       and level 7 in rows 58 to 85
   * - scale units
     - a band of 46 rows from row 418, each unit's registers west to east in
       pipeline order, the pre-scale units over the start of B and C and the
       post-scale units over their end

With one row per bit, the direction bit of a stage is one net up its band,
each span of the carry network is as tall as the bits that it spans, and the
shifted operand of stage k rises k rows (4.05 um at stage 15) instead of
crossing the tile. Bit b of one stage feeds bit b of the next, a level away
or, at the turn from stage 7 to stage 8, across the strip. The adders between
two levels are left to global placement.

Every pipeline starts and ends on the north side, next to the bank ports and
the tile's north pins. A ends at level 0 in the rows where B and C begin, so
its 28 output bits run straight east along their rows (24.5 um to B, 36.7 um
to C). B and C take the same direction bit in each stage, so they go south
side by side, 12.3 um apart. On the way back they stand in the outer halves
of their strips, 36.7 um apart, and the direction bits of stages 8 to 15
cross that distance.

The script places the registers FIRM and records each one's site in the
database (properties ``slice_x`` and ``slice_y``). ``make tile-check-slices``
fails when a register has left its recorded site or is no longer fixed, or
when a register's bits no longer stand on one site, one row apart.
``make tile-slice-report``, part of ``make tile-reports``, lists every slice
register of the routed tile by pipeline, stage and bit with its row and site
in ``build/tile/reports/slice_report.txt``. A scale unit's stage there is its
column's place from the west. The report of the signed-off tile is in
``runs/tile-slices.rst``.

Clocking and test
-----------------

``clk`` is the only clock, 1.0 GHz in mode ``func`` and 100 MHz in mode
``shift``, where ``scan_en`` is held at 1. Clock gates are ICG cells behind the
wrapper ``dpd_clock_gate``, with the test enable on ``scan_en``. A tile's
pipelines are gated off between captures. Both SRAM macros have typical-only
Liberty views, so their timing is an estimate and carries a 10% derate.

Clock trees. In the tile, ``clk`` feeds the pipeline's clock gate and 44
free registers; the gate feeds the other 6,245. The tree is built from LVT
buffers on M5 (BUFx4 to BUFx12), and the builder balances the gated branch
against the free one, the gate itself being clocked early enough for its
enable (about 200 ps before its registers). The tile's views carry its
insertion delay as clock-tree-path arcs (184 to 225 ps at SS, 108 to 135 ps
at FF in the routed tile).

At the top, ``clk`` enters at the notch's inner corner. The builder makes the
register tree to the top's 7,262 flops with the eight tiles as macro sinks,
so that on average a tile's pin is clocked its own insertion delay ahead of
the top's registers. Three kinds of sink are then taken off the builder's
leaves and tapped by arrival (``flow/dpd/cts.tcl``): each tile, each SRAM,
and the registers on port paths, in groups of at most 24 by place, since the
port budgets count from the registers' mean and the builder clocks the
registers near the root late. Each gets a BUFx8 of its own, standing at the
driver of the tree net whose arrival, plus the buffer and the wire to the
pins, comes closest to its target: the registers' mean less the tile's
insertion for a tile, the registers' mean otherwise. The buffer drives the
long wire, so the builder's nets carry only its input pin. Taps that come
out late are moved to earlier nets; sinks that come out early get BUFx4 pads
between the tap and their buffer. A tile's registers then line up with the
top's, and an SRAM is clocked with the registers that talk to it.

Scan is full. Flops become SDFH scan flops by the project's script, and chains
are stitched by location inside each tile and at the top. Every chain enters
and leaves on the south edge.

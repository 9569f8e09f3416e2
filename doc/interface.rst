Feldkirch-DPD interface
=======================

This page gives what you see at the ports of ``dpd_top`` and ``dpd_tile``:
the stream formats, the configuration registers, the status word, reset, and
the outcome wherever two requests meet on one address or resource. Every cycle
count is in cycles of ``clk``. The arithmetic is in the specification.

Ports of the top level
----------------------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - use
   * - ``clk``
     - in
     - 1
     - core clock, 1.0 GHz
   * - ``rst_n``
     - in
     - 1
     - reset, active low, synchronous to ``clk``
   * - ``s_axis_tdata``
     - in
     - 128
     - sample pair or configuration word
   * - ``s_axis_tvalid``
     - in
     - 1
     - input beat valid
   * - ``s_axis_tready``
     - out
     - 1
     - 1 whenever the block is out of reset
   * - ``s_axis_tuser``
     - in
     - 1
     - 1 marks a configuration beat
   * - ``m_axis_tdata``
     - out
     - 64
     - coefficient or status word
   * - ``m_axis_tvalid``
     - out
     - 1
     - output beat valid
   * - ``m_axis_tready``
     - in
     - 1
     - output beat accepted
   * - ``m_axis_tlast``
     - out
     - 1
     - last beat of an update (the status beat)
   * - ``m_axis_tuser``
     - out
     - 1
     - 1 marks the status beat
   * - ``scan_en``
     - in
     - 1
     - scan shift enable, also the test enable of every clock gate
   * - ``scan_in``
     - in
     - 8
     - scan chain inputs
   * - ``scan_out``
     - out
     - 8
     - scan chain outputs

A beat is transferred in a cycle in which both valid and ready are 1. Both
streams follow AXI4-Stream: once ``m_axis_tvalid`` is 1, it and
``m_axis_tdata``, ``m_axis_tlast`` and ``m_axis_tuser`` hold until the beat is
accepted or ``rst_n`` falls (see Reset).

Input stream
------------

A sample beat (``s_axis_tuser`` = 0) carries one sample pair of both bands.

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 15:0
     - band A actuator input x, I
   * - 31:16
     - band A actuator input x, Q
   * - 47:32
     - band A error e, I
   * - 63:48
     - band A error e, Q
   * - 127:64
     - band B, in the same order

The error e is the actuator input minus the gain-normalized observed output,
so the solution is added to the coefficients.

The input stream is never stalled while the block is out of reset. A sample
beat is written to the buffer being filled, if there is one, and is otherwise
dropped and counted. The drop count is reported in the next status beat.

Configuration
-------------

A configuration beat (``s_axis_tuser`` = 1) writes the register at
``s_axis_tdata[7:0]`` with the value in ``s_axis_tdata[63:32]``. Other bits
are ignored, and so is a beat to an address not listed.

.. list-table::
   :header-rows: 1

   * - address
     - register
     - bits
     - reset
     - meaning
   * - 0x01
     - scale
     - 16:0
     - 65208
     - β in units of 2^-16; values above 65536 are taken as 65536. The forgetting factor is β²
   * - 0x02
     - step
     - 3:0
     - 1
     - each coefficient moves by w 2^-step
   * - 0x03
     - pivot floor
     - 19:0
     - 256
     - a pivot (stored K²r_ii) below max(floor, 1) gives a zero step
   * - 0x04
     - settle
     - 15:0
     - 256
     - the next block's first sample beat is accepted at the earliest settle + 4 cycles after an accepted status beat
   * - 0x05
     - control
     - 0
     - 0
     - arm one block (a request, not stored as a register bit)
   * -
     -
     - 1
     - 0
     - continuous mode (stored)
   * -
     -
     - 2
     - 0
     - reset coefficients (a request)

Scale, step and pivot floor are taken two cycles after a block's last sample
beat, so a beat accepted up to then acts on that block and a later one on the
next block. The settle count is taken when the status beat is accepted, and a
settle beat accepted in that cycle acts on the next one.

Engine sequence
---------------

The engine works on one block at a time. Its states are idle, fill, process,
solve and send.

1. In idle, a block starts filling when an arm request is pending or
   continuous mode is on, no update is waiting to be sent, and the settle count
   has elapsed since the last accepted status beat. The pending arm request is
   then cleared. This happens at T, the later of the arm beat (or the beat
   that turns continuous mode on) and the status beat's acceptance plus the
   settle count. Requests take effect in the order of their beats, so an arm
   or coefficient-reset beat accepted at T or earlier finds the arm pending,
   and one accepted later finds the fill started.
2. In fill, the block takes the first 256 sample beats accepted from 4 cycles
   after T. Earlier sample beats are dropped and counted. The block is
   written to the buffer, which alternates between the two buffers from
   block to block.
3. In process, the block's 253 rows are rotated into the factor of each band.
4. In solve, both bands are solved and the coefficients are stepped.
5. In send, 32 coefficient beats and one status beat leave on the output
   stream. When the status beat is accepted the settle count starts, and the
   engine returns to idle.

The latencies seen at the ports are these:

.. list-table::
   :header-rows: 1

   * - from
     - to
     - cycles
   * - block's last sample beat
     - first coefficient beat of its update
     - 11,741 at N = 16, 11,791 at N = 17, 11,840 at N = 18
   * - coefficient-reset beat acted on at once (idle or fill)
     - first beat of the reset-set update
     - 6
   * - first cycle with ``s_axis_tready`` at 1 after reset
     - first beat of update 0
     - 2
   * - accepted beat of an update
     - next beat of that update
     - 1

An arm request that arrives in any state other than idle is held until the
engine is next idle and the settle count has elapsed, so every block is
captured under the coefficients that the actuator holds. A second arm request
while one is pending has no further effect.

A coefficient-reset request discards the block being filled, if any. Sample
beats accepted in the three cycles after the reset beat still go to the
discarded block and are not counted. The request is acted on in idle or fill at
once, at the end of process in place of solve, and in solve or send after the
update has been sent. A reset beat replaces the solve if it is accepted at
least 623 cycles before the update's first coefficient beat would be presented,
which is up to 11,118 cycles after the block's last sample beat at N = 16
(11,168 at N = 17, 11,217 at N = 18). A later one acts after the update. A
request acted on in idle or fill stops being pending at its beat. One
that arrives while another waits for the end of process or for an update to be
sent is merged with it, and any other gives its own reset-set update. The store
is then loaded with the reset set, which is sent as an update with the reset
bit set in its status word. A pending arm request stays pending.

Output stream
-------------

An update is 32 coefficient beats, band A coefficients 0 to 15 and then band B
coefficients 0 to 15, followed by one status beat.

.. list-table:: Coefficient beat (``m_axis_tuser`` = 0, ``m_axis_tlast`` = 0)
   :header-rows: 1

   * - bits
     - field
   * - 17:0
     - coefficient I, 15 fraction bits
   * - 35:18
     - coefficient Q, 15 fraction bits
   * - 39:36
     - coefficient index (column 1 to 16 is index 0 to 15)
   * - 40
     - band (0 is A)
   * - 63:41
     - zero

.. list-table:: Status beat (``m_axis_tuser`` = 1, ``m_axis_tlast`` = 1)
   :header-rows: 1

   * - bits
     - field
   * - 15:0
     - band A pivot flags, bit i - 1 for row i, 0 in a reset-set update
   * - 31:16
     - band B pivot flags, 0 in a reset-set update
   * - 47:32
     - sample beats dropped since the previous status beat, saturating at 65535
   * - 55:48
     - update sequence number, 0 for the first update after reset
   * - 56
     - reset set: this update is the reset set
   * - 57
     - saturation: a coefficient component saturated in this update, 0 in a reset-set update
   * - 63:58
     - zero

The drop count is sampled when the status beat is first presented. A beat
offered in that cycle or later counts toward the next status beat. Beats
written to a block that a coefficient reset discards are not counted.

Reset
-----

``rst_n`` is synchronous and active low. It must be held low for at least 2
rising edges of ``clk``. The testbench's cases hold it for 4, and the
random-start check (``make reset-random``) for 4 and for 2.

The minimum follows from the reset's path. ``rst_n`` passes two register stages. The
first one resets the top level's own logic and the second one resets the
tiles, so if ``rst_n`` is sampled low at edges 1 to L, the top level is held in
reset at edges 2 to L + 1 and the tiles at edges 3 to L + 2. Every control
register and valid bit has a synchronous reset on the free-running clock (the
tiles keep their valid bits and their clock-gate enable on ``clk``, not on the
gated clock), so one edge in reset clears a unit, and registers that hold only
data are read under a valid bit. The two levels pass operations, the tile
enable, θ requests, direction words and link writes to each other through
registers. When the top level leaves reset, at edge L + 2, it samples what the
tiles registered at edge L + 1, which is cleared only if the tiles were in
reset at that edge. This needs L + 1 to be at least 3, so L is at least 2.
With L = 1 the top level takes the requests that a tile raised at edge 2,
before its reset arrived.

From the cycle after the first rising edge at which ``rst_n`` is sampled low
until the first cycle after the first rising edge at which it is sampled high,
``s_axis_tready`` and ``m_axis_tvalid`` are 0. Both are driven from registers,
so in the cycle in which ``rst_n`` first falls they still show their earlier
values. An input beat accepted in that cycle is lost with the rest of the
block, and a configuration beat among them changes no register. An output beat
accepted in that cycle is transferred. One offered but not accepted is
withdrawn, and the beats after it in its update are never sent. A beat offered
in that first cycle is not taken, and it is taken in the next cycle. Reset
returns every register listed above to its reset value, drops a block being
filled or processed, and clears the drop count and the sequence number. After
reset the engine sends the reset set as update 0, and arms only after its
status beat has been accepted and the settle count has elapsed.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - requests
     - outcome
   * - bank read and bank write in one cycle
     - The schedule never reads a word in the cycle in which it is written,
       and an assertion on every bank checks it. Reads and writes of
       different words in one cycle both take place.
   * - capture and processing of one buffer
     - Cannot meet: a block is filled only while the engine is idle or
       filling, and buffers alternate.
   * - back-substitution and tile access to a bank
     - Cannot meet: back-substitution reads the banks only in solve, after
       the last tile write. The bank read port is switched to it for that
       state.
   * - configuration beat during a capture
     - Scale, step and floor are taken two cycles after the block's last
       sample beat. A configuration beat accepted up to two cycles after that
       beat acts on the block, and a later one on the next block. The settle
       count is taken when the status beat is accepted. A control beat acts
       as the engine sequence says: an arm is held, and a coefficient reset
       discards the block being filled.
   * - arm and coefficient-reset requests in one beat
     - The reset set is sent first, and the block is armed after it.
   * - arm, then a coefficient reset in a later beat
     - A reset beat accepted after T (Engine sequence, step 1) finds the
       fill started: it discards the fill, no arm stays pending, and no block
       follows the reset set. One accepted at T or earlier finds the arm
       pending, which stays pending, and the block is armed after the reset
       set.
   * - arm request while the engine is busy
     - The request is held until the engine is idle, no update is waiting
       and the settle count has elapsed. A second arm request accepted at T
       or earlier (Engine sequence, step 1) meets the pending one and has no
       further effect. One accepted later is pending for the next block.
   * - output stall during an update
     - Each beat holds until it is accepted. The next block is not armed
       until the status beat is accepted and the settle count has elapsed,
       so a stalled ``m_axis_tready`` delays the next capture and never
       overwrites an update. Sample beats offered meanwhile are dropped, and
       those offered from the cycle in which the status beat is first
       presented count toward the next status beat. A coefficient-reset
       request is acted on after the update has been sent.
   * - reset and a status beat
     - A status beat offered but not accepted when ``rst_n`` is first sampled
       low is withdrawn and never sent. One accepted in that cycle is
       transferred. Either way the next update is
       the reset set, numbered 0, whose drop count counts the sample beats
       dropped since the reset ended.

Ports of the tile
-----------------

All tile outputs come from registers. The cycle numbers are those of the tile
pipeline in the specification, counted from the operation's issue in cycle 0.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - use
   * - ``clk``, ``rst_n``
     - in
     - 1, 1
     - clock, and the reset after its two top-level register stages
   * - ``op_valid``
     - in
     - 1
     - an operation issues in this cycle
   * - ``op_boundary``
     - in
     - 1
     - 1 for a boundary cell
   * - ``op_band``
     - in
     - 1
     - band, 0 is A
   * - ``op_row``
     - in
     - 4
     - row i - 1
   * - ``op_column``
     - in
     - 2
     - 0 column k + 1, 1 column 16 - k, 2 error column
   * - ``op_address``
     - in
     - 6
     - bank word (the operation index)
   * - ``op_first``
     - in
     - 1
     - row 0 of the capture: the stored element reads as zero
   * - ``op_external``
     - in
     - 1
     - take x from ``x_ext`` instead of the x store
   * - ``op_read_slot``
     - in
     - 6
     - x store slot of the operand
   * - ``op_forward``
     - in
     - 2
     - 0 none, 1 own x store, 2 next tile
   * - ``op_write_slot``
     - in
     - 6
     - x store slot for the forwarded x
   * - ``x_ext_i``, ``x_ext_q``
     - in
     - 20, 20
     - regressor operand in cycle 0
   * - ``x_link_in_valid``, ``x_link_in_band``, ``x_link_in_i``, ``x_link_in_q``
     - in
     - 1, 1, 20, 20
     - error-column x from the previous tile, registered and written to link slot 17b + 16 one cycle later, so an operation issued two cycles after it can read it
   * - ``x_link_out_valid``, ``x_link_out_band``, ``x_link_out_i``, ``x_link_out_q``
     - out
     - 1, 1, 20, 20
     - error-column x to the next tile, in cycle 2N + 6
   * - ``fac_raddr``, ``fac_ren``
     - out
     - 6, 1
     - bank read in cycle N - 1, for every operation (a row-0 operation too, which ignores the data)
   * - ``fac_rdata``
     - in
     - 40
     - bank read data in cycle N, I in 19:0, Q in 39:20
   * - ``fac_waddr``, ``fac_wen``, ``fac_wdata``
     - out
     - 6, 1, 40
     - bank write in cycle 2N + 6
   * - ``dir_phi_in``
     - in
     - N + 3
     - φ word in cycle 1
   * - ``dir_theta_req_valid``, ``dir_theta_req_band``, ``dir_theta_req_row``
     - out
     - 1, 1, 4
     - θ request in cycle N, registered by the hub, for internal and error-column operations only (never for a boundary)
   * - ``dir_theta_in``
     - in
     - N
     - θ word in cycle N + 2
   * - ``dir_phi_out_valid``, ``dir_phi_out_band``, ``dir_phi_out_column``, ``dir_phi_out``
     - out
     - 1, 1, 1, N + 3
     - boundary φ word in cycle N + 3 (column 0 is k + 1)
   * - ``dir_theta_out_valid``, ``dir_theta_out_band``, ``dir_theta_out_column``, ``dir_theta_out``
     - out
     - 1, 1, 1, N
     - boundary θ word in cycle 2N + 3
   * - ``cfg_prescale``
     - in
     - 19
     - G, constant while the tile works
   * - ``cfg_bypass_scale``
     - in
     - 19
     - GB, constant while the tile works
   * - ``cfg_enable``
     - in
     - 1
     - clock enable of the pipelines, registered in the tile: 1 from at least one cycle before the first issue until 2N + 8 cycles after the last issue of any tile, so that link writes into the next tile are also covered
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 1, 1
     - scan chain of the tile

Design review
=============

The plan was read against the statement of work by reviewers who had no part
in it and who worked concrete cases through it. Each fault below was shown by
a failing case, and the plan was fixed before the RTL was written. No
requirement was eased. The last column names the test or run that covers the
fix. Bench runs are the ``+test=`` runs of ``dpd_tb``, and model checks are
the parts of ``model/check_model.py``.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - case
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - One direction word a cycle per tile cannot serve the schedule. A tile
       needs 34 φ words and 34 θ words a period, θ exists N cycles after φ,
       and words of different rows fall due in one cycle.
     - high
     - A φ lane and a θ lane per tile from a hub of 32 words of each kind
       with 16 read ports. Internal operations issue at least N + 4 cycles
       after their boundary.
     - model check ``schedule`` at N = 14 to 18; bench run ``workload``
       (capture_cycles)
   * - R2
     - In continuous mode a block captured while the previous one was
       processed was measured under old coefficients, and the error never
       settled.
     - high
     - The next block is armed only after the previous status beat is
       accepted and the settle count has elapsed.
     - bench runs ``workload`` and ``backpressure``
   * - R3
     - With e taken as observed minus input, adding the solution diverged.
     - high
     - e is the actuator input minus the gain-normalized observed output, and
       the solution is added.
     - model check ``convergence``
   * - R4
     - A silent band vectors (0, 0) at the other band's cross-term boundaries
       and rotates by about 100 degrees.
     - high
     - A boundary with zero input and zero stored pivot marks its row as a
       bypass, which leaves x unchanged and only scales the stored element.
     - model check ``silent_band``; bench run ``silent_band``
   * - R5
     - β multiplies R on every row, so the forgetting factor is β², not β.
     - medium
     - The scale register holds β, and the specification states the
       forgetting factor as β².
     - model check ``least_squares``
   * - R6
     - Tap priming takes four reads and 72 products, about 80 cycles, not 8.
     - medium
     - Budget corrected to 80 cycles.
     - bench run ``workload`` (capture_cycles)
   * - R7
     - The plain gap between the two tile rows was 29 um against the 12 um
       limit.
     - high
     - T0 and T1 sit directly above the bank row, which holds macros, and the
       spare height goes to the north edge.
     - floorplan check on the placed top (channels)
   * - R8
     - The tile outline could not hold about 5,300 flops and the adders of 48
       CORDIC stages at 60% utilization.
     - medium
     - Tile estimate raised, and the stored operand is read just before
       CORDIC B, which removes the carried operand and shortens the factor
       loop to N + 8.
     - first synthesis count; utilization of the placed tile
   * - R9
     - At N = 14 the capture time misses the bound, because the period is
       bound by 38 operations, not by the loop.
     - medium
     - The sizing prefers N from 15 to 18.
     - bench run ``workload`` at the chosen N
   * - R10
     - Feeding the M8/M9 mesh at one point a bump gave 2.7% of drop against
       the top's 2% share.
     - medium
     - Bumps at most 50 um apart, each feeding the M9 straps under its pad
       along their length.
     - ``signoff`` ir at both levels
   * - R11
     - One tone per band leaves pivots a few LSB above zero, whose solutions
       walk the coefficients to saturation.
     - high
     - A configured pivot floor gives a zero step and a status flag.
     - model check ``one_tone``; bench run ``one_tone``
   * - R12
     - A factor kept across captures re-applies old errors and grows without
       bound at β = 1.
     - medium
     - Every capture starts from a zero factor.
     - bench run ``workload`` (consecutive captures against the model)
   * - S1
     - A coefficient reset cleared the store but not the actuator, so the
       next update overwrote a good set with nearly zero. A reset of the block
       alone did the same, and the store's reset value was not stated.
     - high
     - The reset set is stated. After rst_n and after each coefficient-reset
       request the store is loaded with it and it is sent as a full update.
       A block being filled is discarded, and arming waits for the status
       beat and the settle count.
     - bench runs ``coefficient_reset``, ``reset_mid_traffic`` and
       ``reset_min_length``
   * - S2
     - The factor banks were turned by 90 degrees, which the FinFET process
       forbids, and unturned they did not fit the 24 um left in the south arm.
     - high
     - Banks only in R0, R180, MX or MY. Tiles of 62 x 116 um in a 438 x 292
       um box leave a 30 um bank row (45 um since the top's global routing
       overflowed the 30 um row).
     - floorplan check on the placed top (macro orientation)
   * - S3
     - A block armed while the engine was busy was captured under the old
       coefficients, and its update added the same correction a second time.
     - high
     - An arm request while busy is held until the pending update's status
       beat is accepted and the settle count has elapsed. Buffers keep
       alternating.
     - bench run ``arm_while_busy``
   * - S4
     - The first synthesis of the top level's own logic gave about 70,000
       cells against the 54,000 that the locked size allows. Back-substitution
       with one complex multiply-accumulate per band was 25,000 of them.
     - high
     - The bands are solved one after the other on one lane of two real
       multipliers (11,800 cells, 618 cycles a solve). The capture still
       meets its bound.
     - top synthesis cell count; bench run ``workload`` (capture_cycles)

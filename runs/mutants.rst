Mutants and coverage
====================

Runs: ``signoff run signoff/dpd.toml --only mutants,coverage`` and the same
for ``signoff/tile.toml``, first on the RTL of the first complete top, then
again after the tests below were added.

Coverage passed at both levels on the first run (lines and branches at or
above 90%; 22 points at the top and 15 in the tile are in constant functions
or code that constants switch off, which are not counted).

Mutants passed at both levels on the first run, with nine survivors. Each
was worked through. Two got a better test, the third block of the
``full_scale`` run: one band whose samples make ``x * p2`` land exactly on a
rounding tie, in both signs, and one band whose last row makes the
error-column post-scale forward exactly a tie.

.. list-table::
   :header-rows: 1

   * - survivor
     - outcome
   * - top, ``dpd_basis_multiplier.sv:58`` ``negative_pair`` stuck at 1
     - caught by ``full_scale`` (beat 116)
   * - tile, ``dpd_postscale.sv:85`` ``!b[27]`` stuck at 1
     - caught by ``full_scale`` (beat 99)
   * - top, the clock-gate enable of tile 1 stuck at 1
     - cannot be caught: it only saves power; every register that holds a
       value is loaded by a valid operation inside the enabled window
   * - top, ``dpd_x_store.sv:39``, bit 5 of slot 4 in tile 2 inverted on hold
     - cannot be caught at N = 16: the slot is read an even number of cycles
       (26) after its write, so the toggling bit reads back unchanged. The
       same mutation on a slot with an odd distance fails ``workload``
   * - top, ``dpd_control.sv:93``, ``fill_start`` without reset
     - cannot be caught with a reset of the stated minimum length: after one
       reset edge the state forces ``fill_start`` to 0, and its only reader is
       itself reset
   * - top, ``dpd_reciprocal.sv:89``, divisor triple loaded every cycle
     - cannot be caught: the divisor changes only at a start, which is always
       followed by the triple's own load
   * - top, ``dpd_basis.sv:160``, step counter hold select stuck
     - cannot be caught: the counter is read only together with
       ``issue_active`` and its delayed tags
   * - tile, ``dpd_postscale.sv:102``, bit 8 of the bypass constant
     - cannot be caught: a bypassed value is a multiple of 16, so bit 8 never
       reaches the result after the 22-bit shift
   * - tile, ``dpd_tile_control.sv:181``, ``phi_out`` loaded every cycle
     - cannot be caught at the top: the hub reads the word only with its
       valid bit, which is loaded at the same edge in both designs
   * - top, ``dpd_backsub.sv:195``, slot length of even rows 2 to 10
     - drawn after back-substitution was rewritten; every value is the same
       and each update comes 20 cycles later (capture 11,793 cycles). The
       interface states no exact latency, so no test from the specification
       catches it

The seven mutants that cannot be caught were also applied by hand to copies
of the RTL, and all eleven runs pass on each, which agrees with the reasoning
but does not prove it. The argument for the x store holds only at N = 16.

After the new tests: top, 45 caught, 1 proved equivalent, 5 survived; tile,
48 caught, 1 equivalent, 2 survived. Both levels pass the mutants check.

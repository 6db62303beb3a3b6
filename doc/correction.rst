The corrector writes y = (P - n) x R / 2^(s+31) as m x 2^-e with m in [1, 2)
and computes ::

    z = -ln y = e ln 2 - ln m,        result = round(256 P z),

with ln m from a piecewise-linear table over [1, 2). The Python model
(``model/correction.py``) defines every step bit for bit, and the RTL
matches it.

Reciprocal
^^^^^^^^^^

The reciprocal is formed once, when PUSHES is written, by the ``reciprocal``
module. With s the bit length of P (2^(s-1) <= P < 2^s) ::

    R = floor((2^(s+31) - 1) / P),        2^31 <= R <= 2^32 - 1.

R therefore always has its leading one at bit 31, and its truncation error is
below one unit, a relative error below 2^-31. The divider is a restoring
division with one quotient bit a cycle. Its remainder starts at 2^(s-1) - 1,
the part of the dividend above the 32 quotient positions, and every step
shifts in a one. After reset R = 0xFFFF_FFFF and s = 1, the values for P = 1.

.. list-table:: ``reciprocal`` ports
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Function
   * - ``clk``, ``reset_n``
     - in
     - 1
     - core clock, asynchronous active-low reset
   * - ``pushes``
     - in
     - 21
     - P, held from the cycle of ``pushes_written`` until ``recip_busy`` falls
   * - ``pushes_written``
     - in
     - 1
     - one-cycle start, also restarts a division in progress
   * - ``recip_value``
     - out
     - 32
     - R (register RECIPROCAL)
   * - ``recip_shift``
     - out
     - 5
     - s (register RECIP_SHIFT)
   * - ``recip_busy``
     - out
     - 1
     - high from the cycle of ``pushes_written`` for 33 cycles (STATUS bit 2)

``recip_value`` and ``recip_shift`` keep the previous result while the
division runs and change together on its last edge.

Arithmetic and widths
^^^^^^^^^^^^^^^^^^^^^

The difference d is shifted left by its count of leading zeros c, so the
product Q = (d << c) x R lies in [2^51, 2^53). If bit 52 of Q is set,
m = Q / 2^52 and e = s + c - 21, otherwise m = Q / 2^51 and e = s + c - 20.
Because y < 1, e is at least 1, and it is at most 21. The top 9 fraction bits
of m select one of 512 segments, and the remaining 23 bits interpolate within
it.

.. list-table:: Widths
   :header-rows: 1

   * - Quantity
     - Bits
     - Format and rounding
   * - d = P - n
     - 21
     - integer, from the readout multiplexer
   * - Q = (d << c) x R
     - 53
     - exact product
   * - m
     - 1 + 32
     - fraction truncated
   * - e
     - 5
     - 1 to 21
   * - table value ln(1 + i/512)
     - 32
     - 32 fraction bits, rounded to nearest
   * - table slope
     - 23
     - next knot minus this knot, same units
   * - interpolation slope x offset
     - 23
     - rounded to nearest 2^-32
   * - e ln 2
     - 36
     - ln 2 rounded to 32 fraction bits, equal to the last knot
   * - z
     - 36
     - 4 integer and 32 fraction bits
   * - P x z
     - 57
     - exact product
   * - result
     - 32
     - 24.8, rounded to nearest, saturated at 0xFFFF_FFFF

A count of 0 gives 0, and every count with n >= P gives 0xFFFF_FFFF. A
result of 2^24 or more saturates as well, which starts near P = 1.2 million
(from n = P - 1 at P = 1,200,000 and from n = P - 703 at P = 2,097,151).

Accuracy
^^^^^^^^

The specification's bound for 1 <= n <= P - 1 and an unsaturated result is ::

    |result/256 - f| <= 2^-10 f + 2^-7,        f = -P ln(1 - n/P).

The table size is set by the relative term. The chord of ln between two knots
lies below ln by (m - a)(a + h - m) / (2 xi^2) for a segment [a, a + h].
When e = 1 and n is small against P, m is close to 2 and z = ln(2/m) is
close to (2 - m)/2, so the chord error relative to z approaches h/4. With
h = 2^-9 (512 segments) that is 2^-11, half the allowed 2^-10. With 256
segments it would use the whole allowance. For e >= 2, z is at least ln 2 and
the chord error, below h^2/8, does not matter.

The widths are set by the absolute term, because every truncation below
enters the result multiplied by P, which reaches 2^21.

.. list-table:: Error budget at P = 2^21 - 1
   :header-rows: 1

   * - Source
     - Error in z
     - Error in counts
   * - reciprocal truncation
     - < 2^-31
     - < 2^-10
   * - mantissa truncation to 32 bits
     - < 2^-32
     - < 2^-11
   * - table knots rounded
     - < 2^-33
     - < 2^-12
   * - interpolation rounded
     - < 2^-33
     - < 2^-12
   * - final rounding to 1/256
     -
     - 2^-9
   * - chord of ln m
     - < 2^-11 z
     - < 2^-11 f

The sum is below 2^-11 f + 2^-8, half the specification's bound in both terms,
so the design margin is a factor of 2. The ln 2 constant is the table's last
knot, so its rounding cancels for e = 1 and is negligible against z >= ln 2
otherwise.

You can run the accuracy test with ``python3 -m pytest -s
tests/model/test_correction.py``. It checks every n from 0 to P + 1 for
P = 1, 2, 3, 7, 100, 1,000, 65,535, 65,536 and 100,000, the first and last
4,096 counts, the counts around P/2, P/4, P/8 and P/1024 and 20,000 random
counts for P = 1,000,000, 1,200,000 and 2,097,151, n = 1 to 64 for 400 random
P above 2^20, and 40,000 random pairs. It also checks that results never fall
as n rises and that saturation starts only where f reaches the 24.8 range.
The largest error measured is 0.472 of the bound, at P = 2,074,659 and n = 58
(``test_accuracy_small_counts``). The test fails if any case exceeds half the
bound.

Pipeline
^^^^^^^^

The ``dead_time_corrector`` takes one bin a cycle and returns its result
exactly 10 cycles later. A bin presented with ``valid`` in cycle k leaves with
``result_valid`` in cycle k + 10, with its ``last`` flag.

Each multiplier is split into slices of one operand, 7 to 9 bits wide, and
the slices are added in the following stage together with the rounding
constant. No stage then holds more than a narrow multiplier and its
carry-propagate adder. The table is read over two stages, because the whole
512-entry table in one cycle missed the clock on its decode wires after
routing (``runs/routing_gap_blockage.rst``). The interpolation is subtracted from e ln 2 minus the
table value in the same sum that adds its slices. That sum carries 23 more
fraction bits than z and adds 2^22 - 1 in place of the rounding constant
2^22, so its upper 36 bits equal e ln 2 minus the table value minus the
rounded interpolation, exactly as in the model.

.. list-table:: Stages
   :header-rows: 1

   * - Stage
     - Work
   * - 1
     - count leading zeros of d and shift it left
   * - 2
     - multiply by each of the four bytes of R
   * - 3
     - add the four partial products, select m and form e
   * - 4
     - read the four quarters of the table at the lower 7 index bits
   * - 5
     - select the quarter by the upper 2 index bits, form e ln 2
   * - 6
     - multiply the slope by the upper 8, middle 8 and lower 7 offset bits, form e ln 2 minus the table value
   * - 7
     - subtract the rounded interpolation, form z
   * - 8
     - multiply P by the four 9-bit slices of z
   * - 9
     - add the partial products and round to 24.8
   * - 10
     - saturate and apply the zero and n >= P cases

.. list-table:: ``dead_time_corrector`` ports
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Function
   * - ``clk``
     - in
     - 1
     - gated core clock
   * - ``reset_n``
     - in
     - 1
     - asynchronous active-low reset of the valid and last flags
   * - ``flush``
     - in
     - 1
     - drops every bin in flight
   * - ``pushes``, ``reciprocal``, ``recip_shift``
     - in
     - 21, 32, 5
     - P, R and s, static during readout
   * - ``valid``, ``last``
     - in
     - 1
     - a bin is presented, and it is the last bin
   * - ``difference``
     - in
     - 21
     - P - n, used when n < P
   * - ``saturate``, ``zero``
     - in
     - 1
     - n >= P, and n = 0
   * - ``result_valid``, ``result_last``
     - out
     - 1
     - the result of a bin, and of the last bin
   * - ``result``
     - out
     - 32
     - corrected count in 24.8
   * - ``busy``
     - out
     - 1
     - a bin is in flight

The corrector has no clock gate of its own. The enable of the gate that feeds
its ``clk`` must be high while readout is active, while ``busy`` is asserted
and in the cycle of ``flush``. Only the valid and last flags are reset. The
corrector copies P, R and s into local registers on every clock, so they must
be stable from the cycle before the first bin until the last result has left.
The configuration lock and the reciprocal's busy flag hold them there.

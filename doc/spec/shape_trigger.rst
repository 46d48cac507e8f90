Shape trigger
=============

The shape trigger of release 2 correlates each photomultiplier's merged
samples with a programmable 28-sample template and fires when the correlation
exceeds a threshold. Each photomultiplier has its own template filter, and the
three decisions join the trigger merge on its reserved shape input, where the
coincidence and first-sample rules of the other types apply. Release 1 carries
one filter as a tested unit (``template_filter``) outside the image, and the
trial build places three of them in the reserved area.

Filter arithmetic
-----------------

For photomultiplier ``p`` with merged sample ``m(s)`` (18 bits, 0 to 262143),
baseline ``b`` (SHAPE_BASELINE), coefficients ``c_0`` to ``c_27``
(SHAPE_COEFF, 18-bit two's complement) and threshold ``T`` (SHAPE_THRESHOLD,
32-bit two's complement):

.. code-block:: text

   x(s) = min(max(m(s) - b, -131072), 131071)      18 bits signed
   y(n) = sum over k = 0 .. 27 of c_k x(n + k)      40 bits signed, exact
   d(n) = y(n) > 256 T

Tap 0 multiplies the earliest sample, so the reference sample of ``y(n)`` is
``n``, the first tap of the template. Every product lies within
``-2^34 + 2^17 .. 2^34`` and the sum of 28 within ``-2^39 .. 2^39 - 1``, so
``y`` is exact in 40 bits and is never saturated. The comparison is strict and
exact, with ``256 T`` formed in 40 bits. Both multiplier operands are signed,
so each product fits one MULT18X18D in its signed mode.

A photomultiplier that is dead delivers merged samples of 0, which gives
``x = -b`` clamped. The trigger merge drops dead photomultipliers from the
shape coincidence with the same live rule as the other types, so a dead
channel's decisions are ignored.

Decision and trigger merge
--------------------------

The filter's decision ``d_p(n)`` reaches the trigger merge's input
``shape_candidate[p]`` in cycle ``n + L_CAP + SHAPE_IN``, with SHAPE_IN = 48,
the reserve of the trigger budget. There the shape condition is that the
number of live photomultipliers with ``d_p(n)`` reaches ``required(n)`` for
SHAPE_COINC, and the trigger fires on the first sample of the condition, as
for T1. A shape trigger therefore reaches ``trig_out`` at L_TRIG after its
reference cycle, the same latency as every release-1 type. The trigger type
bit is 5 and TRIG_MASK bit 5 enables it.

The last tap of ``y(n)`` is sample ``n + 27``, whose merged value is on the
merge output in cycle ``n + 27 + L_CAP + L_MERGE``. The decision is due 48 -
27 - 4 = 17 cycles later. These 17 cycles are shared as

.. code-block:: text

   T_IN + L_FILTER + T_OUT + T_PAD = 17

where ``T_IN`` is the number of registered transport stages from the merge
output to the filter's sample input, ``L_FILTER`` the filter's own latency
from its sample input to its decision output, ``T_OUT`` the registered stages
back to the trigger merge and ``T_PAD`` a delay that makes the sum exact.
``L_FILTER`` is a parameter of the unit and its value is fixed by the
implementation. The trial build uses T_IN = 3 and T_OUT = 3.

Filter ports
------------

.. table:: template_filter ports (clk_sys)

   ====================  =========  ===================================================
   port                  width      meaning
   ====================  =========  ===================================================
   clk_sys               1          clock
   rst_sys               1          synchronous reset
   sample                18         merged sample ``m(s)``, one per cycle
   sample_tag            8          tag of ``sample``, carried to the decision
   baseline              18         SHAPE_BASELINE, held
   threshold             32         SHAPE_THRESHOLD, held
   coefficient[0..27]    28 x 18    coefficient bank, held
   coefficient_load      1          load the bank into the working set
   sum                   40         ``y(n)``
   decision              1          ``d(n)``
   decision_tag          8          ``sample_tag`` of the reference sample ``n``
   output_valid          1          ``sum`` and ``decision`` are defined
   ====================  =========  ===================================================

A sample is taken in every clk_sys cycle. If sample ``n + 27`` is on
``sample`` in cycle ``t``, then ``sum`` and ``decision`` for ``y(n)`` are on
the outputs in cycle ``t + L_FILTER``, with ``decision_tag`` equal to the tag
that sample ``n`` carried. The bus side holds ``baseline``, ``threshold`` and
the bank stable between configuration copies. L_FILTER is 6.

Filter pipeline
---------------

The clamped sample goes straight into the A input register of tap 27 and
into a 27-stage delay line that feeds the A input registers of the other
taps. The working coefficient set is held in the B input registers and each
product in the multiplier's output register, with the pipeline register
bypassed. Taps 0 to 13 and taps 14 to 27 form two rows, each summed in three
registered levels, and a last level adds the two rows.

.. table:: template_filter pipeline

   ===============================  ======  ============================
   stage                            cycles  operands of each adder
   ===============================  ======  ============================
   multiplier input registers       1
   multiplier output registers      1
   row level 1, 7 sums a row        1       2
   row level 2, 3 sums a row        1       3, 2 and 2
   row level 3, the row sum         1       3
   ``sum`` and ``decision``         1       2 and 3
   L_FILTER                         6
   ===============================  ======  ============================

No adder takes more than three operands, so each one is at most one rank of
3:2 compressors ahead of a single carry chain. The decision is the sign of
``256 T - y(n)``, formed in 41 bits from ``T`` and the two row sums, so no
compare follows the last level. The threshold enters the pipeline only at
that level.

Coefficient loading
-------------------

The working coefficient set changes only on ``coefficient_load``, so one
output never mixes two sets. If ``coefficient_load`` is high in cycle ``c``,
the bank as it is in cycle ``c + 1`` becomes the working set for every output
whose last tap is on ``sample`` in cycle ``c + 1`` or later. Outputs whose
last tap is on ``sample`` in cycle ``c`` or earlier use the previous set. The
bank is taken a cycle after the strobe because the multipliers' own input
registers hold the working set. Loads in consecutive cycles are allowed and
each one follows the rule. A load in a cycle with ``rst_sys`` high is ignored,
and the working set is all zero after ``rst_sys``.

A change of ``baseline`` or ``threshold`` is in effect for every output from
``L_FILTER + 27`` cycles after the change, and the outputs before that may use
either value.

Reset
-----

The sample path has no reset, because it is refilled within 28 cycles.
``output_valid`` is low in the cycle after ``rst_sys`` and stays low until
the first output whose 28 taps were all taken after the reset, and it is high
from then on. ``decision`` is low while ``output_valid`` is low.

Registers
---------

The shape registers belong to release 2 and read 0 in release 1.

.. list-table:: Shape trigger registers
   :header-rows: 1

   * - register
     - address
     - range
     - reset
     - meaning
   * - SHAPE_COEFF[p][k] LO, HI
     - 0x2000 + 0x40 p + 2 k, + 1
     - 18-bit signed
     - 0
     - coefficient ``c_k`` of ``p``
   * - SHAPE_THRESHOLD[p] LO, HI
     - 0x2038 + 0x40 p, + 1
     - 32-bit signed
     - 0x7FFFFFFF
     - threshold ``T``
   * - SHAPE_BASELINE[p] LO, HI
     - 0x203A + 0x40 p, + 1
     - 0 .. 262143
     - 0
     - baseline ``b``
   * - SHAPE_COINC
     - 0x20C0
     - 1 .. 3
     - 2
     - coincidence, as T1_COINC
   * - SHAPE_LOAD
     - 0x20C1
     - write only
     -
     - any write loads all three banks

Photomultiplier ``p`` runs from 0 to 2. Coefficient ``k`` takes bits 15:0
in its LO word and bits 17:16 in its HI word, whose other bits are ignored,
and the baseline's HI word likewise holds bits 17:16. A write of SHAPE_LOAD moves the three
banks to clk_sys with the configuration copy and raises ``coefficient_load``
in one cycle for all three filters. The reset threshold can never be exceeded,
so the type is off until it is programmed.

Second template bank
--------------------

Release 3 adds a second coefficient bank to each filter, selected per output,
which is expected to grow the unit by under a tenth. The reserved area is
sized for three filters plus that tenth.

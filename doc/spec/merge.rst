Calibration and merge
=====================

Each photomultiplier is split on the board into a high-gain channel (x16) and
a low-gain channel (x1/4), so one low-gain code is worth 64 high-gain codes.
The two 12-bit codes overlap in 6 bits and together span 18 bits. Every one of
the 8 trace channels has a pedestal and a gain, and the three photomultipliers
each give one 18-bit merged sample per clk_sys cycle. The arithmetic below is
exact, and the reference model follows it bit for bit.

Channel order is the contract's: 0 PMT1 high gain, 1 PMT1 low gain, 2 PMT2
high gain, 3 PMT2 low gain, 4 PMT3 high gain, 5 PMT3 low gain, 6 AUX0, 7 AUX1.

Registers
---------

.. table:: Calibration registers

   ============  =======  ============  ===========  ========================
   register      format   range         reset        meaning
   ============  =======  ============  ===========  ========================
   PEDESTAL[c]   Q12.2    0..16383      0            pedestal in quarter codes
   GAIN[c]       Q1.15    0..65535      0x8000       gain, 0x8000 is 1.0
   SWITCH[p]     integer  0..4095       3900         raw high-gain code of the
                                                     switch-over, per PMT
   ============  =======  ============  ===========  ========================

Each register holds only the bits that the interface manual lists (PEDESTAL
13:0, GAIN 15:0, SWITCH 11:0), and higher bits of a write are dropped, so a
PEDESTAL write of 0x4000 gives 0 and a SWITCH write of 5000 gives 904.

Arithmetic
----------

For a channel with raw code ``r`` (12 bits, offset binary), pedestal ``p`` and
gain ``g``:

.. code-block:: text

   d = 4 r - p                                  signed, -16383 .. 16380
   h = floor((d g + 2^16) / 2^17)               high gain, in high-gain codes
   l = floor((d g + 2^10) / 2^11)               low gain, in high-gain codes

``floor`` rounds toward minus infinity, which is an arithmetic right shift of
the two's complement sum. Adding half of the divisor first rounds every value
to the nearest integer, and an exact half goes up (toward plus infinity) for
positive and negative values alike, so -1.5 becomes -1 and 1.5 becomes 2.

At ``g`` = 1.0 the low-gain result is exactly ``16 d``, which is 64 high-gain
codes per low-gain code. The nominal ratio is therefore built into the shift,
and GAIN of the low-gain channel only trims it.

The product fits one MULT18X18D. ``d`` needs 16 bits signed and ``g`` 17 bits
signed (16 bits unsigned), so ``d g`` lies within -1,073,659,905 ..
1,073,463,300 and the rounded sum within 32 bits signed. Before saturation
``h`` lies within -8191 .. 8190 and ``l`` within -524,248 .. 524,152.

The merged sample of photomultiplier ``p`` is

.. code-block:: text

   m = h(high-gain channel)   if r_hg <= SWITCH[p]
       l(low-gain channel)    otherwise
   m = min(max(m, 0), 262143)

The selection compares the raw high-gain code, not a calibrated value, so
the switch-over point does not move with the pedestal or the gain. A negative
result after pedestal subtraction reads 0, and a result above 2^18 - 1 reads
262143.

An auxiliary channel uses the high-gain formula and saturates to 12 bits:

.. code-block:: text

   a = min(max(h, 0), 4095)

Dead channels
-------------

A chip that is dead delivers raw code 0 on both of its channels, and its
merged sample is 0 whatever the pedestal and gain. Dead auxiliary samples
calibrate to 0 as well. A dead channel can therefore never exceed a trigger
threshold, because every threshold is at least 0.

Latency and configuration
-------------------------

The merged value of sample ``n`` is on the merge output in clk_sys cycle
``n + L_CAP + L_MERGE``, with L_MERGE = 4, and an auxiliary sample's
calibrated value follows its aux valid strobe by the same 4 cycles.

A configuration copy is in effect from the first cycle ``c_a`` in which
clk_sys holds the new values. Sample ``n`` is calibrated and merged with the
configuration in effect in its capture cycle ``n + L_CAP``, so every sample
with ``n + L_CAP >= c_a`` uses the new pedestals, gains and switch codes and
every earlier sample the old ones, with no sample mixing the two. An
auxiliary sample uses the configuration in effect in the cycle in which it is
on the aux capture output. Because the bus side holds the copy stable, each
pipeline stage can load its own part of the configuration from the held copy
with the update strobe delayed by the stage's depth.

Worked examples
---------------

All examples are hand cases of the reference model's tests (calibration and
merge arithmetic).

.. table:: Worked calibration examples

   ==========================  ========  ============================================  =========
   case                        d         arithmetic                                    result
   ==========================  ========  ============================================  =========
   high gain, unity            4000      (131,072,000 + 65,536) / 131,072 = 1000.5     h = 1000
   pedestal 402 (100.5)        3598      117,964,800 / 131,072 = 900.0 (899.5 exact)   h = 900
   pedestal 405 (101.25)       3595      117,866,496 / 131,072 = 899.25                h = 899
   tie below zero              -2        -65,536 + 65,536 = 0 (-0.5 exact)             h = 0
   tie below zero              -6        -131,072 / 131,072 (-1.5 exact)               h = -1
   negative after pedestal     -60       -1,900,544 / 131,072 = -14.5                  h = -15, m = 0
   low gain, unity             400       (13,107,200 + 1,024) / 2,048 = 6400.5         l = 6400
   low gain, gain 1024         1         2,048 / 2,048 (0.5 exact)                     l = 1
   gain 0                      16380     65,536 / 131,072                              h = 0
   gain 65535, high gain       16380     1,073,528,836 / 131,072 = 8190.4              h = 8190
   gain 65535, d = -16383      -16383    -1,073,594,369 / 131,072 = -8190.9            h = -8191
   aux tie                     7998      262,144,000 / 131,072 (1999.5 exact)          a = 2000
   ==========================  ========  ============================================  =========

.. table:: Worked merge examples (pedestals 0)

   ======  ======  ======  =========  =====================================  =========
   r_hg    r_lg    SWITCH  gain lg    selected and arithmetic                m
   ======  ======  ======  =========  =====================================  =========
   3900    61      3900    0x8000     h, d = 15,600, 3900.5                  3900
   3901    61      3900    0x8000     l, d = 244, 16 x 244 = 3904            3904
   3901    61      3901    0x8000     h                                      3901
   1       5       0       0x8000     l, d = 20                              320
   4095    4095    3900    0x8000     l, 262,080.5                           262080
   4095    4095    3900    32775      l, 536,855,524 / 2,048 = 262,136.5     262136
   4095    4095    3900    32776      l, 536,871,904 / 2,048 = 262,144.5     262143
   4095    4095    3900    65535      l = 524,152                            262143
   ======  ======  ======  =========  =====================================  =========

Note that the last code before saturation at d = 16380 is 262,136, because the
step at gain 32776 is 8 high-gain codes.

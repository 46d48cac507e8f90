Triggers
========

The station triggers are formed in clk_sys from the merged samples of the
three photomultipliers and from the calibrated auxiliary samples. There are
five types in release 1: threshold (T1), time over threshold (TOT),
multiplicity (MULT), auxiliary (AUX) and soft. Each type finds a reference
cycle, the types are combined into one trigger per reference cycle, and every
accepted trigger reaches ``trig_out`` exactly L_TRIG = 64 cycles after its
reference cycle. A photomultiplier trigger whose reference sample is ``n`` has
the reference cycle ``c_ref = n + L_CAP``, the cycle in which that sample is
on the capture output.

Registers
---------

.. table:: Trigger registers as used in clk_sys

   ==============  ==========  ===========  ======================================
   register        range       reset        clamp of the held value
   ==============  ==========  ===========  ======================================
   T1_THRESHOLD    0..262143   1000         none, 18 bits held
   T1_STRETCH      1..64       4            0 gives 1, above 64 gives 64
   T1_COINC        1..3        3            0 gives 1
   TOT_THRESHOLD   0..262143   200          as T1_THRESHOLD
   TOT_WINDOW      1..512      120          0 gives 1, above 512 gives 512
   TOT_OCCUPANCY   1..512      13           as TOT_WINDOW
   TOT_COINC       1..3        2            as T1_COINC
   MULT_THRESHOLD  0..262143   1000         as T1_THRESHOLD
   MULT_COINC      1..3        2            as T1_COINC
   AUX_THRESHOLD   0..4095     4095         none, 12 bits held
   AUX_ENABLE      bits 1:0    0            higher bits ignored
   TRIG_MASK       bits 5:0    0            higher bits ignored
   CONTROL.RUN     bit 0       0            copied with the configuration
   TRACE_LEN       16..2048    2048         low 4 bits cleared, then clamped
   PRETRIG_LEN     0..2047     640          clamped to TRACE_LEN - 1
   ==============  ==========  ===========  ======================================

The held value is the register's bits that the interface manual lists, or
the 18-bit value of a LO/HI pair, and the clamp is applied when the copy
arrives in clk_sys. A TRACE_LEN of 40 gives 32 and a TRACE_LEN of 8 gives
16. A threshold of 262143 can never be exceeded, so it disables its type.
TOT_OCCUPANCY above TOT_WINDOW also disables TOT. Type bit 5 (shape) has no
source in release 1.

Live photomultipliers
---------------------

Photomultiplier ``p`` is live at sample ``n`` when its chip is not dead
(``cap_dead`` low in cycle ``n + L_CAP``). With ``L(n)`` live photomultipliers,
every coincidence or multiplicity requirement ``C`` becomes

.. code-block:: text

   required(n) = max(1, min(C, L(n)))

and a condition is false whenever ``L(n) = 0``. A station that loses one chip
therefore keeps triggering on the other two, and a threefold T1 becomes a
twofold one.

Conditions
----------

All comparisons are strict (a merged value equal to the threshold is not
above it). Each type fires on the first sample of its condition, that is when
the condition holds at ``n`` and did not hold at ``n - 1``.

T1
   ``on_p(n)`` holds when some sample ``s`` in ``n - T1_STRETCH + 1 .. n``
   has ``m_p(s) > T1_THRESHOLD`` with ``p`` live at ``s``. The condition is
   that the number of live photomultipliers with ``on_p(n)`` reaches
   ``required(n)`` for T1_COINC. A hit at ``s`` therefore keeps its
   photomultiplier on for exactly T1_STRETCH samples, ``s`` included.

TOT
   ``count_p(n)`` is the number of samples ``s`` in
   ``n - TOT_WINDOW + 1 .. n`` with ``m_p(s) > TOT_THRESHOLD``. Photomultiplier
   ``p`` is over when it is live at ``n`` and ``count_p(n) >= TOT_OCCUPANCY``.
   The condition is that the number of over photomultipliers reaches
   ``required(n)`` for TOT_COINC.

MULT
   ``k(n)`` is the number of live photomultipliers with
   ``m_p(n) > MULT_THRESHOLD``. The condition is ``k(n) >= required(n)`` for
   MULT_COINC.

AUX
   Over auxiliary samples ``j``, the condition is
   ``(AUX_ENABLE[0] and a0(j) > AUX_THRESHOLD) or (AUX_ENABLE[1] and a1(j) >
   AUX_THRESHOLD)``. The reference cycle is the cycle in which sample ``j`` is
   on the aux capture output. Dead auxiliary samples calibrate to 0 and never
   fire. Because the auxiliary clock is unrelated to clk_sys, the pin latency
   is L_TRIG from that cycle with up to one clk_sys cycle of jitter against
   the auxiliary sample clock.

Soft
   The reference cycle is the cycle in which the synchronized SOFT_TRIGGER
   command arrives in clk_sys, which is cycle ``e + 11`` for the clk_sys edge
   ``e`` that coincides with the clk_bus edge taking the COMMAND word, unless
   the spacing of a repeated command (interface manual, Concurrent requests)
   delays the pulse.

Every condition is evaluated whether or not its type is enabled. A type gives
a candidate only when its TRIG_MASK bit is set, CONTROL.RUN is set and the
clk_sys configuration is valid, all in the reference cycle. A soft trigger
outside these conditions is dropped and counted nowhere.

Restart on a configuration copy
-------------------------------

When a copy arrives in cycle ``c_a``, the photomultiplier trigger logic
restarts at sample ``n_a = c_a - L_CAP``, which is also the first sample
calibrated with the new values. From ``n_a`` on it behaves as if every sample
before ``n_a`` had been below every threshold. The stretch and window
histories are empty, and the previous condition of every type is false. The
auxiliary condition restarts the same way at the first auxiliary sample on the
aux capture output in or after ``c_a``. A condition that is true across the
copy therefore fires again on the first sample after the restart, while a hit
before the restart can never combine with one after it.

Trigger merge
-------------

All candidates with the same reference cycle form one trigger whose type mask
has all of their bits. A candidate at ``c`` is accepted unless a trigger was
accepted at ``c - 1``, ``c - 2`` or ``c - 3``. Otherwise it is merged: its
bits are ORed into the accepted trigger's type mask and header, and
HOLDOFF_COUNT counts it once per merged cycle. The holdoff runs from the
accepted trigger only, so candidates at ``c + 1`` and ``c + 3`` both merge into
a trigger at ``c`` and a candidate at ``c + 4`` is accepted. Since the order
between types is free, no type has priority. The holdoff is not cleared by a
configuration copy.

``trig_accept`` is high in cycle ``c_ref + 63`` and ``trig_out`` in cycles
``c_ref + 64 .. c_ref + 67``. Two triggers accepted 4 cycles apart give one
8-cycle pulse on the pin.

.. table:: Trigger counters

   ==============  =====================================  =========================
   register        counts                                 visible from
   ==============  =====================================  =========================
   TRIGGER_COUNT   accepted triggers, 32 bits, wrapping   ``c_ref + 64``
   LOST_COUNT      accepted triggers that found no slot   ``c_ref + 64``
   HOLDOFF_COUNT   merged candidate cycles                candidate cycle ``+ 64``
   ==============  =====================================  =========================

LOST_COUNT and HOLDOFF_COUNT saturate at 65535. CLEAR_COUNTERS in cycle ``k``
makes every counter read 0 in ``k + 1``, and a count that falls in the same
cycle is kept (the counter reads 1). A clk_sys reset, by RESET_SYS or by PLL0
losing lock, clears every counter of the table and SHAPE_COUNT to 0, and
each reads 0 from the first access after the reset ends until its first
count after the reset.

Event fields set by the trigger
-------------------------------

An accepted trigger claims a slot in the trigger's ``trig_accept`` cycle. The
trace length and pretrigger length of the event are those in effect in
``c_ref``. Every header field below refers to the reference sample
``n_ref = c_ref - L_CAP``, also for auxiliary and soft triggers, and to the
auxiliary reference ``j_ref``, the last auxiliary sample on the aux capture
output in a cycle at or before ``c_ref`` since the last clk_sys reset.

.. table:: Header words set by the trigger

   ========  ===================================================================
   word      content
   ========  ===================================================================
   0         marker 0xEB01
   3         type mask of the accepted trigger and of every candidate merged
             into it, bit 0 T1, 1 TOT, 2 MULT, 3 AUX, 4 soft, 5 shape (as
             TRIG_MASK)
   4 [2:0]   chip dead at ``n_ref`` (bit 0 PMT1)
   4 [3]     auxiliary channels dead in ``c_ref``
   4 [12]    word 11 is not zero
   4 [13]    at least one candidate was merged into this trigger
   11        accepted triggers that found no slot since the previous trigger
             that claimed one, saturating at 0xFFFF
   12        TRACE_LEN in effect in ``c_ref``
   13        PRETRIG_LEN in effect in ``c_ref``
   14        ``k(n_ref)`` with the MULT_THRESHOLD in effect, for every type
   15        slot index
   16..21    ``m_p(n_ref)`` for PMT1..3, low 16 bits then high 2 bits each
   24        number of the PRETRIG_LEN auxiliary positions before ``j_ref``
             that the slot recorded since its release or reset
   26..30    0
   31        XOR of words 0 to 30
   ========  ===================================================================

The trace of photomultiplier channel ``ch`` holds samples
``n_ref - PRETRIG_LEN .. n_ref - PRETRIG_LEN + TRACE_LEN - 1``, and an
auxiliary trace holds ``j_ref - PRETRIG_LEN`` onward in the same way. A sample
word carries the raw code in bits 11:0, bit 14 when that code is 0 or 4095,
and bit 13 at index PRETRIG_LEN. A dead sample reads exactly 0x8000 (0xA000 at
the reference index), with bit 14 clear because its code did not come from
the ADC. Auxiliary positions before the first auxiliary sample since reset,
and positions that never arrived before the auxiliary group was closed, also
read 0x8000.

While the auxiliary channels are dead no auxiliary samples arrive, so their
part of the slot rules is suspended. A slot's auxiliary group is complete
after ``TRACE_LEN - PRETRIG_LEN - 1`` further auxiliary samples, or in the
first cycle at or after the photomultiplier group's completion in which the
auxiliary channels are dead, whichever comes first. The auxiliary part of
the claim rule (PRETRIG_LEN auxiliary samples since release) is waived while
the auxiliary channels are dead in the claim cycle. Auxiliary positions in the
pretrigger that the slot did not record since its release (the first
``PRETRIG_LEN - word 24`` of them) hold earlier data and are not specified.

A clk_sys reset discards the auxiliary samples that left the FIFO before it or
during it, and none of them is ``j_ref`` or a trace sample of an event taken
after the reset. An event whose ``c_ref`` comes before the first auxiliary
sample that leaves the FIFO after the reset has no auxiliary sample. Its
``j_ref`` stands for the position just before that first sample, so the
samples after the reset fill the positions after the reference index in order,
under the rules above. Such an event has the fields below in both releases.

.. list-table:: Event without an auxiliary sample after a clk_sys reset
   :header-rows: 1

   * - field
     - content
   * - word 4 [3]
     - 1, the auxiliary channels are dead in ``c_ref``
   * - word 4 [11]
     - 1
   * - words 9, 10
     - 0
   * - word 24
     - 0
   * - channels 6 and 7, index PRETRIG_LEN
     - 0xA000
   * - channels 6 and 7, index ``i`` above PRETRIG_LEN
     - the ``(i - PRETRIG_LEN)``-th sample after the reset when it arrived
       before the auxiliary group was complete, else 0x8000. The first sample
       after the reset arrives with the channels dead and reads 0x8000.
   * - channels 6 and 7, indices below PRETRIG_LEN
     - not specified

The event store starts its fill sweep when the slots first record after the
reset (event store section, Dead auxiliary channels), so the reference index
and every later position that no sample reached read as dead, never as older
data.

Worked examples
---------------

The examples are hand cases of the reference model's tests. Unity gain and
zero pedestals make the merged value equal to the raw high-gain code, and the
baseline is 50.

.. table:: Worked trigger examples

   ===================================================  =========================================
   setting and input                                    result
   ===================================================  =========================================
   T1 100, stretch 4, coincidence 3, hits at            fires at 103 (``c_ref`` 119), the first
   100 (PMT1), 102 (PMT2), 103 (PMT3)                   sample with all three on
   as above, hits at 200 (PMT1) and 204 (PMT2, PMT3)    no trigger, PMT1 is on for 200..203 only
   as above, PMT3 dead, hits at 500, 501                fires at 501, required min(3, 2) = 2
   as above, PMT2 and PMT3 dead, PMT3 raw 4000          no hit from the dead channel, a PMT1 hit
                                                        fires alone
   TOT 100, window 4, occupancy 3, above at 200,        fires at 203, the oldest window sample
   202, 203                                             counts
   as above, above at 300, 302, 304                     no trigger, 300 leaves as 304 enters
   TOT window 512, above at 1000, 1300, 1511            fires at 1511
   MULT 100, coincidence 2, PMT1 and PMT2 at 100        fires at 100, word 14 = 2
   soft at 1000, T1 and MULT at 1003                    one trigger, mask 0x15, word 4 bit 13,
                                                        HOLDOFF_COUNT 1
   soft at 2000, T1 and MULT at 2004                    two triggers, 8 cycles of ``trig_out``
   copy arriving in 121, hits at 100 and 106            no trigger, the restart at 105 cleared
   (stretch 10, coincidence 2)                          the hit at 100
   ===================================================  =========================================

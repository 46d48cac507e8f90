Shape trigger
=============

The shape trigger of release 2 correlates each photomultiplier's merged
samples with a programmable template of 28 samples. A photomultiplier hits
where the correlation has a local maximum above its threshold and its chip was
live over the whole template window. The hits are stretched, counted in a
coincidence and reduced to the first sample of the condition as for T1, and
the result joins the trigger merge on its reserved shape input, so a shape
trigger reaches ``trig_out`` at L_TRIG = 64 cycles after its reference cycle,
as every type does. Every release-1 type keeps its latency. The coefficients
are written over the bus into a store in clk_bus and reach the three filters
in clk_sys as a stream, which one SHAPE_LOAD starts and which ends in one
coefficient load for all three filters.

One top-level parameter builds release 1, 2 or 3 from the same sources
(Releases, below), and release 3 adds a second coefficient bank (Release 3,
below). The register addresses and bit fields are in the interface
manual. The figures in this section are exact arithmetic of its rules, and
the runs that test them are named in the verification manual and the review
table.

Filter output
-------------

For photomultiplier ``p`` with merged sample ``m(s)`` (18 bits, 0 to 262143),
the output for reference sample ``n`` is

.. code-block:: text

   x(s) = min(max(m(s) - b(s), -131072), 131071)          18 bits signed
   y(n) = sum over k = 0 .. 27 of c_k(n) x(n + k)          40 bits signed, exact

Tap 0 multiplies the earliest sample, so the reference sample of ``y(n)`` is
``n``, the first tap of the template. ``b(s)`` is the SHAPE_BASELINE in effect
for sample ``s`` and ``c_k(n)`` the coefficients of the working set that forms
``y(n)`` (Coefficient load, below). Every product lies within
``-2^34 + 2^17 .. 2^34`` and the sum of 28 within ``-2^39 .. 2^39 - 1``, so
``y`` is exact in 40 bits and never saturates. Both multiplier operands are
signed, so each product fits one MULT18X18D in its signed mode. A dead chip
delivers merged samples of 0, which gives ``x = -b`` clamped.

Hit rule
--------

Photomultiplier ``p`` hits at reference ``n`` when all of the following
hold:

#. ``y(n) > 256 T``, with ``T`` the SHAPE_THRESHOLD in effect for output
   ``n`` and ``256 T`` formed exactly in 40 bits.
#. ``y(n) > y(n - 1)`` and ``y(n) >= y(n + 1)``, so ``n`` is a local maximum.
   On a plateau the first sample is the maximum.
#. ``y(n - 1)``, ``y(n)`` and ``y(n + 1)`` were formed with the working set of
   one coefficient load, that is they carry the same tag (Release 3, Tags),
   and all three are defined (``output_valid``, under Template filter).
#. ``p`` is shape-live at ``n``, that is ``cap_dead[p]`` is low in every cycle
   from ``c_ref`` to ``c_ref + 27``, with ``c_ref = n + L_CAP``. These are the
   cycles in which samples ``n`` to ``n + 27`` leave capture, and the dead
   flags of these cycles alone count.

Rule 4 is applied in the trigger merge, which holds the dead flags. Rules 1 to
3 are formed in the filter. The compare with ``y(n + 1)`` uses sample
``n + 28``, which is outside the live window, so a chip that goes dead at
``n + 28`` does not stop a hit at ``n``. A template-shaped pulse starting at
sample ``s0`` has its correlation maximum at ``n = s0`` whatever its
amplitude, so it hits once, referenced at its own first sample.

Shape condition
---------------

The condition follows the T1 rule of the Triggers section, with the live rule
replaced by shape-live and T1's registers by the shape registers. With
``S`` the SHAPE_STRETCH in effect and ``L_S(n)`` the number of shape-live
photomultipliers at ``n``:

.. code-block:: text

   on_p(n)     = some s in n - S + 1 .. n has a hit of p at s
   required(n) = max(1, min(SHAPE_COINC, L_S(n)))
   condition   = L_S(n) > 0 and the number of p shape-live at n with on_p(n) >= required(n)

The type fires on the first sample of its condition, when the condition holds
at ``n`` and did not hold at ``n - 1``. A hit at ``s`` therefore keeps its
photomultiplier on for exactly SHAPE_STRETCH samples, ``s`` included. The
candidate's reference cycle is ``c_ref = n + L_CAP``, and it is enabled by
TRIG_MASK bit 5, CONTROL.RUN and a valid clk_sys configuration in that cycle,
as every type is (Triggers, Conditions).

The hit is stretched by a register of its own, not by T1_STRETCH. A shape hit
is one sample of a pulse, while a T1 hit lasts as long as the pulse stays
above its threshold, so the two coincidences need different stretches, and a
shared register would give T1_STRETCH a second meaning in release 2.

.. table:: Shape registers as used in clk_sys

   ==================  =======================  ===========  ==============================
   register            range                    reset        clamp of the held value
   ==================  =======================  ===========  ==============================
   SHAPE_THRESHOLD[p]  -2^31 .. 2^31 - 1        0x7FFFFFFF   none
   SHAPE_BASELINE[p]   0 .. 262143              0            none
   SHAPE_COINC         1 .. 3                   2            0 gives 1
   SHAPE_STRETCH       1 .. 64                  4            0 gives 1, above 64 gives 64
   SHAPE_COEFF[p][k]   18-bit two's complement  0            none
   ==================  =======================  ===========  ==============================

``y(n)`` is below ``256 x (2^31 - 1)`` for every input, so the reset threshold
can never be exceeded and the type is off until it is programmed.
SHAPE_THRESHOLD, SHAPE_BASELINE, SHAPE_COINC and SHAPE_STRETCH travel with
the configuration copy (APPLY, and the copy that a domain leaving reset
requests), and the coefficients travel only by a coefficient load.

Restart on a configuration copy
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A copy that arrives in cycle ``c_a`` restarts the shape condition at sample
``n_a = c_a - L_CAP``, as the Triggers section states for every
photomultiplier type. The new values apply exactly as follows.

* SHAPE_BASELINE applies to every sample ``s >= n_a``, so ``y(n)`` for
  ``n_a - 27 <= n < n_a`` mixes the old and new baselines, and ``y(n)`` for
  ``n >= n_a`` uses the new one alone.
* SHAPE_THRESHOLD applies to every output ``n >= n_a``.
* SHAPE_COINC and SHAPE_STRETCH apply to the condition at every ``n >= n_a``.
* Hits at references before ``n_a`` never count after the restart, and the
  previous condition is false at ``n_a``. The peak compare at ``n_a`` uses
  ``y(n_a - 1)`` as formed by the rule above.

Latency
-------

Sample ``n + 27``, the last of the window, leaves the merge in cycle
``c_ref + 27 + L_MERGE = c_ref + 31``, and the hit is due at the trigger
merge's shape input ``SHAPE_IN = 48`` cycles after ``c_ref``. The 17 cycles
between them are shared as

.. code-block:: text

   T_IN + L_FILTER + 1 + T_OUT + T_PAD = 3 + 6 + 1 + 3 + 4 = 17

``T_IN`` counts the registered stages from the merge output to the filter's
sample input, ``L_FILTER`` the filter from its sample input to ``sum`` and
``decision``, and the 1 the peak compare, which gives the hit in the cycle in
which the filter forms ``y(n + 1)``. ``T_OUT`` counts the registered stages
from the filter to the trigger merge and ``T_PAD`` a delay that makes the sum
exact. The last of the ``T_IN`` stages and the filter's copies of baseline and
threshold sit in the filter's band, with the rest of the shape unit.

.. table:: Shape path of reference sample ``n``

   ==================================================  ==================
   step                                                cycle
   ==================================================  ==================
   sample ``n`` leaves capture                         ``c_ref``
   sample ``n + 27`` leaves the merge                  ``c_ref + 31``
   sample ``n + 27`` on the filter's ``sample``        ``c_ref + 34``
   ``y(n)`` on ``sum``, ``d(n)`` on ``decision``       ``c_ref + 40``
   hit of ``n`` on the filter's ``hit``                ``c_ref + 41``
   hit of ``n`` after the output stages                ``c_ref + 44``
   hit of ``n`` on ``shape_candidate[p]``              ``c_ref + 48``
   ``trig_accept``                                     ``c_ref + 63``
   ``trig_out``                                        ``c_ref + 64`` to ``+ 67``
   ==================================================  ==================

The dead flag of cycle ``c_ref + 27`` reaches the trigger merge in cycle
``c_ref + 33``, well before the hit, so the live window needs no extra
stage. From its shape input the merge forms the condition and the candidate
in the same four stages in which T1 forms them from its compare, and it pads
the candidate to the alignment stage of every type. The Triggers section
gives ``trig_accept`` and ``trig_out`` for every type from that stage, so a
shape trigger and every release-1 type keep L_TRIG.

Shape and other types on one pulse
----------------------------------

A pulse that passes the shape rule and the T1, TOT or MULT rule gives one
candidate of each type, and the trigger merge of the Triggers section combines
them. Candidates with the same reference cycle form one trigger whose type
mask has both bits. A candidate up to 3 cycles after an accepted trigger is
merged into it, with word 4 bit 13 set and HOLDOFF_COUNT counting it. A
candidate 4 or more cycles later is a trigger of its own. A template-shaped
pulse referenced at its first sample and a T1 hit on that same first sample
therefore give one trigger.

The worked example uses a boxcar template (every ``c_k = 1000``),
SHAPE_BASELINE 50 on all three photomultipliers, SHAPE_THRESHOLD 2188
(``256 T = 560,128``), SHAPE_COINC 2, SHAPE_STRETCH 4, T1_THRESHOLD 1000,
T1_STRETCH 4, T1_COINC 3 and TRIG_MASK 0x21. Every photomultiplier's merged sample is 50, except 1450
(``x = 1400``) for samples ``s0`` to ``s0 + 27``.

* ``y(s0 - j) = 1,400,000 x (28 - j)`` for ``j = 0 .. 27``, so ``y`` rises
  from 1,400,000 at ``s0 - 27`` to 39,200,000 at ``s0`` and falls the same
  way after it. The only hit of each photomultiplier is at ``s0``, and the
  shape condition holds from ``s0`` to ``s0 + 3``.
* Every merged sample from ``s0`` is above 1000, so T1 fires at ``s0``.
* Both candidates have ``c_ref = s0 + 16``. The pulse gives one trigger with
  type mask 0x21, ``trig_out`` high in cycles ``s0 + 80`` to ``s0 + 83``,
  word 4 bit 13 clear, HOLDOFF_COUNT unchanged, word 25 equal to 0x0007, and
  TRIGGER_COUNT and SHAPE_COUNT each one higher.

With the template 250, 500, then 26 taps of 1000, and the pulse
``x = 350, 700`` then 26 samples of 1400 (merged 400, 750, 1450), the shape
hit stays at ``s0`` (``y(s0) = 36,837,500``, ``y(s0 - 1) = y(s0 + 1) =
35,875,000``) while T1 fires at ``s0 + 2``. The T1 candidate is merged into
the shape trigger at ``c_ref = s0 + 16``, which gives type mask 0x21, word 4
bit 13 set and HOLDOFF_COUNT one higher.

Event header and counter
------------------------

.. table:: Header word set by the shape trigger

   =========  ===================================================================
   word       content
   =========  ===================================================================
   25 [2:0]   photomultipliers shape-live and on (``on_p(n)``) at the reference
              ``n`` of a shape candidate of this trigger (bit 0 PMT1), ORed over
              the accepted candidate and every candidate merged into it. 0 when
              the type mask has no bit 5.
   25 [5:3]   release 3: the banks of the outputs that decided (bit 3 PMT1), for
              every trigger (Release 3, Header bank field). 0 in releases 1
              and 2.
   25 [15:6]  0
   =========  ===================================================================

Release 1 writes 0 into word 25. The trigger merge hands the three bits to
the event store with ``trig_accept``.

SHAPE_COUNT counts accepted triggers whose type mask has bit 5, 32 bits
wrapping, visible from ``c_ref + 64`` as TRIGGER_COUNT, and cleared by
CLEAR_COUNTERS and by a clk_sys reset by the rules of the trigger counters.
The station controller reads only the events it requests, so the headers
cannot give the rate of shape triggers, and in particular of shape triggers
that no other type joined, while the threshold is tuned with every type
enabled. One counter beside TRIGGER_COUNT gives it.

Template filter
---------------

Each photomultiplier has one ``template_filter``. Release 2 adds the peak
compare and the outputs ``hit`` and ``hit_tag`` to the unit of release 1.

.. table:: template_filter ports (clk_sys)

   ====================  =========  ===================================================
   port                  width      meaning
   ====================  =========  ===================================================
   clk_sys               1          clock
   rst_sys               1          synchronous reset
   sample                18         merged sample ``m(s)``, one per cycle
   sample_tag            8          tag of ``sample``, carried to the outputs
   baseline              18         ``b`` for the sample on ``sample`` in this cycle
   threshold             32         ``T`` for the output on ``sum`` in the next cycle
   coefficient[0..27]    28 x 18    coefficient bank
   coefficient_load      1          load the bank into the working set
   sum                   40         ``y(n)``
   decision              1          ``y(n) > 256 T``
   decision_tag          8          ``sample_tag`` of sample ``n``
   hit                   1          rules 1 to 3 of the hit rule for ``n - 1``
   hit_tag               8          ``sample_tag`` of sample ``n - 1``
   output_valid          1          ``sum`` and ``decision`` are defined
   ====================  =========  ===================================================

A sample is taken in every clk_sys cycle. If sample ``n + 27`` is on
``sample`` in cycle ``t``, then ``sum`` and ``decision`` for ``y(n)`` are on
the outputs in cycle ``t + L_FILTER`` with ``decision_tag`` equal to the tag
that sample ``n`` carried, and ``hit`` for ``n`` is on its output in cycle
``t + L_FILTER + 1`` with that tag on ``hit_tag``. L_FILTER is 6.

The clamped sample goes straight into the A input register of tap 27 and into
a 27-stage delay line that feeds the A input registers of the other taps. The
working coefficient set is held in the B input registers and each product in
the multiplier's output register, with the pipeline register bypassed. Taps
0 to 13 and taps 14 to 27 form two rows, each summed in three registered
levels, and a last level adds the two rows.

.. table:: template_filter pipeline

   ===============================  ======  ============================
   stage                            cycles  operands of each adder
   ===============================  ======  ============================
   multiplier input registers       1
   multiplier output registers      1
   row level 1, 7 sums a row        1       2
   row level 2, 3 sums a row        1       3, 2 and 2
   row level 3, the row sum         1       3
   last level                       1       2, 3 and 3
   L_FILTER                         6
   ===============================  ======  ============================

No adder takes more than three operands. The last level forms three values
from the two row sums of ``n`` in one cycle: ``sum`` (two operands), the
decision as the sign of ``256 T - y(n)`` (three operands with ``T``) and the
rise ``r(n) = y(n) > y(n - 1)`` as the sign of ``y(n - 1) - y(n)`` (three
operands with the ``sum`` register, which still holds ``y(n - 1)``). The same
level registers

.. code-block:: text

   hit(n - 1) = d(n - 1) and r(n - 1) and not r(n) and rule 3 of the hit rule

from the registered ``d(n - 1)`` and ``r(n - 1)`` and the rise it forms, so
``y(n - 1) >= y(n)`` needs no compare of its own and the peak compare costs
one cycle. The threshold enters the pipeline only at the last level. The
three-operand rise and the gate behind it have not been timed out of context
yet, and the filter is to be timed again in the band in which it is placed.

Coefficient load
~~~~~~~~~~~~~~~~

The working set changes only on ``coefficient_load``, so one output never
mixes two sets. If ``coefficient_load`` is high in cycle ``l``, the bank as it
is in cycle ``l + 1`` becomes the working set for every output whose last tap
is on ``sample`` in cycle ``l + 1`` or later, and outputs whose last tap is on
``sample`` in cycle ``l`` or earlier use the previous set. The bank is taken a
cycle after the strobe because the multipliers' own input registers hold the
working set. Loads in consecutive cycles are allowed and each one follows the
rule. The tag of the set (Release 3, Tags) changes with it. A load in a cycle
with ``rst_sys`` high is ignored, and the working set is all zero after
``rst_sys``. With ``T_IN = 3`` the last tap of ``y(n)`` is
on ``sample`` in cycle ``n + 50``, so a load in cycle ``l`` first applies to
reference ``n = l - 49``, and rule 3 of the hit rule drops references
``l - 50`` and ``l - 49``.

Reset
~~~~~

The sample path has no reset, because it is refilled within 28 cycles.
``output_valid`` is low in the cycle after ``rst_sys`` and stays low until
the first output whose 28 taps were all taken after the reset, and it is high
from then on. ``decision`` is low while ``output_valid`` is low, and ``hit``
is low for ``n`` unless ``output_valid`` was high for ``y(n - 1)``.

Coefficient store
-----------------

The store holds the 84 coefficients in clk_bus, with the register words of
the interface manual: SHAPE_COEFF[p][k] LO holds bits 15:0 and HI bits 17:16
of coefficient ``c_k`` of photomultiplier ``p``. It is a distributed RAM of 32
entries of 3 x 18 bits, entry ``k`` holding coefficient ``k`` of the three
photomultipliers, written with one enable per 4 bits (four for a LO word, one
for a HI word). Each of the 168 register words has a valid flag in a
flip-flop. A write sets the word's flag, and the clk_bus reset clears every
flag asynchronously. A word whose flag is clear reads as 0 and streams as 0,
so every coefficient register reads its reset value 0 from the first cycle
after a clk_bus reset, whatever the RAM still holds.

The RAM has one read port, which bus reads and the stream share. In cycle
``s + 2 + k`` of a stream (Bus side, below) the port reads entry ``k``, and
``read_data`` shows that entry's word of the addressed photomultiplier and
half instead of the addressed word. The host bus never gives a coefficient
word that it reads in a cycle in which a stream is in flight. Such a read
waits with ``bus_wait_n`` until the stream has left flight, as writes do, so
every coefficient read returns the addressed word (the interface manual,
Shape trigger registers). A distributed RAM reads without a clock, so a
coefficient read outside a stream answers without wait, as every clk_bus
register does.

Coefficient stream
------------------

A stream carries the whole store to clk_sys in 28 entries, entry ``k``
holding coefficient ``k`` of the three photomultipliers, and ends in one
coefficient load in the same clk_sys cycle for all three filters. A write of
SHAPE_LOAD starts a stream, and so does a clk_sys that has no loaded set
(Replay, below). A coefficient write without SHAPE_LOAD changes nothing in
clk_sys until the next stream.

Bus side
~~~~~~~~

Let ``s`` be the clk_bus cycle in which the SHAPE_LOAD word is taken
(``access_write`` high), or in which a replay starts (Replay and resets,
below). The stream is in flight from cycle ``s`` to cycle ``f``. Entry ``k``
is read from the store and written into the crossing FIFO in cycle
``s + 2 + k``, so the last entry, which carries the ``last`` flag, is written
in cycle ``s + 29``. The bus wait of a data edge ``e`` is set in cycle
``e - 2``, so the stream holds no word at edges ``s`` and ``s + 1`` and every
word at edges ``s + 2`` to ``f + 2`` (the interface manual, Shape trigger
registers). A word taken in cycle ``s + 1`` is in the RAM from edge
``s + 2``, so the stream carries the store as it is in cycle ``s + 2``,
which holds every word taken up to cycle ``s + 1``, and no write lands while
the store is read.

A replay can therefore meet a SHAPE_LOAD word taken in its cycle ``s`` or
``s + 1``. A word taken in cycle ``s`` starts the same stream as the replay,
and a word taken in cycle ``s + 1`` joins the stream in flight and starts no
stream of its own. In both cases the replay's load carries every word taken
up to cycle ``s + 1``, which is the set that a stream of the SHAPE_LOAD's own
would carry, and no second load follows. After a stream started by
SHAPE_LOAD the word at edge ``s + 1`` can only be the next word of the same
burst, at 0x20C2, so it is never a SHAPE_LOAD or a coefficient word. A
SHAPE_LOAD presented at any later edge up to ``f + 2`` waits and is taken at
edge ``f + 3``, where it starts a new stream.

The stream stays in flight until its load is confirmed. clk_sys sends a pulse
in the cycle of each coefficient load, and the level ``coefficients_ready``,
and the stream leaves flight in the cycle ``f`` in which clk_bus has seen the
pulse and the level high. The stream looks at the FIFO's ``full`` in every
cycle from ``s + 2`` to ``f`` and in no other. ``full`` in one of these
cycles means that the clk_sys end is in reset or in the reset handshake, and
the stream is dropped in that cycle, which is then ``f``, without writing that
cycle's entry and without a load. ``full`` in cycles ``s`` and ``s + 1`` has
no effect, because a clk_sys end that is out of the handshake by ``s + 2``
takes the whole stream. The replay after the reset loads the store. A new
stream starts only after ``f``, so at most one stream is in flight.

.. table:: Bound on a stream in flight (clk_sys out of reset)

   ==============================================  ============================
   step                                            bound
   ==============================================  ============================
   last entry written into the FIFO                clk_bus edge ``s + 30``
   entry visible to the reader and read            4 clk_sys edges
   transport, bank and ``coefficient_load``        4 clk_sys cycles, then its pulse
   pulse and level seen in clk_bus                 3 clk_bus edges, 1 register
   ``f``                                           at most ``s + 37``
   ==============================================  ============================

clk_sys runs at three times the clk_bus frequency from PLL0, so the clk_sys
part from edge ``s + 30`` to the pulse is 9 clk_sys cycles, or 3 clk_bus
cycles. When ``rst_sys`` asserts during a stream, the FIFO's writer sees
``full`` from the third clk_bus edge after it and ``f`` follows in the next
cycle, so ``f`` is at most ``s + 41`` in any case.

The crossing is a ``cdc_async_fifo`` of 32 entries of 55 bits (coefficients of
PMT1 to PMT3 in bits 17:0, 35:18 and 53:36, ``last`` in bit 54), whose two
ends reset together. A stream writes one entry a clk_bus cycle and the reader
takes up to three in that time, so the writer's ``full`` can be high only
while the clk_sys end is in reset or in the reset handshake. The pulse
crosses in a ``cdc_pulse`` whose ends reset together, and
``coefficients_ready`` in a ``cdc_sync``.

clk_sys side
~~~~~~~~~~~~

The FIFO's reader presents every entry it reads on the stream port for one
cycle, in order, at most one a cycle, and never in the cycle after an entry
with ``last``. The shape unit carries an entry on the port in cycle ``q``
through ``T_LOAD = 3`` registered stages into every filter's bank, which holds
it from cycle ``q + 4``. For an entry with ``last`` it raises
``coefficient_load`` in cycle ``l = q + 4`` for all three filters and
``load_done`` in the same cycle, and no entry enters a bank at the end of
cycle ``l``. The bank after 28 entries holds coefficient ``k`` of the stream
at position ``k``. ``rst_sys`` clears the entries in transport, so no entry
from before a reset reaches a bank after it.

A stream cut by a reset of either end loads nothing, because its ``last``
entry never reaches clk_sys, unless the ``last`` entry was already visible to
the reader. The FIFO delivers a prefix of the stream in order, so a load then
takes the complete stream. The banks may hold part of a cut stream, which the
next stream overwrites entirely.

Replay and resets
-----------------

clk_sys keeps ``coefficients_ready``, which ``rst_sys`` clears and which is set
from cycle ``l + 1`` of the first coefficient load after the reset. The bus
side starts a replay in cycle ``s`` when, in cycle ``s - 1``, clk_bus was out
of reset, no stream was in flight, the FIFO was not ``full`` and
``ready_seen`` (``coefficients_ready`` as clk_bus sees it) was low. The
replay starts whatever these signals show in cycle ``s`` itself. The
condition is taken a cycle ahead because ``in_flight`` leaves the store from
a flop (Unit ports, below), which must be high in cycle ``s`` for the bus
wait. A replay therefore starts no earlier than the second cycle after a
clk_bus reset is released. The replay streams the store as it is, including
coefficients written without SHAPE_LOAD, as the configuration copy after a
reset carries registers written without APPLY. The replay and the
configuration copy run independently and may arrive in either order.

In release 2 the clk_sys configuration is valid only when both a
configuration copy and a coefficient load have arrived since the last clk_sys
reset, counting the load from cycle ``l + 1``. Every trigger type stays off
until then, because a type gives a candidate only with a valid configuration
in its reference cycle, and SYS_READY (STATUS bit 1) and CONFIG_STATUS bit 0
show the same valid level. A candidate needs a valid configuration in its
reference cycle, which then comes after ``l``, so its reference sample is
``l - 15`` or later, while the new set applies from reference ``l - 49``. No
trigger after a reset therefore uses an output formed with the cleared set.

.. table:: Reset of one domain alone

   ==========  ====================================================  ==========================================
   domain      stream and store                                      filters
   ==========  ====================================================  ==========================================
   clk_sys     A stream in flight is dropped. The store is kept.     Working sets all zero, every trigger off.
               A replay starts once the FIFO's clk_sys end has left  The replayed load and a configuration copy
               the reset handshake.                                  turn triggers on again.
   clk_bus     A stream in flight stops, and no flag, state or       The working sets are kept until the next
               wait of it survives. Every valid flag is cleared,     SHAPE_LOAD, which then loads 0 for every
               so every coefficient reads 0 from the first access    coefficient not written since the reset.
               after the reset. LOAD_PENDING has no reset and
               keeps its rule.
   ==========  ====================================================  ==========================================

``coefficients_ready`` crosses into clk_bus through a synchronizer that the
clk_bus reset does not clear. A cleared synchronizer would show an unloaded
clk_sys after a clk_bus reset alone and start a replay, which would load the
cleared store into filters that must keep their working sets. The level also
reaches clk_bus up to a cycle apart from the load pulse, so the bus side
leaves a replay only when it has seen both, and it never takes a level from
before the load as a new request.

LOAD_PENDING is a flop without reset, loaded in every clk_bus cycle with
``in flight or not ready_seen``, during a clk_bus reset as at any other time.
No stream is in flight in a cycle of the reset or in the first cycle after
its release, so LOAD_PENDING in the first cycle after the release is the
inverse of ``ready_seen`` in the last cycle of the reset. A reset value of 0
would show an idle store while a replay is about to start, and a read that
returns 0 would no longer mean that no coefficient access waits.

Unit ports
----------

The shape trigger is two modules. ``shape_store`` holds the store and the
stream controller in clk_bus and both ends of the crossing. ``shape_trigger``
holds the three filters, their transport and the stream's clk_sys side. The
thresholds, baselines, SHAPE_COINC and SHAPE_STRETCH are held in the register
file with the rest of the configuration and reach clk_sys in its copy.

.. table:: shape_trigger ports (clk_sys)

   =====================  =========  ======================================================
   port                   width      meaning
   =====================  =========  ======================================================
   clk_sys                1          clock
   rst_sys                1          the unit's copy of the clk_sys reset
   merged                 3 x 18     merged samples, sample ``s`` in cycle ``s + L_CAP + 4``
   sample_tag             8          tag of ``merged``, returned with the hits
   baseline               3 x 18     SHAPE_BASELINE of PMT1 to PMT3, from the copy
   threshold              3 x 32     SHAPE_THRESHOLD of PMT1 to PMT3, from the copy
   config_update          1          one cycle, the copy arrives (``c_a``, the cycle of the
                                     trigger merge's update)
   coefficient_valid      1          stream port, an entry is on the port
   coefficient_entry      3 x 18     stream port, coefficient ``k`` of PMT1 to PMT3
   coefficient_last       1          stream port, the entry is ``k = 27``
   load_done              1          high in the cycle of ``coefficient_load``, low in a
                                     cycle with ``rst_sys`` high, whose load is ignored
   shape_hit              3          rules 1 to 3 of the hit rule for ``n`` in cycle
                                     ``c_ref + 48``, to the trigger merge's
                                     ``shape_candidate``
   hit_tag                8          ``sample_tag`` of sample ``n``, with ``shape_hit``
   =====================  =========  ======================================================

.. table:: shape_store ports

   =====================  =========  ========  ==============================================
   port                   width      clock     meaning
   =====================  =========  ========  ==============================================
   clk_bus, rst_bus       1, 1       clk_bus   clock and the unit's copy of the clk_bus reset
   access_address         16         clk_bus   address of the word being read
   read_data              16         clk_bus   that word in the same cycle, 0 outside the
                                               coefficient words and SHAPE_STATUS, and for
                                               a coefficient word the stream's entry in
                                               cycles ``s + 2`` to ``s + 29``
   access_write           1          clk_bus   a word is taken
   access_write_address   16         clk_bus   its address
   access_write_data      16         clk_bus   its data
   in_flight              1          clk_bus   flop, a stream is in flight in this cycle,
                                               except in cycle ``s`` of a stream that a
                                               SHAPE_LOAD word starts
   load_pending           1          clk_bus   SHAPE_STATUS bit 0, flop without reset
   ready_seen             1          clk_bus   ``coefficients_ready`` as seen in clk_bus
   clk_sys, rst_sys       1, 1       clk_sys   clock and the unit's copy of the clk_sys reset
   coefficient_valid      1          clk_sys   stream port
   coefficient_entry      3 x 18     clk_sys   stream port
   coefficient_last       1          clk_sys   stream port
   load_done              1          clk_sys   from ``shape_trigger``
   coefficients_ready     1          clk_sys   a load has arrived since ``rst_sys``
   =====================  =========  ========  ==============================================

``shape_store`` sits in the bus unit, beside the register file whose access
port it shares. The host bus forms the stream's wait from ``in_flight`` and
from a SHAPE_LOAD word that it takes in the same cycle, which it decodes
itself in release 2, so no path runs from the access port through the store
and back to ``bus_wait_n``. ``shape_trigger`` sits in ``digitizer_top``
between the merge and the trigger merge. The trigger merge takes
``shape_hit`` on its ``shape_candidate`` input, SHAPE_COINC and SHAPE_STRETCH
from the copy (``shape_coinc`` and ``shape_stretch``) and ``load_done`` on
``shape_load_done``. It applies the shape-live rule and hands word 25's three
bits on ``trig_shape`` with ``trig_accept``, and it counts SHAPE_COUNT on
``shape_count``.

Trigger merge in release 2
~~~~~~~~~~~~~~~~~~~~~~~~~~

The shape-live flag of each photomultiplier comes from a counter of
consecutive live cycles of its dead flag behind the merge's input stages,
held at 28. The counter reads 28 in cycle ``c_ref + 34`` exactly when the dead
flags of cycles ``c_ref`` to ``c_ref + 27`` were all low, and the flag is
registered and delayed to ``c_ref + 48``, where it masks the hit. The hit is
registered at ``SHAPE_IN + 1``, stretched at ``+ 2``, counted at ``+ 3`` and
reduced to its first sample at ``DECIDE_SHAPE = SHAPE_IN + 4 = 52``, the four
stages of T1 from its compare, with SHAPE_STRETCH loaded on
``restart[SHAPE_IN]`` and SHAPE_COINC on ``restart[SHAPE_IN + 1]``. The three
bits ``on_p(n)`` of a shape candidate travel with it to the alignment stage
and are ORed in the holdoff merge as the type bits are.

A type that decides in cycle ``c_ref + D`` gives a candidate only when a
coefficient load ``l`` came before its reference cycle, ``l + 1 <= c_ref``.
The trigger merge sets its own ready flop from ``shape_load_done`` and counts
the cycles since, and each type takes the rule from a register loaded a cycle
ahead with ``age >= D - 2``. The soft trigger, whose reference cycle is the
cycle of its command, takes the ready flop itself. ``reset_candidate``, the
merge's copy of ``rst_sys``, clears the ready flop, so no type gives a
candidate after a clk_sys reset until the replay's load. In release 1 the
rule is tied true.

Releases
--------

``digitizer_top`` has the parameter ``RELEASE``, 1, 2 or 3, and every image
builds from the same sources. Release 3 replaces release 2 as the field
image, release 1 stays the fallback image, and release 2 still builds with
the results of its own release. In release 1 neither shape module is built, the trigger
merge's shape input is 0 and ``coefficients_ready`` is tied high. Every shape
register then reads 0 and ignores writes, as an address that the interface
manual does not list for release 1, no access waits for a stream, header word 25
is 0 and SHAPE_COUNT reads 0. Every release-1 register keeps its address and
meaning in release 2, and the latency test of every type runs unchanged on
both. In release 2 the clk_sys reset has a thirteenth copy for the shape
unit, and the release-2 flow places the filters in the three bands as the
trial build of release 1 did. The trial build and its ``SHAPE_TRIAL``
parameter are retired.

Release 3 builds everything of release 2 and adds the second bank of the
Release 3 section. VERSION reads 0x0300 in release 3.

Worked examples
---------------

The examples are the cases for the release-2 top-level tests, none of which
has been run yet, and their figures are exact arithmetic of the rules above.
Unity gain and zero pedestals make the merged value equal to the raw high-gain code, the
photomultipliers sit at 50 between pulses, SHAPE_BASELINE is 50, SHAPE_COINC
2, SHAPE_STRETCH 4, TRIG_MASK 0x20 and RUN 1 unless a row says otherwise.
A pulse of amplitude ``A`` at ``s0`` adds ``A`` to the merged samples
``s0`` onward for the length given, on all three photomultipliers unless a
row says otherwise.

.. list-table:: Worked shape examples
   :header-rows: 1
   :widths: 45 55

   * - setting and input
     - result
   * - Boxcar template, every ``c_k = 1000``, SHAPE_THRESHOLD 2188. 28-sample pulses of ``A = 100``, 1,000 and 10,000 (100:1), at least 200 samples apart.
     - One trigger a pulse, ``c_ref = s0 + 16``, type mask 0x20, word 25 = 0x0007. The peaks ``y(s0)`` are 2,800,000, 28,000,000 and 280,000,000, each the only hit. ``y(s0 - 27) = 1,000 A`` stays below ``256 T = 560,128`` for ``A = 100``.
   * - Boxcar template, SHAPE_THRESHOLD 62,500 (``256 T = 16,000,000``). A 28-sample pulse of 1,000 and a 4-sample pulse of 1,000.
     - One trigger at ``s0`` for the 28-sample pulse (peak 28,000,000). No shape trigger for the 4-sample pulse, whose ``y`` is at most 4,000,000, a plateau from ``s0 - 24`` to ``s0``.
   * - Bipolar template, ``c_k = 2000`` for ``k <= 13`` and ``-2000`` above, SHAPE_THRESHOLD 1000 (``256 T = 256,000``). TRAIN_A at sample ``D``, later TRAIN_A, TRAIN_B and TRAIN_C in one COMMAND write.
     - No shape trigger. Chip A dead from sample ``D`` gives ``y_A(n) = 100,000 min(D - n, 28 - D + n)`` for ``D - 27 <= n <= D - 1``, above ``256 T`` for ``n = D - 25 .. D - 3`` with a peak of 1,400,000 at ``D - 14``, but none of these windows is live. A returning chip gives ``y <= 0``.
   * - Template ``c_k = 1000`` except SHAPE_COEFF[1][5] = 0, SHAPE_THRESHOLD 11,500 (``256 T = 2,944,000``), SHAPE_COINC 1. SHAPE_LOAD taken at edge ``d``, then a write of 0x1234 to SHAPE_COEFF[1][5] LO (0x204A) with its address phase at edge ``d + 1``.
     - The word waits from edge ``d + 2`` and is taken at edge ``f + 3 <= d + 40``. A 28-sample pulse of 100 on PMT2 alone gives no trigger (``y(s0) = 2,700,000``), and the register reads 0x1234. After a second SHAPE_LOAD the same pulse gives one trigger with ``y(s0) = 3,166,000`` and word 25 = 0x0002.
   * - The set of the row above loaded with 0x1234, ``bus_reset_n`` low, then a read of 0x204A with its address phase on the first edge after the reset is released.
     - 0x204A and 0x204B read 0x0000. The same pulse still gives one trigger with ``y(s0) = 3,166,000``, because clk_sys keeps its set and its copy. After a SHAPE_LOAD with no new write the pulse gives none, every coefficient being 0.
   * - Boxcar template, SHAPE_THRESHOLD 2188, pulses of 1,000 every 2,000 samples, COMMAND.RESET_SYS in mid-traffic.
     - Triggers again from the first reference after both the configuration copy and the replayed load, each with ``y(s0) = 28,000,000`` as before the reset. LOAD_PENDING reads 1 from the reset until the replay is confirmed.

In the 4-sample row the plateau's first sample ``s0 - 24`` meets the peak rule,
so a threshold below 15,625 would give a hit there. In the 0x204A rows the
filter without coefficient 5 also has a lower local maximum of 2,200,000 at
``s0 - 6``, below the threshold. The reference model takes the cycle of every
``coefficient_load`` from the testbench, because the stream crosses between
unrelated clocks.

Release 3
---------

Release 3 gives each photomultiplier's filter a second stored coefficient
set. The filters, their timing and the shape rules of release 2 stay as they
are. The store holds bank 0 and bank 1 for every photomultiplier, SHAPE_BANK
names the bank that each photomultiplier's next load takes, and a load streams
the chosen bank's coefficients with the bank numbers beside them. Each filter
takes the bank number with its set, every output carries the tag of the load
that formed it, a peak compare over outputs of different tags gives no hit,
and header word 25 reports the banks of the outputs that decided. Switching
banks is one SHAPE_BANK write and one SHAPE_LOAD, and the filters run the old
sets until the load. The register addresses are in the interface manual.

Bank store
~~~~~~~~~~

The store keeps, for each photomultiplier and each of its five columns of 4
bits (four for the LO word, one for the 2 bits of the HI word), one
distributed RAM of 64 entries addressed by bank (bit 5) and tap. This is the
RAM of release 2 doubled in depth, 32 entries for each bank. Bank 0 is the
set of release 2 at its addresses, and bank 1 has the same fields in the page
above it.

Release 3 keeps one valid flag in a flip-flop for each coefficient of each
bank, 168 flags, where release 2 keeps one for each register word of its one
bank. The clk_bus reset clears every flag asynchronously. A flag that is
clear gates all 18 bits of its coefficient to 0 on the read port. A write of
either word of a coefficient whose flag is clear writes 0 into the other word
in the same cycle and sets the flag. Every register word of both banks
therefore reads 0 until it is written after a clk_bus reset, and streams as
0, exactly as a flag per word would give. The flag of the written coefficient
comes from the read port's flag select, which requires ``access_address`` to
equal ``access_write_address`` in every cycle in which ``access_write`` is
high. The host bus as built presents the write address on both in that cycle.
Release 2 keeps its store as built.

Bank register and recorded banks
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

SHAPE_BANK is held in ``shape_store``. Bit ``p`` names the bank that the
filter of photomultiplier ``p + 1`` takes at the next load. The clk_bus reset
clears it asynchronously, like the valid flags.

The recorded banks are a 3-bit register in ``shape_store`` that takes
SHAPE_BANK as it is in the cycle in which a SHAPE_LOAD word is taken and holds
it from the next cycle. A replay leaves it unchanged. The clk_bus reset does
not clear it, because it describes what clk_sys runs, so its only initial
value is 0 from configuration, as for the LOAD_PENDING flop. SHAPE_STATUS
bits 6:4 read it. Once LOAD_PENDING reads 0 after a stream, bits 6:4 are the
banks of the working sets, except after a clk_bus reset during a stream,
which the filters may or may not have loaded (Resets, below).

Stream with banks
~~~~~~~~~~~~~~~~~

Entry ``k`` of a stream holds, for each photomultiplier ``p``, coefficient
``k`` of the bank that bit ``p`` of the recorded banks names, and every entry
carries the recorded banks. A SHAPE_LOAD word can be taken while a stream is
in flight only in the stream's own cycle ``s``, or in ``s + 1`` when it joins
a replay that started in ``s``, so the stream carries the store and the
recorded banks as they are in cycle ``s + 2`` and all 28 entries carry the
same banks. A clk_sys reset replays the store as it is with the recorded
banks, which are those of the last SHAPE_LOAD, never a SHAPE_BANK value
written since without a SHAPE_LOAD.

The crossing FIFO has 32 entries of 58 bits: the coefficients of PMT1 to PMT3
in bits 17:0, 35:18 and 53:36, the banks in bits 56:54 (bit 54 PMT1) and
``last`` in bit 57. ``shape_trigger`` carries the banks with each entry
through the ``T_LOAD`` stages and holds the banks of the last entry that
entered the coefficient banks, which reach filter ``p`` as bit ``p`` on its
``coefficient_bank``. The filter takes ``coefficient_bank`` with the bank, as
it is in cycle ``l + 1`` for a load in cycle ``l``.

Tags
~~~~

Each filter keeps the tag of its working set, a bank bit and a load count bit.
A coefficient load in cycle ``l`` sets the bank bit to ``coefficient_bank`` of
cycle ``l + 1`` and toggles the count bit, and the new tag applies from the
same output as the new set. ``rst_sys`` sets the tag to bank 0 and count 0
with the all-zero set, and a load in a cycle with ``rst_sys`` high changes
nothing.

Every output ``y(n)`` carries the tag of the working set in the multipliers'
B input registers in the cycle in which sample ``n + 27`` is in their A input
registers. Sample ``n + 27`` is on the filter's ``sample`` in cycle
``c_ref + 34`` and in the A registers in ``c_ref + 35``, and a load in cycle
``l`` holds its set in the B registers from ``l + 2``. ``y(n)`` therefore
carries the tag of the last coefficient load ``l`` with
``l <= c_ref + 33 = n + 49``, and a load in cycle ``l`` gives its tag to every
output from reference ``n = l - 49`` until the next load. The tag travels with
the sum through the five stages after the multipliers' input registers, as
the sample tag does, so it is on the filter's outputs with ``y(n)`` in
``c_ref + 40``, with the hit of ``n`` in ``c_ref + 41``, and on the unit's
``hit_bank`` with ``shape_hit`` in ``c_ref + 48``. A load in unit cycle ``l``
changes ``hit_bank`` from cycle ``l + 15``.

Peak compare over different tags
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Rule 3 of the hit rule requires equal tags on ``y(n - 1)``, ``y(n)`` and
``y(n + 1)``, for every load, in release 2 and in release 3, so a load never
forms a hit that neither set would form. One load at most takes effect between
two consecutive outputs, because there is one load a cycle, and each load
toggles the count bit, so three consecutive tags are equal exactly when no
load took effect between them. A load in cycle ``l`` drops references
``l - 50`` and ``l - 49`` whatever its banks, a load of unchanged banks and a
load of release 2 included. This is release 2's rule 3 as it stood, so
release 2 forms the same hits as before, and the reference model's release-2
cases give the same results with the tag rule.

.. table:: A load near a pulse at ``s0`` whose correlation peaks at ``s0`` in both sets (boundary ``n_b = l - 49``)

   ======================  ==============================================================
   boundary                result for the pulse
   ======================  ==============================================================
   ``n_b <= s0 - 1``       hit at ``s0`` with the new set and its bank
   ``n_b = s0``            no hit, every compare that could peak spans the boundary
   ``n_b = s0 + 1``        no hit, as above
   ``n_b >= s0 + 2``       hit at ``s0`` with the old set and its bank
   ======================  ==============================================================

A step of ``y`` at the boundary can be a local maximum above threshold that
neither set forms, for example ``y(n_b)`` after a switch to a larger template
on the falling side. Its compare spans the boundary and gives no hit.

Header bank field
~~~~~~~~~~~~~~~~~

The unit gives the trigger merge, with ``shape_hit`` of reference ``n``, the
bank of ``y(n)`` of each filter on ``hit_bank``, for every ``n`` whether it
hits or not. The trigger merge keeps, for each photomultiplier, the bank of
its last hit, loaded with each hit. A candidate of any type with reference
sample ``n`` carries, for each photomultiplier ``p``, bit ``p`` of

.. code-block:: text

   bank_p = p is shape-live and on at n ? bank of p's last hit : bank of y_p(n)

which travels with the candidate as the three bits of word 25 [2:0] do. The
last hit is the one that keeps ``p`` on at ``n``, so the bank is that of the
outputs that decided. In the holdoff merge a merged candidate replaces the
bank bit of each photomultiplier whose bit of word 25 [2:0] it sets and the
trigger did not have, so the bank always belongs to the candidate that set
the bit, and the other bits stay those of the accepted candidate's
reference. Word 25 [5:3] holds ``bank_p`` in bit ``3 + p``.

Release 3 fills bits 5:3 for every trigger, also for one without type bit 5,
whose bits 2:0 stay 0. Every type gives a candidate only after a coefficient
load since the last clk_sys reset (``l + 1 <= c_ref``), so its reference
sample ``n = c_ref - 16 >= l - 15`` has an output of a loaded set and a
defined bank. Releases 1 and 2 write 0 into bits 5:3, so every release-2
header word keeps its value.

Resets and first accesses
~~~~~~~~~~~~~~~~~~~~~~~~~

.. table:: Release-3 bank state at a reset of one domain

   ================================  =====================================================
   event                             outcome
   ================================  =====================================================
   clk_bus reset                     SHAPE_BANK and all 168 valid flags clear at once,
                                     the recorded banks are kept, and a stream in flight
                                     stops. The filters keep their sets and tags until
                                     the next load.
   clk_bus reset during a stream     As in release 2, the stream is loaded whole, with
                                     the banks that it carries, only when its last entry
                                     was already visible to the reader. SHAPE_STATUS
                                     bits 6:4 show the cut stream's banks in either case.
   first access after a clk_bus      A read of SHAPE_BANK or of any coefficient word of
   reset                             either bank with its address phase on the first edge
                                     after the release returns 0x0000. It waits only
                                     while a replay is in flight.
   clk_sys reset                     Every working set is zero, its tag bank 0 and count
                                     0, and ``hit_bank`` reads 0 until cycle ``l + 15``
                                     of the replay's load ``l``. The replay streams the
                                     store as it is with the recorded banks.
   clk_sys reset between a           The replay loads the recorded banks of the last
   SHAPE_BANK write and its          SHAPE_LOAD. SHAPE_BANK keeps the written value, and
   SHAPE_LOAD                        the next SHAPE_LOAD takes it.
   first access after a clk_sys      SHAPE_BANK and every coefficient word read their
   reset                             values, after waiting while the replay is in
                                     flight.
   SHAPE_BANK written in the access  Its data edge ``d + 2`` waits, because the stream
   after a SHAPE_LOAD taken at       was in flight in cycle ``d``, and it is taken at
   edge ``d``                        ``f + 3``. The load takes the SHAPE_BANK value from
                                     before the SHAPE_LOAD, and the next SHAPE_LOAD takes
                                     the new one.
   ================================  =====================================================

Ports in release 3
~~~~~~~~~~~~~~~~~~

.. table:: Ports added in release 3

   ===============  ====================  =====  =========================================
   module           port                  width  meaning
   ===============  ====================  =====  =========================================
   template_filter  coefficient_bank      1      bank number of ``coefficient``, taken
                                                 with it at a load
   template_filter  decision_bank         1      bank of ``y(n)``, with ``decision``
   template_filter  hit_bank              1      bank of ``y(n - 1)``, with ``hit``
   shape_trigger    coefficient_bank      3      stream port, the banks of the entry
   shape_trigger    hit_bank              3      bank of ``y(n)`` of each filter, with
                                                 ``shape_hit`` in ``c_ref + 48``
   shape_store      coefficient_bank      3      stream port, clk_sys
   trigger merge    shape_candidate_bank  3      ``hit_bank`` of the unit
   trigger merge    trig_shape            6      word 25 bits 5:0, with ``trig_accept``
   ===============  ====================  =====  =========================================

``shape_store`` answers on ``read_data`` for the bank-1 page, SHAPE_BANK and
SHAPE_STATUS bits 6:4 as well. The host bus makes a read of SHAPE_BANK or of
a coefficient word of either bank wait while a stream is in flight (interface
manual, Shape trigger registers). In release 2 every new port is absent or
tied to 0, and ``trig_shape`` keeps its 3 bits.

Growth
~~~~~~

The architecture allows the shape unit (``shape_trigger`` in the area and
``shape_store`` in the bus unit) to grow by at most 596 LUTs, 662
flip-flops and 0 EBRs over release 2.0 as built (5,965, 6,624 and 0, a tenth
rounded down), and by under a tenth against release 2 rebuilt from the same
commit. The estimate below counts LUTs as the resource record does, one
TRELLIS_COMB cell each. A 16 x 4 distributed RAM cell is one slice pair of
RAM, 4 LUTs, plus the slice that holds its write port, 2 more. Wide
multiplexers are off in synthesis (``-nowidelut``), so a select of 1 of ``N``
costs ``N - 1`` LUT4. The release-2 store alone gave 686 logic LUT4, 58 RAM
cells and 321 flip-flops (r27), and its flags take 251 LUT4 to set and 165 to
select on the read port.

.. table:: Estimated growth of the shape unit, release 3 over release 2

   =====================================================  ==========  ==========
   source                                                 LUTs        flip-flops
   =====================================================  ==========  ==========
   coefficient RAM, 30 more cells (3 photomultipliers     180         0
   x 5 columns x 2), 6 LUTs each
   read port, 4 cells and the flag gate a bit instead of  108         0
   2, 3 LUT4 a bit for 54 bits instead of 1
   flags, 168 per coefficient and bank instead of 168     4           0
   per word, selects of 1 of 56 for 3 photomultipliers
   instead of 1 of 28 for 6, bank in the decode
   first write of a coefficient, write data gate (18),    26          0
   write enables (6) and the written flag (2)
   bank bit of each photomultiplier's stream address      3           0
   SHAPE_BANK, recorded banks, their decode and read      8           6
   data
   crossing FIFO of 58 bits, 2 more cells, read select    15          3
   stream banks through ``T_LOAD`` and the banks of the   0           12
   last entry
   filter tags, 17 flip-flops a filter for the tag        9           33
   through the pipeline, the two outputs before it and
   the hit's bank, less the 6 set-change flops of
   release 2, 3 filters
   ``hit_bank`` through the 7 output stages               0           21
   total                                                  about 353   about 75
   =====================================================  ==========  ==========

The estimate is 59% of the LUT bar and 11% of the flip-flop bar, with 0
EBRs, and it is arithmetic on these figures, not a synthesis of release-3
RTL. A flag for each word of both banks, as release 2 keeps them, would cost
about 168 more LUTs to set and 165 more to select, about 660 LUTs in all,
over the bar, so release 3 keeps one flag per coefficient and bank. The
trigger merge's bank bits (about 40 flip-flops and 10 LUTs) and the host
bus's wait decode (about 3 LUTs) lie outside the unit and its bar. Release 2
keeps its own store, so the two comparisons differ only by what the rebuild
of release 2 changes.

Release-3 cases
~~~~~~~~~~~~~~~

The reference model's own cases carry these examples. No release-3 RTL or
top-level test exists yet. Bank 0 is the boxcar of 1,000 and bank 1 the
boxcar of 2,000, SHAPE_BASELINE is 50 and SHAPE_THRESHOLD 62,500
(``256 T = 16,000,000``), and a pulse adds 1,000 to 28 merged samples.

.. list-table:: Worked release-3 examples
   :header-rows: 1
   :widths: 45 55

   * - setting and input
     - result
   * - 57 pulses at ``s = 300 + 200 i``, each followed by a load at
       ``l = s + 49 + d``, ``d = i - 28``, that switches every photomultiplier
       to the other bank.
     - 55 triggers at ``c_ref = s + 16``. None for ``d = 0`` and ``d = 1``.
       Word 25 = 0x3F when the bank after the load is 1 and ``d <= -1``, or
       the bank before it is 1 and ``d >= 2``, and 0x07 otherwise. The same
       pulses in release 2 give the same triggers with word 25 = 0x07.
   * - Banks 0b010. A pulse on all three at 300, with TRIG_MASK 0x31.
     - One trigger with type mask 0x21, word 25 = 0x17.
   * - One sample of 1,500 on all three at 600.
     - A T1 trigger alone, word 25 = 0x10.
   * - Banks 0 until a load at 1051 gives 0b111 from reference 1002. PMT1
       pulses at 1000, PMT2 at 1003.
     - One shape trigger at ``c_ref = 1019`` with word 25 = 0x33: PMT1 holds
       its hit's bank 0, PMT2 its hit's bank 1, PMT3 the bank of its output at
       1003.
   * - A soft trigger in cycle 1314 and a pulse at 1300, with banks 0 from
       reference 1299 after 0b111 before.
     - The shape and T1 candidates at 1316 merge into the soft trigger (type
       mask 0x31), and word 25 = 0x07 takes the banks of the shape hits.
   * - Banks 0b010 loaded, SHAPE_BANK written with 0b101 without SHAPE_LOAD,
       then a clk_sys reset.
     - The replay loads 0b010, word 25 = 0x17. After a SHAPE_LOAD, 0x2F.
   * - Banks 0b101 loaded, a clk_bus reset, bank 0 written again, then a
       clk_sys reset.
     - Before the clk_sys reset the filters keep 0b101 (0x2F). The replay
       takes 0b101 with bank 1 now 0, PMT2 alone hits and the twofold
       coincidence fails. SHAPE_BANK reads 0, so the next SHAPE_LOAD loads
       bank 0 everywhere (0x07).

Event store
===========

The event store holds the traces of triggered events on chip, moves each one
into a ring of records in the SDRAM and returns a requested event to the bus.
It spans three domains. The slot manager records the sample stream in
``clk_sys``. The write DMA, the read DMA and the arbiter in front of the SDRAM
controller client port run in ``clk_sdram``. The read side of the readout FIFO
and the request source run in ``clk_bus``. The top module is ``event_store``
in ``rtl/store``.

Trace slots
-----------

The store has 4 slots. Each holds 8 channels of 2,048 samples, one RAM per slot
and channel, because every free slot writes at the same time. A RAM is 2,048
words of 13 bits (raw code and dead bit) and maps to two DP16KD in 2048x9 mode,
so the slots take 64 EBRs. The write port is in ``clk_sys`` and the read port
in ``clk_sdram``. The write port is registered once more inside the RAM block.
A read passes a read address register per slot, the DP16KD with its output
register (``REGMODE_B`` ``OUTREG``, two cycles), a register behind every RAM and
two registered 4:1 stages, so it returns its data ``SLOT_READ_LATENCY`` (6)
``clk_sdram`` cycles after its address. The selects of the two 4:1 stages are
kept in copies, one per channel and one per output, so that none drives more
than about 40 LUTs.

The PMT channels (0 to 5) share one write address that advances every
``clk_sys`` cycle. The auxiliary channels (6 and 7) share a second address that
advances once per auxiliary sample, which is a cycle with ``aux_valid`` high.
Only these samples are auxiliary positions. They alone count toward the refill
rule, the auxiliary reference, header word 24 and the auxiliary post-trigger
count. A sample that arrives with ``aux_dead`` high is a position and reads
0x8000. A dead PMT chip writes code 0 with the dead bit.

Recording and claim
-------------------

Every slot is in one of the states below, which the ``slot_state`` output
reports (3 bits per slot, slot 0 in the low bits).

.. list-table:: Slot states
   :header-rows: 1

   * - Code
     - State
     - Records
     - Left when
   * - 0
     - HELD
     - no
     - the slot link runs and no slot is claimed
   * - 1
     - FILLING
     - yes
     - the slot has recorded PRETRIG_LEN + L_TRIG PMT samples and PRETRIG_LEN auxiliary samples since its release
   * - 2
     - FREE
     - yes
     - a trigger claims it
   * - 3
     - POST
     - until each group has its post-trigger samples
     - both groups are complete, then the full toggle is sent
   * - 4
     - HANDED
     - no
     - the free toggle arrives, or the link goes down

The refill rule is evaluated on the counts of the previous cycle, so a slot
becomes FREE one cycle after it has recorded the required samples.

In the cycles of ``cap_sample`` and the auxiliary FIFO output at the top level
(SAMPLE_STAGES 2, TRIGGER_STAGES 1), let R be two cycles before the one in
which the slot's free toggle is seen in clk_sys. The slot records from cycle
R + 3 on, and a trigger accepted in cycle a claims it when a >= R +
PRETRIG_LEN + 67 and at least PRETRIG_LEN auxiliary samples left the FIFO in
cycles R to a - 5. The auxiliary part is waived, and stays waived, once
``aux_dead`` is high in any cycle from R + PRETRIG_LEN + 63 to a - 4. The
reference model follows these offsets when the testbench gives it each
release.

``trig_accept`` is asserted in cycle ref + 63, where ref is the cycle in which
the reference sample was on ``cap_sample``. It claims the lowest FREE slot. At
that moment the slot has already recorded 63 samples after the reference, so it
records TRACE_LEN - PRETRIG_LEN - 1 - 63 further PMT samples (none if the
post-trigger length is shorter). The auxiliary reference is the last auxiliary
sample that left the FIFO in or before cycle ref, or, when none has left it
since the last ``clk_sys`` reset, the position before the first sample after
the reset. The store counts the auxiliary samples of the last 63 cycles, so
the auxiliary group records
TRACE_LEN - PRETRIG_LEN - 1 further samples after its reference. The PMT trace
starts PRETRIG_LEN addresses before the reference address and the auxiliary
trace PRETRIG_LEN auxiliary addresses before its own.

A trace keeps its oldest samples only if PRETRIG_LEN + 64 <= 2,048 or
TRACE_LEN - PRETRIG_LEN >= 64, because the slot records at least 63 samples
after the reference before the claim can stop it. The refill rule for the
auxiliary group counts PRETRIG_LEN auxiliary samples at the claim, which is up
to about 53 samples fewer than the history before the auxiliary reference.
Header word 24 reports the auxiliary samples actually written before that
reference.

Dead auxiliary channels
-----------------------

While ``aux_dead`` is high no auxiliary samples arrive. The store then follows
one rule, which the reference model follows as well. The auxiliary part of the
refill rule is waived, the auxiliary reference stays on the last sample that
arrived, and the auxiliary group of a claimed slot is closed in the first
cycle at or after the completion of its PMT group in which ``aux_dead`` is
high, unless its TRACE_LEN - PRETRIG_LEN - 1 samples after the reference have
arrived before. A closed group takes no further samples, and every position of
its window that had not arrived reads 0x8000.

To make the missing positions read as dead, every cycle with ``aux_dead`` high
and no sample writes code 0 with the dead bit at a fill address. The fill
address sweeps the TRACE_LEN - PRETRIG_LEN - 1 positions ahead of the next
sample and then starts again, while the sample address stays where it is. Each
sweep begins by writing the last sample again at its own position, so a slot
released after that sample still holds the auxiliary reference. The
pretrigger history is therefore kept, and a sample that arrives later
overwrites the fill in order. Every recording slot takes the fill. A claimed
slot with an open or closed auxiliary group takes it only from the start of a
sweep up to the end of its own window, because further on the ring holds its
oldest pretrigger samples.

A ``clk_sys`` reset sets both write addresses to 0, the last sample to the
dead word and the sweep to its start, and the sweep waits there until the
slots first record after the reset. Its first write then puts the dead word
at the position before the first sample after the reset in every slot, which
is the reference position of an event taken before that sample, and it has
filled the TRACE_LEN - PRETRIG_LEN - 1 positions after it TRACE_LEN -
PRETRIG_LEN cycles later, which is before the photomultiplier group of any
event claimed after the reset is complete. Without the wait, a sweep that
began before the slots recorded left older data at the reference position
whenever the channels came back within TRACE_LEN - PRETRIG_LEN cycles of the
slots' start.

A closed slot is handed over once its window has been swept since its last
sample. This is the close itself when the channels were dead long enough
before it, and otherwise at most about twice TRACE_LEN - PRETRIG_LEN cycles
later. If the channels come back before the sweep is done, the slot is handed
over at once, and its positions that were not swept hold older data.

A trigger is counted as lost when no slot is FREE, when the slot link is not
running, or when the header FIFO refuses the entry. ``lost_count`` counts all
such triggers (saturating), and the next event header reports them as given
under Lost events. ``counters_clear`` (CLEAR_COUNTERS, in the cycle in which
the trigger unit clears its counters) travels with ``trig_accept``, so a
trigger whose accept falls in the cycle of the clear or later is counted after
it and an earlier one is cleared, as for TRIGGER_COUNT. ``lost_counted``
pulses for each loss that the count takes, and not for a clear, so the LOST
interrupt follows it. ``trig_accept`` with ``cfg_valid`` low is ignored. Accept pulses must be at least 2 cycles apart, which the trigger
holdoff guarantees. The lost count is added a cycle late, and a simulation
assertion checks the spacing.

Slot handover
-------------

Slot ownership crosses between ``clk_sys`` and ``clk_sdram`` on one
``cdc_reset_pair`` (the slot link), with ``clk_sys`` as lead and ``clk_sdram`` as
follow. Its ``drained_follow`` input is low while the write DMA copies a slot.
Each slot has a full toggle (``clk_sys`` to ``clk_sdram``) and a free toggle
(back), each a flop and a two-flop ``cdc_sync``. The toggles are never reset,
so a reset can not create an edge. The slot manager flips a full toggle only
while the link is up, and the write DMA acts on a full edge only while its end
runs. The write DMA flips the free toggle of a slot at every commit, also while
its end of the link is down, and the slot manager frees the slot on that edge
only while the link is up. An edge that arrives earlier only marks the event
as written (see Lost events).

The header of an event is written into a ``cdc_async_fifo`` (4 entries of 263
bits) one cycle after its claim. It carries the trigger inputs, the lost count,
the trace lengths and the start addresses of both groups. A slot sends its full
toggle when both groups are complete. The write DMA takes the header at the
head of the FIFO and copies the slot when its full toggle has arrived, so
events are copied in claim order even when a later claim completes first.

The write DMA numbers the events. Header words 1 and 2 carry its count of
records written since the last ``clk_sdram`` reset, so numbering restarts at 0
after a ``clk_sdram`` reset and continues across a ``clk_sys`` reset.

Write DMA
---------

The write DMA reads two channels of the slot per cycle and packs two samples of
each into 32-bit words in a staging RAM of 512 words (one EBR), which has two
halves. Each half holds a block of up to 256 samples of an even and an odd
channel. While one half is written into the SDRAM as two bursts of up to 128
words, the other half fills, so the copy runs at up to one SDRAM word per cycle.
The sample word is formed on the way (dead bit, out of range for a live code of
0 or 4095, reference marker on index PRETRIG_LEN). After the samples the header
is written as one burst of 16 words. The record then counts as written, the
ring tables advance and the free toggle is sent.

.. list-table:: Record layout (32-bit word addresses)
   :header-rows: 1

   * - Content
     - Address
   * - sample pair i/2 of channel c, record r
     - r x 8192 + c x 1024 + i/2 (even sample in bits 15:0)
   * - header words 2k and 2k+1 of record r
     - 0xFF8000 + r x 16 + k (word 2k in bits 15:0)

Records 0 to RING-1 (2,044) fit below the header table. No burst crosses a
512-word row.

Lost events
-----------

The lost field of an event header (word 11) counts the accepted triggers since
the previous event that reached the ring which have no record in the ring.
These are the triggers refused at the claim, and the claimed events that a
reset of ``clk_sys``, of ``clk_sdram`` or of both dropped before their record
was written, each with the lost field that it carried. The field saturates at
65,535. Word 4 bit 12 is set when the field is not 0, and bit 14 (link reset
flag) marks the first event that the write DMA takes after any link reset.
``dropped_count`` (DROPPED_BY_RESET) counts the dropped events of both
resets and is cleared by ``rst_sys``, so after a ``clk_sys`` reset it counts
the events that this reset dropped. The clk_sdram status page reads it
through a Gray-coded crossing (section Clock crossings).

The slot manager keeps one in-flight bit per slot, set at the claim and cleared
when the free toggle of the commit of that slot arrives. With each bit it keeps
the lost field of its event plus one, and it keeps the count of triggers
refused since the last claim. These registers have power-on values and no
reset, because ``rst_sys`` is asserted asynchronously and PLL0 may stop
``clk_sys`` while it is asserted. When the slot link goes down every slot stops.
The link runs again only after the write DMA has finished the copy that it was
making, and 3 ``clk_sys`` cycles later, when the free toggle of that commit has
arrived, the slot manager takes one remaining in-flight bit a cycle, adds its
stored count to the pending count, clears the bit and counts the event in
``dropped_count``. Then it releases the slots (``link_up``), which start in
FILLING, and the first event claimed afterwards carries the sum.

The count is exact only if the free toggle of every commit made while the link
was down reaches the slot manager before the event of its slot is counted.
A toggle that arrives in or after that cycle would mark the event as written
and as dropped. The write DMA flips the toggle in its commit cycle and ends its
copy there, so the link end in ``clk_sdram`` can run at the earliest one
``clk_sdram`` cycle after the toggle has left. The toggle then passes 2
synchronizer stages and ``free_last``. The link passes 2 synchronizer stages,
the lead's run flop, the slot manager's ``run`` register and 3 cycles of
``run_age``, and the first event is counted at the next edge. The toggle is
therefore taken at least 5 ``clk_sys`` cycles before the first count, with one
cycle allowed for a late resolving synchronizer. A simulation assertion in the
slot manager fails when a free toggle arrives for a slot that has no event in
flight or in the cycle in which its event is counted.

.. list-table:: Claimed event at a reset
   :header-rows: 1

   * - State of its slot
     - clk_sys reset
     - clk_sdram reset, or both
   * - POST (recording its post-trigger samples)
     - dropped and counted
     - dropped and counted
   * - HANDED, waiting for the write DMA
     - dropped and counted
     - dropped and counted
   * - HANDED, being copied
     - the copy completes, the event is written
     - dropped and counted
   * - written, free toggle on its way
     - written
     - written

Ring tables and requests
------------------------

The write DMA keeps three registers: ``written`` (32-bit number of the next
event), ``write_record`` (record of the next event, wrapping at RING) and
``filled`` (records holding an event, saturating at RING). A request for event
N is taken from the ``cdc_handshake`` and checked in one cycle from the values
of these registers in that cycle. With d = written - N (modulo 2^32), the event
is available when 1 <= d <= LATEST and d <= filled, and its record is
write_record - d modulo RING. LATEST (1,024) must be below RING.

The read DMA answers with a status word, then for an available event it reads
the header burst, takes TRACE_LEN from header word 12, reads the 8 channels in
bursts of up to 128 words and ends with a trailer. Commands wait for room in a
skid buffer of 512 words (one EBR) in front of the readout FIFO, counting the
words still to come from the controller.

When the write DMA's first command of a record is granted while
the read DMA owns the same record (from the status decision to the end of its
last burst), ``read_abort`` is set. The arbiter grants no read command while
``read_abort`` is high, evaluated in the same cycle, and the read DMA ends the
stream with the abort trailer once the data of its granted commands has
arrived. ``read_abort`` is cleared only when the next request is taken. Data
before an abort trailer was read before the overwrite and is the requested
event, but the event is incomplete. A request that arrives during a stream, or
while busy words are still owed, is answered after them with a busy word
(0x5A03). The read DMA counts up to 65,535 owed busy words.

.. list-table:: Readout stream
   :header-rows: 1

   * - Case
     - Words
   * - available
     - 0x5A00, 32 header words, 8 x TRACE_LEN sample words, 0x5AF0
   * - overwritten during the read
     - 0x5A00, the words read so far, 0x5AF1
   * - outside the latest LATEST, or not written
     - 0x5A01
   * - request during a stream
     - 0x5A03, after that stream
   * - clk_sdram in reset, or owed after the readout link stopped (Readout port)
     - 0x5A02

Status and trailer words have bit 12 set and sample words never do.

Arbiter
-------

``cmd_valid`` is high while ``init_done`` is high and the write DMA has a
command or the read DMA has one with ``read_abort`` low. When both have a
command, the burst goes to the one that did not take the last grant, so the two
alternate; alone, either takes every burst. A copy that kept every burst would
hold the read DMA off for the whole copy (89 us measured), longer than the
readout buffers cover at the bus rate, and the data port would time out in the
middle of an event. With alternation a copy under a readout at the full bus
rate takes about 164 us, the case of the slot-loss table that gives 8.82e-5.
``wr_ready`` always belongs to the write DMA and ``rd_valid`` to the read DMA,
because the controller serves commands in order. The read DMA may withdraw a
command that was not accepted, so the controller must take a command only in a
cycle with ``cmd_valid`` and ``cmd_ready`` both high.

Readout port
------------

The readout FIFO is a ``cdc_async_fifo`` of 1,024 words of 16 bits, written
from the skid buffer every second cycle (50 Mwords/s, above the 40 Mwords/s of
the bus). The port in ``clk_bus`` shows the next word on ``event_data`` with
``event_valid`` high and takes it when ``event_read`` is high, one word per
cycle. A second ``cdc_reset_pair`` (readout link, ``clk_sdram`` lead) tells the
read DMA that ``clk_bus`` was reset, and the read DMA then drops the rest of the
stream. While the readout link does not run, the port shows 0x5A02 without
taking it.

Every stop of the readout link after it has first run, which each
``clk_sdram`` reset and each ``clk_bus`` reset causes, and every request that
the handshake drops in a ``clk_sdram`` reset make the port owe one more
0x5A02. The ``clk_bus`` flops that keep the debt (``status_owed``, the link
state of the cycle before and the last two cycles' stops and drops) are not
cleared by ``rst_bus``, because the stop that a ``clk_bus`` reset causes must
be seen, and they start at 0 at power-up, so no word is owed before the link
has first run. The owed word is not a port word and is never fetched ahead.
``event_status_owed`` is high while the word is owed, the link runs, no FIFO
word is shown and no request is taken in that cycle. The bus unit offers the
word on the edge after a cycle in which it sees ``event_status_owed`` high and
reports the take with ``event_status_taken`` in the cycle after that edge
(host bus section), so a stop or a dropped request in the cycle of the take or
in one of the two cycles before it comes after the offer. The debt ends on
the edge after a cycle in which a request is taken, or in which
``event_status_taken`` is high and no stop or dropped request fell in that
cycle or the two before it; otherwise the take leaves one word owed. Several
stops or drops with no take between them owe one word. A request taken in the
cycle in which the handshake drops the previous one ends the debt. The stream
of a request therefore starts with its own status word.

``event_request`` is taken in every cycle in which the readout link runs.
A request taken while no earlier request is still crossing goes into the
handshake with its number. A request taken while an earlier one is still
crossing (a transfer waits for the handshake, the handshake is busy, or busy
requests wait) comes during the stream of that earlier request, which cannot
have been produced yet, and is counted in ``busy_waiting`` (16 bits,
saturating). Each counted request crosses on its own as a transfer marked
busy, which the read DMA answers with 0x5A03 after the streams before it. The
port holds each transfer until the handshake accepts it, because the handshake
ignores a transfer while its own reset pair is not running. A stop of the link
clears ``busy_waiting`` and drops a busy transfer not yet accepted, and a
request while the link does not run is not taken: the controller gets 0x5A02
for these, without wait while the link is down and as the owed word once it
runs again. ``event_request_busy`` is high while a request taken now would be
answered busy or not taken.

Resets of one domain alone
--------------------------

.. list-table::
   :header-rows: 1

   * - Domain
     - Events in flight
     - Afterwards
   * - clk_sys
     - The headers in the FIFO are discarded. A copy in progress completes and is written, and every slot is held without recording until the write DMA is idle. Every other claimed event is dropped and counted as given under Lost events.
     - The next event header has the link reset flag (word 4 bit 14) and the lost field of Lost events. Numbering continues. ``lost_count`` (LOST_COUNT) and ``dropped_count`` restart at 0, and no auxiliary sample from before the reset belongs to a later event.
   * - clk_sdram
     - The DMAs stop and a copy in progress is abandoned. Every claimed event that is not written is dropped and counted as given under Lost events. The ring is empty.
     - Numbering restarts at 0, and event 0 has the link reset flag. The port shows 0x5A02 meanwhile and owes one more afterwards.
   * - clk_bus
     - The rest of a stream is dropped. The readout FIFO is emptied on both sides.
     - The port owes one 0x5A02 if the link had run before the reset. The first request after the port takes one is served normally.

Ports
-----

.. list-table:: clk_sys
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Function
   * - cap_sample
     - in
     - 6 x 12
     - raw samples leaving capture in this cycle, in trace channel order
   * - cap_dead
     - in
     - 3
     - chip dead (PMT 1 to 3)
   * - aux_valid, aux_sample, aux_dead
     - in
     - 1, 2 x 12, 1
     - auxiliary sample leaving its FIFO in this cycle
   * - trig_accept
     - in
     - 1
     - accept pulse in cycle ref + 63
   * - trig_type, trig_merged, trig_mult, trig_holdoff, trig_dead
     - in
     - 6, 3 x 18, 2, 1, 4
     - with trig_accept (trig_dead is the auxiliary and chip dead flags of ``c_ref``)
   * - ts_second, ts_count, aux_ref_count
     - in
     - 32, 27, 27
     - with trig_accept, for the reference
   * - pps_missing, pps_rejected, ts_unlocked, pps_rejected_count, pps_missing_count
     - in
     - 1, 1, 1, 16, 16
     - with trig_accept, the flags covering every cycle since the previous claim
   * - aux_ts_unlocked
     - in
     - 1
     - level, taken at the claim
   * - slot_claimed
     - out
     - 1
     - the trigger of the trig_accept TRIGGER_STAGES + 1 cycles earlier claimed a slot
   * - trace_len, pretrig_len, cfg_valid
     - in
     - 12, 11, 1
     - configuration, clamped (16 to 2048, multiple of 16; below TRACE_LEN)
   * - counters_clear
     - in
     - 1
     - CLEAR_COUNTERS, in the trigger unit's cycle; clears lost_count
   * - lost_count, dropped_count
     - out
     - 16, 16
     - saturating counters (LOST_COUNT, DROPPED_BY_RESET)
   * - lost_counted
     - out
     - 1
     - pulse with each loss that lost_count takes
   * - slot_state
     - out
     - 12
     - SLOT_STATE, registered, one cycle after the slot table
   * - sys_protocol_error
     - out
     - 1
     - sticky, a free toggle for a slot that was not handed over

.. list-table:: clk_sdram
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Function
   * - init_done
     - in
     - 1
     - controller ready
   * - cmd_valid, cmd_ready, cmd_write, cmd_addr, cmd_len
     - out, in, out, out, out
     - 1, 1, 1, 24, 9
     - SDRAM controller client port
   * - wr_data, wr_ready, wr_open, rd_data, rd_valid
     - out, in, in, in, in
     - 32, 1, 1, 32, 1
     - SDRAM controller client port
   * - events_written
     - out
     - 32
     - EVENTS_WRITTEN
   * - ring_filled, ring_write_record
     - out
     - 11, 11
     - ring state
   * - read_status
     - out
     - 2
     - READ_STATUS, set with the answer last written to the stream: 0 available (0x5A00), 1 not available (0x5A01), 2 aborted by an overwrite (0x5AF1), 3 busy (0x5A03). 0 in reset.
   * - copy_active, read_active
     - out
     - 1, 1
     - DMA busy, registered, one cycle after the DMA state
   * - sdram_protocol_error
     - out
     - 1
     - sticky, a full toggle for a slot already owned

.. list-table:: clk_bus
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Function
   * - event_request, event_number, event_request_busy
     - in, in, out
     - 1, 32, 1
     - request, taken while the readout link runs; busy while an earlier request crosses or the link does not run
   * - event_data, event_valid, event_read
     - out, out, in
     - 16, 1, 1
     - readout port, one word per cycle
   * - event_link_up
     - out
     - 1
     - readout link runs
   * - event_status_owed, event_status_taken
     - out, in
     - 1, 1
     - one more 0x5A02 owed (Readout port), and taken by the controller

Each domain also has its clock and its active-high reset (``clk_sys`` and
``rst_sys``, ``clk_sdram`` and ``rst_sdram``, ``clk_bus`` and ``rst_bus``).

.. list-table:: Parameters
   :header-rows: 1

   * - Parameter
     - Default
     - Meaning
   * - RING
     - 2,044
     - records in the SDRAM ring
   * - LATEST
     - 1,024
     - latest events that can be requested, below RING
   * - SAMPLE_STAGES
     - 0
     - registers (0 to 3) on cap_sample, cap_dead, aux_valid, aux_sample and aux_dead before the slot manager
   * - TRIGGER_STAGES
     - 0
     - registers (0 to 3) on trig_accept, the trigger, timestamp and PPS fields, trace_len, pretrig_len, cfg_valid and counters_clear before the slot manager

The stages carry signals across the device and change no trace or header.
The slot manager's accept delay is L_TRIG - 1 + TRIGGER_STAGES - SAMPLE_STAGES
cycles, so trig_accept is still asserted in cycle ref + 63 at the ports and
every trace keeps its reference sample. A reset drops a valid bit in flight
(aux_valid, trig_accept, cfg_valid), as the first input register does. Only
the claim outputs move: ``slot_claimed``, ``lost_count``, ``lost_counted`` and the slot states
follow trig_accept TRIGGER_STAGES cycles later than with no stages.

Protocol models
---------------

The protocol was model-checked with rumur before the RTL was written, and the
message model was brought up to the rule under Lost events afterwards. The
models are ``murphi/store_handover.m``, ``murphi/store_pipeline.m`` and
``murphi/store_count.m``, and ``make model`` compiles each with ``rumur
--threads 2``, builds the C with ``cc -O2 -mcx16``, runs it and fails on any
error or a run that does not end with "No error found". The same target builds
seven broken variants by switching a constant to 1 and fails unless each of
them reports its error.

The message model has 2 slots, 4 triggers, a ring of 3 records with a window of
2, 2 controller requests and 2 resets in any order (``clk_sys`` twice,
``clk_sdram`` twice, or one of each, which also stands for both at once), with
both link ends reset together and each side's view of the link lagging. The
toggles are never reset, the edge detector and the in-flight bits of
``clk_sys`` take a free toggle also during its reset, and the write DMA sends
the free toggle of every commit. A state that receives a toggle it does not
expect raises an error, and so does a free toggle for a slot with no event in
flight. Each trigger has a ghost account (refused or dropped and pending,
carried in the lost count of a claimed event, claimed, written, or reported by
a written record). In every state the model checks that a slot is never
written while the DMA copies it or owns it, that the in-flight bits equal the
claimed slots while ``link_up`` is set, that a claimed event has exactly one
in-flight bit, that an in-flight bit of a written event has its free toggle on
the way, that the pending count and every carried count and header lost field
equal the triggers they stand for, and that a record being read is never
written. On each step it checks that no event is written after it was counted
as lost or counted after it was written, that every read returns the requested
event and that events enter the ring in trigger order. The only state without
successors is the drained one, in which every trigger is written, reported or
pending. Two timing facts are taken as conditions of a step: the
``clk_sdram`` end runs again only after every full toggle sent before has
arrived, and ``clk_sys`` settles (3 cycles) only after every free toggle sent
before has arrived. The model leaves out sample values, the two sample groups
(one completion event stands for both), the refill time (a free choice), the
header FIFO's own reset pair (the FIFO is emptied at either reset), the link
reset flag, the ``clk_bus`` reset and the readout FIFO, saturation of the
counts and configuration changes.

The count model is the ``clk_sys`` slot manager cycle by cycle, with the link,
the accept pulse (at least 2 cycles apart), refill, handover and the arrival of
a free toggle as free inputs and 5 triggers. It has the claim and loss
decision of the previous cycle, the in-flight bits with their carried counts,
the lost count added a cycle late and cleared a cycle after a claim, the link
age and the counting of one event a cycle. It checks that every accepted
trigger is in exactly one of the written events with their lost fields, the
pending count, the count being added, a claim or loss being decided, or a
carried count, that the in-flight bits equal the claimed slots while
``link_up`` is set, and that the slots are always released again and every
event in flight is eventually written or counted. A free toggle may arrive
only for a slot in flight whose copy can have begun and not once the link has
settled, which the message model shows.

The pipeline model is the ``clk_sdram`` side, one rule per clock edge with
controller ready, command completion, slot arrival, FIFO space and requests as
free inputs. It has the ring tables, the read DMA with its status, header and
sample stages and its stall for the trace length, the arbiter and an in-order
controller queue of 2 commands, with a ring of 3, a window of 2 and event
numbers modulo 8 so that the count wraps. It checks the availability rule both
ways, that read data comes from the requested complete event, that the
trailer follows the last data, and that both DMAs can always return to idle.
It leaves out burst lengths, the data phase of a write and the link resets.

.. list-table:: Model results (rumur 2025.02, 2 threads)
   :header-rows: 1

   * - Model
     - States
     - Rules fired
     - Time
     - Result
   * - store_handover
     - 1,667,551
     - 7,250,062
     - 27 s
     - no error
   * - store_pipeline
     - 34,068
     - 4,905,792
     - 14 s
     - no error
   * - store_count
     - 6,721
     - 111,048
     - 1 s
     - no error
   * - store_handover, BROKEN_R8
     - 5,935
     - 20,239
     - 1 s
     - an in-flight bit of a written event has its free toggle on the way
   * - store_handover, BROKEN_ABORT
     - 614,849
     - 2,566,238
     - 10 s
     - a record being read is never written
   * - store_handover, BROKEN_FREE_DOWN
     - 31,254
     - 124,746
     - 1 s
     - an in-flight bit of a written event has its free toggle on the way
   * - store_handover, BROKEN_IN_FLIGHT
     - 84
     - 150
     - 1 s
     - a claimed event keeps exactly one in-flight bit
   * - store_handover, BROKEN_SETTLE
     - 71,029
     - 303,789
     - 1 s
     - event both written and counted as lost
   * - store_pipeline, BROKEN_GATE
     - 747
     - 99,684
     - 1 s
     - read data that is not the requested event
   * - store_count, BROKEN_LATE
     - 142
     - 1,433
     - 1 s
     - every accepted trigger is written, reported or counted exactly once

A broken variant stops at its first error, and with two threads its counts
differ a little from run to run.

The models decided the following.

- The header is written at the claim, and the DMA copies in header order, so a slot may hand over as soon as it completes. A claim-order rule for the handover was tried and removed, because the model showed no behaviour that depends on it.
- The sdram end's ownership table and the level that lets ``clk_sys`` see the link come up are reset with the link end. With the DMA's own view instead, ``clk_sys`` resumed recording into a slot that ``clk_sdram`` still owned.
- A copy in progress at a ``clk_sys`` reset completes, and ``clk_sys`` holds every slot until the write DMA is idle (``drained_follow``).
- A ``clk_sys`` reset followed by a ``clk_sdram`` reset before the DMA had seen the first left the DMA's event uncounted. Any link reset therefore sets a flag that goes into the header taken next (word 4 bit 14).
- A dropped event gives back the lost count that its header carried. The check first passed without this, because every ``clk_sdram`` reset also sets the flag, and in the model the flag waives the count only after a ``clk_sys`` reset.
- In the model a record written just before a ``clk_sdram`` reset can be counted as dropped as well, because its free toggle is lost.
- The read status stage cleared ``read_abort`` in the same cycle as the writer's first grant set it, and the abort was lost. The flag is now cleared only when a request is taken.

The rule under Lost events came after the models, and the message model now
follows it. The checks found no fault in it. The items above on the flag that
waives the count and on a record written just before a ``clk_sdram`` reset
describe the earlier model, which left the events in flight at a ``clk_sys``
reset to the link reset flag and sent no free toggle while the link was down.
The rule relies on the 3 cycles of settling. Without the wait (BROKEN_SETTLE) a
commit during a ``clk_sys`` reset whose free toggle is still on its way is
counted as lost as well as written. The margin is a timing fact that the models
take as given. It is derived under Lost events and checked in simulation by
the slot manager's assertion on the free toggles.

.. list-table:: Counterexamples and their directed tests
   :header-rows: 1

   * - Counterexample
     - Directed test
   * - BROKEN_R8 (free toggle reset with ``rst_sdram``): a commit, then a ``clk_sdram`` reset that clears the toggle on its way, leaves a written event in flight, to be counted as lost as well
     - ``free_in_flight``: reset ``clk_sdram`` right after a commit, then check no protocol error, a lost field of 0 and two clean events
   * - BROKEN_ABORT: the writer starts the record that an accepted read still owns and the read goes on
     - ``abort``: stall the bus, write past the ring, check the abort trailer and the data before it
   * - BROKEN_GATE: a read command pending at the writer's first grant is granted in the next cycle and executes after the overwrite
     - ``abort_sweep``: requests for the oldest event at 60 offsets around a commit, each complete and correct, aborted with a correct prefix, or refused
   * - status stage clears the abort set by the writer in the same cycle
     - ``abort_sweep``
   * - ``clk_sys`` resumes recording while ``clk_sdram`` still owns a slot
     - ``sys_reset_copy``: reset ``clk_sys`` during a copy, check the copy is written and correct and no slot is written during it
   * - ``clk_sys`` reset, then ``clk_sdram`` reset before the DMA has seen it
     - ``sys_then_sdram_reset``: check the flag in event 0
   * - dropped event with a carried lost count
     - ``dropped_carry``: drop four slots, one carrying a lost trigger, check a lost field of 5
   * - ``clk_sdram`` reset with handovers pending
     - ``sdram_reset_pending``
   * - BROKEN_FREE_DOWN: a copy running at a ``clk_sys`` reset commits while the link is down and sends no free toggle, so its written event stays in flight
     - ``sys_reset_copy``
   * - BROKEN_IN_FLIGHT: the in-flight bits cleared by ``rst_sys`` lose a claimed event that is neither written nor counted
     - ``sys_reset_recording``, ``sys_reset_handed``
   * - BROKEN_SETTLE: a commit during a ``clk_sys`` reset, link up again, counting before the free toggle arrives
     - ``sys_reset_copy``
   * - BROKEN_LATE: the lost count not cleared in the cycle after a claim is reported by two headers
     - ``dropped_carry``, whose lost field would be 6

Slot loss
---------

A slot is busy from its claim through the post-trigger time, the wait for the
write DMA, the copy and the refill. The figure comes from
``scripts/slot_loss.py`` with its defaults: 1,000 Poisson triggers a second,
4 slots, 20,000,000 triggers, seed 12345.

The copy moves 8 x 2,048 x 2 bytes of samples and 64 bytes of header, which is
8,208 words of 32 bits. Its rate is limited by the controller, because the
write DMA supplies one word per cycle. The controller throughput is taken as
the usable 280 MB/s given under Rates in the architecture, which is below the 381 MB/s that
128-word bursts with activate, write recovery, precharge and refresh would
give. The read DMA takes 32.8 MB/s of it at the same event rate, so the copy
runs at 247 MB/s and takes 132.8 us. The post-trigger time is taken as the
longer auxiliary figure of 20.47 us (2,047 samples at 100 MSps), and the refill
as 20.47 us, which is more than PRETRIG_LEN + L_TRIG samples at 120 MSps and
PRETRIG_LEN auxiliary samples for any PRETRIG_LEN. A slot is therefore busy
for at least 173.8 us.

.. list-table:: Slot loss at 1,000 triggers a second
   :header-rows: 1

   * - Case
     - Monte Carlo
     - Window estimate
   * - worst post-trigger and refill times, copy at 132.8 us
     - 4.61e-5 +- 0.15e-5 (922 of 20,000,000)
     - 3.31e-5
   * - TRACE_LEN 2,048, PRETRIG_LEN 640 (post 14.07 us, refill 6.40 us), 5,000,000 triggers
     - 2.84e-5 +- 0.24e-5
     - 2.04e-5
   * - worst times, copy limited to one channel at a time (164 us), 5,000,000 triggers
     - 8.82e-5 +- 0.42e-5
     - 6.26e-5

The window estimate is the chance of at least 4 further triggers within one
busy time without waiting. It is not a bound,
because a slot waits longer when the DMA is still copying an earlier one, and
the Monte Carlo figure is the one that counts. The worst case is below the
specification's 1e-4 by a factor of 2.2. The last row is why the DMA reads two
channels at once.

Unit verification
-----------------

``tb/unit/store/run.sh`` elaborates the RTL with slang, builds the testbench
with Verilator (``--binary --timing``) and runs each case. The testbench drives
numbered sample patterns, auxiliary samples on 5 of 6 cycles and an SDRAM client
model that stalls at random and executes in order. It checks every header
field, the checksum and every sample word of each stream it reads, the slot
ownership during copies, the protocol error outputs and that every
``slot_claimed`` pulse is followed by a header write. Simulation assertions in
the RTL compare each pipelined decision of the slot manager (claim gate, done
flags, auxiliary post-trigger count, the counting after a link reset) and the read DMA (skid buffer space and
addresses) with the value that it stands for. The script deletes each model
before building it, so a failed build fails every case. The ring has RING 6 and
LATEST 4, and ``abort_sweep`` uses LATEST 5.

.. list-table:: Unit results
   :header-rows: 1

   * - Case
     - What it shows
     - Result
   * - elaborate
     - slang accepts the RTL
     - pass
   * - basic
     - one event, all fields and samples
     - pass
   * - r1_overlap
     - triggers 1 us apart and a third inside both post-trigger times, each complete
     - pass
   * - refill
     - a claim 80 samples after release is lost, 230 samples after is served with full history
     - pass
   * - lost
     - two triggers lost with all slots busy, reported as 2 in the next header
     - pass
   * - lost_clear
     - ``counters_clear`` clears a lost count of 2 with no ``lost_counted`` pulse; a loss whose accept is 1 cycle before the clear is cleared, one in its cycle or the next is counted (reads 1)
     - pass
   * - sdram_reset_pending
     - two handovers pending at a clk_sdram reset, dropped and reported
     - pass
   * - free_in_flight, sys_then_sdram_reset, sys_reset_copy, dropped_carry
     - model counterexamples, with a lost field of exactly 0 for the event written before the reset in free_in_flight and after the copy in sys_reset_copy
     - pass
   * - sys_reset_recording
     - clk_sys reset with a slot in POST, lost field 1 and one dropped event
     - pass
   * - sys_reset_handed
     - clk_sys reset with one slot being copied and two handed over, the copy written, lost field 2 in the next event
     - pass
   * - sdram_reset_states
     - clk_sdram reset with slots being copied, handed over (two) and in POST, and one trigger lost after the last claim, lost field 5 and four dropped
     - pass
   * - pll_reset_states
     - both resets asserted between clock edges with both clocks stopped for 5 us, slots being copied, handed over and in POST, lost field 3 and three dropped
     - pass
   * - window
     - requests outside the latest 4 and not yet written are refused
     - pass
   * - chained_requests
     - three requests 1, 2, 3 and 4 ``clk_bus`` edges apart: the stream of the first, then two 0x5A03 and READ_STATUS 3; then a single request served
     - pass
   * - abort, abort_sweep
     - overwrite during a read
     - pass (sweep: 50 complete, 9 aborted, 1 refused)
   * - bus_reset_stream, sdram_reset_stream
     - reset alone in the middle of a stream
     - pass
   * - first_cycle
     - a trigger or request in the first cycle after each reset ends
     - pass
   * - aux_dead
     - four triggers while the auxiliary channels are dead, a fifth in a slot released while dead (word 24 is 0), and the channels dying 100 cycles after a reference, each with word 24 and every auxiliary position exact
     - pass
   * - staged_*, skewed_*
     - basic, r1_overlap, refill, lost, lost_clear, aux_dead and first_cycle with SAMPLE_STAGES and TRIGGER_STAGES of 2 and 2, and of 3 and 1
     - pass

The checks were seen to fail on planted faults in copies of the RTL. A free
toggle reset with ``rst_sdram`` (the R8 fault) fails ``free_in_flight`` and
``sdram_reset_stream``, and a write DMA that never sets ``read_abort`` fails
``abort`` and ``abort_sweep``. A free toggle synchronizer of 12 stages instead
of 2 breaks the margin under Lost events, and the slot manager's assertion on
free toggles stops ``sys_reset_copy`` and ``sys_reset_handed``. A request
take that drops a request while an earlier one crosses fails
``chained_requests`` (one or no busy word), and a slot manager that ignores
the clear fails ``lost_clear``.

Unit timing
-----------

``tb/unit/store/timing.sh`` runs ``synth_ecp5`` and ``nextpnr-ecp5 --85k
--package CABGA554 --speed 8 --out-of-context`` with ``clk_sys`` at 160 MHz,
``clk_sdram`` at 133 MHz and ``clk_bus`` at 53.3 MHz (``tb/unit/store/clocks.py``).
The unit uses 2,715 LUT4, 614 CCU2C, 3,861 flip-flops, 69 distributed RAM
cells for the header FIFO and 67 DP16KD (64 slots, staging RAM, skid buffer,
readout FIFO). ``SEEDS="3 4"`` runs two further seeds. The figures below are of
run r31.

.. list-table:: Maximum frequency, MHz
   :header-rows: 1

   * - Seed
     - clk_sys (160)
     - clk_sdram (133)
     - clk_bus (53.3)
   * - 1
     - 177.9
     - 154.1
     - 186.6
   * - 2
     - 174.1
     - 146.4
     - 157.1
   * - 3
     - 191.4
     - 151.7
     - 179.7
   * - 4
     - 185.3
     - 143.5
     - 168.0

Every seed meets the unit's clocks. The write DMA compares the filler's
sample index with the entry's pretrigger length on the address stage and
carries the result down the slot read pipeline beside the read, so the data
stage only sets the reference bit of the sample word; with the compare on the
data stage this path (the compare and the sample word mux, four to six LUT
levels, then 4.1 to 4.5 ns of route to the staging EBR that the placer puts at
(69,70) when the unit is placed alone) was the worst of every seed and left
``clk_sdram`` at 114 to 126 MHz. The worst ``clk_sdram`` paths are now the
read DMA's request handling from the readout link (seeds 1 and 3), the write
DMA's burst address (seed 2) and the skid buffer's EBR output (seed 4). In the
full device the floorplan places the store and ``clk_sdram`` meets its 100 MHz
(README status).

The first build reached 113 MHz in ``clk_sys`` and 93 MHz in ``clk_sdram``. The
slot read path, the claim and lost-count arithmetic, the header assembly, the
auxiliary post-count, the RAM write enables and the write DMA block sizes were
pipelined or computed a cycle ahead, the slot states became one flag each, and
the slot RAMs were instantiated to use the DP16KD output register, each with
the reason written beside it in the RTL.

The last pass cut the nets that drove more than about 64 loads. Before it,
the slot select of the read multiplexer drove 312 and 208 LUTs, the header
word load and the entry load of the write DMA 303 and 263 clock enables, the
header word select about 125 LUTs and the claim 226 clock enables. The selects
are now kept in copies (39 and 26 loads each), the header words and the header
entry of the slot manager are registered in every cycle without an enable,
the sample pipeline has no enable, the write DMA uses the header FIFO's output
register as its entry instead of a copy of it, and the header word select is
kept twice (73 loads at most). Apart from the resets, one net far above that is left: the read
enable of the header FIFO loads the 263 flops of the FIFO's output register,
inside ``cdc_async_fifo``. The worst ``clk_sys`` paths run from the free toggle
edge through the slot table to the recording counts (seed 4, 0.02% margin) and
through the full flag of the header FIFO into its write enable, which also
drives its 66 LUT RAMs (seed 1). ``clk_sys`` has less than 1% margin on
two of the four seeds.

Logic depth
-----------

On the full device every LUT level costs about 0.85 ns with its route, so each
``clk_sys`` register input of the store is held at 5 LUT levels or fewer, as
counted by ``scripts/logic_depth.py`` on the netlist of ``synth_ecp5
-nowidelut`` with the stages of the top (SAMPLE_STAGES 2, TRIGGER_STAGES 1).
The decisions that took more were moved onto registers without changing a
cycle at the ports.

- The counting after a link reset is registered from the next values of the
  link state and the in-flight bits (``settled``, ``counting``, ``dropping``),
  so the lost-count adder and the in-flight bits start from flops.
- The loss decision is registered in two halves, with and without the link
  and FIFO terms, and ``lost`` is their OR.
- The handover toggle is enabled by ``live`` (``run`` and ``link_up``,
  registered) instead of the end of the state chain.
- The header FIFO keeps the Gray code of its next write count in a register in
  every group, so ``full`` selects between two compares of flops.
- Every slot has its own copy of both write addresses next to its 16 EBRs.
- The room for fill in a claimed slot (``fill_offset`` below the slot's
  ``aux_remaining``) is a register, ``fill_room``, loaded from the next values
  of both counts. The next offset is zero, ``fill_offset_ahead`` (the offset
  plus one, kept in its own register) or the offset itself, picked by
  ``fill_restart`` and ``fill_step``, which are registered a cycle ahead from
  the auxiliary strobes. A claim compares it with ``aux_post_start``, any
  other cycle with ``aux_remaining``, and the last sample of a POST slot
  clears it. The simulation asserts in every cycle that ``fill_room`` equals
  the compare of the counts.

In ``clk_sdram`` the read DMA counts its skid buffer with one adder, and a
plain register behind the skid RAM takes the RAM's output, which has no output
register, before the two-word queue. A pop counts the words in both stages.
A word pushed into the skid RAM is registered beside the RAM and written one
cycle later, so the push has a whole cycle to reach the EBR wherever the placer
puts it. A pop of the word whose write is still pending takes it from a
two-stage bypass, selected after the RAM's output register, so the RAM output
still has no logic behind it.

The write DMA's staging RAM carries ``no_rw_check``. Without it yosys keeps
the read-before-write behaviour of the RTL across the two ports of the EBR
with an address compare and a bypass register, which put three LUT levels
behind the read address, whose adder already sits behind ``wr_open``. The
burster reads only a half that the filler has finished, so the simulation
asserts instead that no word taken by the SDRAM came from a read that met a
write at its address. With the filler allowed into a half that is being read,
the event-store unit testbench fails on that assertion.

.. list-table:: LUT levels of ``clk_sys`` endpoint groups, unit netlist
   :header-rows: 1

   * - Group
     - Before
     - After
   * - ``lost_add``
     - 7.0
     - 4.0
   * - ``in_flight``
     - 6.0
     - 2.0
   * - ``claim``, ``claim_slot``
     - 6.0
     - 4.0
   * - ``lost`` (after: ``lost_refused``, ``lost_link``)
     - 6.0
     - 4.0, 3.0
   * - ``full_toggle``
     - 4.0
     - 3.0
   * - header FIFO ``full_copy``
     - 7.0
     - 4.0
   * - ``post_above``, ``post_below``, ``aux_post_start``, ``trace_length``
     - 3.5, 3.5, 4.6, 4.0
     - unchanged
   * - slot write enables of the auxiliary channels, ``aux_cleared``
     - 5.4
     - 5.4

The auxiliary write enables and ``aux_cleared`` were left at 5.4 levels by the
changes above, because the compare of the fill offset with a slot's remaining
auxiliary count, an 11-bit carry chain of 1.5 levels, sat in front of 4 LUTs
of fill enable logic. With ``fill_room`` registered the compare moved behind a
flop. The figures below are from the whole design (``synth_ecp5 -nowidelut``
of ``digitizer_top``), before and after that change.

.. list-table:: LUT levels of ``clk_sys`` endpoint groups, full design
   :header-rows: 1

   * - Group
     - Before
     - After
   * - slot write enables of the auxiliary channels (``g_channel[6]``)
     - 5.4
     - 3.0
   * - ``aux_cleared``
     - 5.4
     - 5.0
   * - ``handed``, ``free``, ``free_inverse`` (clock enables)
     - 5.0
     - 3.0
   * - ``filling``, ``filling_inverse`` (clock enables)
     - 5.0
     - 4.0
   * - ``dropping``
     - 5.0
     - 5.0
   * - ``fill_room`` (new)
     -
     - 4.5
   * - ``sweep_started``, ``sweep_full``
     - 4.0
     - 4.0

``aux_cleared`` stays at 5 levels, a wide function of about 14 flops (the
sweep flags, the strobes, the slot state and the link terms) in 5 LUTs. The
worst path of ``dropping`` starts at the slot link's run flag, which arrives
through 2 LUT levels of the reset pair. The state flags took no change of
their own, and their depth moves by a level between syntheses.

.. list-table:: ``tb/unit/store/timing.sh``, seeds 1 and 2, MHz
   :header-rows: 1

   * - Build
     - Seed
     - clk_sys (160)
     - clk_sdram (133)
     - clk_bus (53.3)
   * - before the changes above
     - 1
     - 177.8
     - 141.0
     - 150.4
   * - before the changes above
     - 2
     - 173.6
     - 137.7
     - 164.0
   * - skid count with one adder only
     - 1
     - 180.9
     - 125.5
     - 139.5
   * - after
     - 1
     - 175.1
     - 145.4
     - 224.8
   * - after
     - 2
     - 172.8
     - 146.8
     - 196.5

The run with the skid count change alone failed on seed 1 on the path from
the skid RAM's output (4.1 ns clock to output) through the queue multiplexer,
which the register behind the RAM removed. The worst ``clk_sdram`` paths
after it are the availability check of the read DMA (seed 1, 6.87 ns) and the
skid count (seed 2, 6.81 ns), against 7.52 ns.

With the registered fill room and the staging RAM without collision logic
(commit 84b8ef6) the four seeds give the figures below. Seed 1 misses the
133 MHz rule by 0.04 MHz on the single-word push into the skid RAM's data
input, 1.29 ns of logic and 6.23 ns of routing, most of it the last hop
(2.77 ns) to where the placer put the skid EBR. In the whole design the read
DMA is not the worst ``clk_sdram`` path on any seed of run r14.

.. list-table:: ``tb/unit/store/timing.sh``, commit 84b8ef6, MHz
   :header-rows: 1

   * - Seed
     - clk_sys (160)
     - clk_sdram (133)
     - clk_bus (53.3)
   * - 1
     - 178.3
     - 132.96 (miss)
     - 191.6
   * - 2
     - 185.6
     - 153.6
     - 199.8
   * - 3
     - 183.4
     - 157.8
     - 200.7
   * - 4
     - 178.4
     - 145.6
     - 193.1

With the write DMA's look-ahead address taken from ``wr_open`` (commit
989277f) the same script gives the figures below. Seeds 1, 2 and 4 end on
the same single-word push into the skid RAM, with 6.17 to 7.95 ns of routing,
and seed 3 on the slot RAM's read data into the staging RAM. Neither path
changed, so the spread is the placement of the two EBRs out of context. The
rule is missed on seeds 2, 3 and 4. In the whole design clk_sdram meets
100 MHz on every routed seed of run r16, at 109.22 MHz or more in release 1.

.. list-table:: ``tb/unit/store/timing.sh``, commit 989277f, MHz
   :header-rows: 1

   * - Seed
     - clk_sys (160)
     - clk_sdram (133)
     - clk_bus (53.3)
   * - 1
     - 177.8
     - 137.36
     - 149.9
   * - 2
     - 179.0
     - 122.96 (miss)
     - 146.8
   * - 3
     - 175.5
     - 131.75 (miss)
     - 195.4
   * - 4
     - 185.7
     - 108.19 (miss)
     - 143.1

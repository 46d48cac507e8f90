Clock crossings
===============

Every signal that passes between two of the clocks in the clock table goes
through one of the library modules in ``rtl/common``. A flop never samples a
signal of another clock directly, and no combinational logic sits between the
source flop and the synchronizer, except an inverter, which synthesis may place
in a LUT of that one flop. An asynchronous reset input is the exception: the
resets of clk_bus, clk_sys and clk_sdram are each the OR of PLL0 losing lock and
one other source (``bus_reset_n`` low for clk_bus, the domain's reset request
from clk_bus for the other two), because a glitch there can only come from a
source that changes, and the three-flop chain of ``reset_copies`` behind it
releases the domain in its own clock. The crossing report lists the clk_sys and
clk_sdram gates, whose request comes from a clk_bus flop. The clk_bus gate takes
only a pin and the PLL lock, neither of which is in a timed clock, so it is not a
crossing and the report does not list it. Single bits cross as levels or toggles,
counters cross as Gray codes, and wider data crosses only while it is held
stable by a protocol whose control has been synchronized.

DROPPED_BY_RESET, a clk_sys count that the clk_sdram status page reads, is
the one Gray code that is reset. A flop in clk_sys holds its Gray code, and a
``cdc_sync`` carries it into clk_sdram. The code steps by one except at a
clk_sys reset, where it returns to 0 at once, so the reader takes a value only
when two successive synchronized samples agree, and a sample torn by that jump
is never shown.

The crossing table of the design, with the routed delay of every path, is kept
with the integration and is not repeated here.

Naming
------

The synchronizer flops carry the ``keep`` attribute and fixed names, which
survive synthesis as net names in the netlist. The crossing report finds every
crossing from these names alone.

.. list-table::
   :header-rows: 1

   * - name
     - kind
     - routed delay bound into it
   * - ``*.sync_meta``
     - first stage of a ``cdc_sync``, or the row of flops that takes an asynchronous FIFO's write pointer, the end of a control crossing
     - below the smaller of the source and destination periods
   * - ``*.sync_stage``
     - later stages of a ``cdc_sync``
     - one destination period (ordinary path)
   * - ``*.sync_reset``
     - ``reset_sync`` flops, set asynchronously
     - assertion not timed, release timed in the destination clock
   * - ``*.xfer_*``
     - data register loaded from a value held stable in the source clock
       (``xfer_rdata`` of the FIFO, ``xfer_q`` of the handshake)
     - one destination period

The crossing report also reads the driver of every crossing net in the routed
design and fails on any driver but a flop or a LUT that depends on one flop
alone, other than into an asynchronous reset input, where it lists the gate.

The bound into ``sync_meta`` keeps the bits of two successive Gray codes
apart at the destination, and it bounds the latency of levels and toggles.
The ``xfer_`` bound holds because the source value is stable for at least two
destination edges before the load.

Resets
------

Each domain has an active-high reset ``rst_<domain>``, asserted asynchronously
and released on the third edge of its own clock. It asserts even while the clock
is stopped. The resets of clk_bus, clk_sys and clk_sdram come from
``reset_copies`` in ``clock_reset``, a chain like ``reset_sync`` whose
first flop (``sync_reset``) is kept once, whose second (``part_reset``) is
replicated for each part of the device and whose third (``copy``) is replicated
for each unit. Each clk_adc reset comes from a ``reset_sync`` in its chip's
capture, and the clk_aux reset from a chain of the same kind in the auxiliary
capture.

The two ends of a FIFO, pulse or handshake are reset together by a reset
handshake (``cdc_reset_pair``). Either end's reset blocks its own port at once
and raises a hold level that the other end takes through a two-flop
synchronizer, so the other port is blocked from the second or third edge of its
own clock. The far port therefore changes ``full``, ``empty``, ``busy`` or
``valid`` only on its own clock edge, which its running client needs. The
crossing counters are never reset. They power up at zero and only ever move by
one Gray step, so no synchronizer ever sees a multi-bit change, even when an
end resets in the middle of a transfer or its clock stops.

The handshake has a lead end (FIFO writer, pulse or handshake source) and a
follow end (FIFO reader, destination).

#. The end that resets raises its hold. The follow end also raises a request.
#. The lead end, on seeing the follow hold or request, raises its own hold.
   The follow end, on seeing the lead hold, raises its hold and drops the
   request.
#. Once out of reset, the lead end drops its hold when it sees the follow
   hold and no request.
#. Once out of reset, the follow end waits for the lead hold to fall, steps
   its read counter up to the write counter it sees, and drops its hold.
#. The follow end runs when its hold is down and the lead hold is down. The
   lead end runs when it sees the follow hold down.

Every level is held until the far end has answered it, so a reset pulse
shorter than a far clock period is never lost, and an end whose clock has
stopped simply holds the other end blocked until the clock returns. Because the
lead end is blocked from the moment it leaves the run state, its write counter
is settled long before the follow end drains against it. Each end leaves the
handshake after about three edges of each clock once both resets are released,
plus one read edge for every entry that is discarded.

A reset of either end has the following effect on data in flight.

.. list-table::
   :header-rows: 1

   * - event
     - effect
   * - writer or source reset
     - Its port is blocked at once. The reader can still read entries already
       visible during the first two read edges, then sees ``empty`` until the
       writer has left reset and the handshake ends. All unread entries are
       discarded.
   * - reader or destination reset
     - The writer sees ``full`` from the third write edge. Writes accepted in
       the first two write edges are discarded with every other unread entry.
   * - both ends, in any overlap
     - As above, with one handshake covering both.
   * - clock stopped during its reset
     - The other end stays blocked until the clock runs and the handshake
       ends. Nothing is lost beyond the unread entries.

No entry is ever read twice, read out of order, or read from memory that was
not written since the last discard, and a reset can never make a pulse,
a request or an acknowledge.

Library
-------

cdc_sync
~~~~~~~~

A chain of ``STAGES`` flops per bit (default 2) for a level or a Gray code.
``q`` follows ``d`` two to three destination edges later. ``rst`` clears the
chain asynchronously and can be tied low, as the library itself does for its
counters and levels.

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - description
   * - ``clk``
     - in
     - destination clock
   * - ``rst``
     - in
     - asynchronous clear of the chain
   * - ``d[W-1:0]``
     - in
     - level or Gray code from a flop of the source clock
   * - ``q[W-1:0]``
     - out
     - synchronized value

reset_sync
~~~~~~~~~~

Three flops set by ``arst`` and cleared one by one by ``clk``. ``rst`` rises as
soon as ``arst`` rises and falls on the third edge after ``arst`` falls.

cdc_pulse
~~~~~~~~~

A one-cycle ``pulse_src`` flips a toggle, and ``pulse_dst`` is a registered
one-cycle pulse two to three destination edges later. Pulses must be at least
three destination periods plus two source periods apart. A pulse given while
the pair is in its reset handshake is dropped.

cdc_handshake
~~~~~~~~~~~~~

A ``req`` pulse while ``busy`` is low captures ``data`` and raises ``busy``.
The destination loads ``q`` and gives a one-cycle ``valid``, and ``q`` holds
its value until the next request. A copy wider than ``LOAD_W`` (64) bits is
loaded one destination edge later than a narrow one, by a flop for every 64
bits, so that no load enable of a configuration copy passes through a LUT or
drives more than 64 flops; ``q`` and ``valid`` still change on the same edge. One destination edge later, once the client
has had ``valid`` outside reset, the answer goes back and the source gives
``ack`` and drops ``busy``. A request made while either end is in reset or in
the reset handshake is dropped and ``busy`` stays low. A request in flight when
either end resets ends with ``busy`` falling without ``ack``, and it may or may
not have reached the destination. The source can repeat it.

.. list-table::
   :header-rows: 1

   * - port
     - clock
     - description
   * - ``req``
     - ``clk_src``
     - start a transfer, ignored while ``busy``
   * - ``data[W-1:0]``
     - ``clk_src``
     - sampled with an accepted ``req``
   * - ``busy``
     - ``clk_src``
     - transfer in flight
   * - ``ack``
     - ``clk_src``
     - one cycle, the destination has taken the data
   * - ``valid``
     - ``clk_dst``
     - one cycle, ``q`` is new
   * - ``q[W-1:0]``
     - ``clk_dst``
     - last value received

cdc_async_fifo
~~~~~~~~~~~~~~

A FIFO of ``2**AW`` words of ``W`` bits with Gray counters of ``AW+1`` bits.
A write is accepted on a ``wclk`` edge with ``wen`` high and ``full`` low.
A read is accepted on an ``rclk`` edge with ``ren`` high and ``empty`` low, and
``rdata`` carries that word from the following cycle until the next accepted
read. There is no first-word fall-through. A written word makes ``empty`` fall
two to three read edges after its write, and a read frees its place for the
writer two to three write edges later. Both flags are pessimistic, so the FIFO
holds exactly ``2**AW`` words when the reader is stalled.

.. list-table::
   :header-rows: 1

   * - port
     - clock
     - description
   * - ``wrst``
     - ``wclk``
     - write domain reset from ``reset_sync``
   * - ``wen``, ``wdata[W-1:0]``
     - ``wclk``
     - write request and word
   * - ``full``
     - ``wclk``
     - no write is accepted, also during the reset handshake
   * - ``rrst``
     - ``rclk``
     - read domain reset from ``reset_sync``
   * - ``ren``
     - ``rclk``
     - read request
   * - ``rdata[W-1:0]``
     - ``rclk``
     - word of the last accepted read, valid from the cycle after it
   * - ``empty``
     - ``rclk``
     - no read is accepted, also during the reset handshake

The storage is inferred as distributed RAM for small depths and as EBR for
large ones. ``xfer_rdata`` is a plain register with no reset, so a word read
before a reset stays on ``rdata`` until the next read.

The write pointer crosses into one stage of flops (``sync_meta``). The
not-empty flags of the reader and of each data group are its second stage.
Each flag is registered from that stage and from the read pointer after the
edge, so it always equals the compare of the read pointer with a two-stage
synchronizer, and neither ``empty`` nor any read enable waits for a compare.
A flag samples a net that can be metastable, so the compare in front of it is
kept to a few LUTs.

Verification
------------

``tb/unit/cdc/run.sh`` lints the three modules, runs two Verilator testbenches
at five clock pairs each, and runs a bounded model check. The testbenches use
unrelated clocks with jitter (half periods in ns: 3.55 against 5.15, 6.85
against 2.45, 5.0 against 5.0065, 2.1 against 17.3 and 17.3 against 2.1) and
drive the resets through ``reset_sync`` as the design does. Each run contains a
write-side and a read-side reset in mid-traffic, a stopped write clock during
its reset (and a stopped read clock), reset pulses shorter than a clock
period, the FIFO filled to exactly its depth and drained to empty, and 60
random episodes of single and overlapping resets. Both clients issue a
transfer in the first cycle after their reset ends. The FIFO scoreboard checks
that every word read was written, in order and once, that a word is discarded
only across a reset, that every word written after the last reset is read,
that the reader is empty while the writer has been in reset for more than
three read edges and the writer full while the reader has, and that neither
Gray counter moves more than one bit. The pulse and handshake scoreboard
checks the same for pulses, requests and acknowledges, and that resets with an
idle source produce no pulse and no request.

The model check (``fifo_formal.sby``, 60 steps of the global clock with both
clocks and both resets free) proves that each Gray counter changes by at most
one bit per step, that the writer never runs more than ``2**AW`` words ahead
of the reader, that the reader never passes the writer, and that every
not-empty flag equals the compare of the read pointer with the write pointer
as a second synchronizer stage would hold it.

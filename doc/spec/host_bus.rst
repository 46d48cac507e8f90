Host bus
--------

The station controller reaches the digitizer through a synchronous 16-bit bus
with multiplexed address and data. The bus unit in clk_bus decodes the pin
protocol, serves the clk_bus registers and the flash bridge in the same cycle,
fetches status words from clk_sys, clk_sdram and clk_aux and the words of the
muon window from clk_sys through request/acknowledge bridges, and streams the
event data port from the readout FIFO. The configuration, including the muon
registers, is held in clk_bus and copied to clk_sys and clk_aux.
The pin protocol and the register map are specified in the interface manual.
This section derives the bus budget and states how the unit crosses clock
domains and behaves under reset.

.. list-table:: Bus unit modules
   :header-rows: 1

   * - module
     - clock
     - function
   * - ``host_bus``
     - clk_bus
     - pin protocol, four-word readout prefetch, register access port. The
       0x5A02 that the event store owes after its readout link stopped is
       never fetched. It is offered when a read of the event data port finds
       the queue empty, on the edge after a cycle with ``event_status_owed``
       high, and ``event_status_taken`` tells the store, in the cycle after
       that edge, that the controller took it.
   * - ``register_file``
     - clk_bus
     - clk_bus registers, commands, STATUS and interrupts, routing of status and
       muon window reads
   * - ``config_copy``
     - clk_bus to clk_sys or clk_aux
     - configuration copy and SECOND_ARM transfer
   * - ``status_bridge``
     - clk_bus to a far domain and back
     - one read at a time, with the 64-cycle time-out. The address width is a
       parameter, 8 bits for the status pages and 12 for the muon window.
   * - ``sys_status_regs``, ``sdram_status_regs``, ``aux_status_regs``
     - far domain
     - read multiplexers over the status inputs of each domain
   * - ``event_crossing``
     - far domain to clk_bus
     - interrupt events
   * - ``flash_bridge``
     - clk_bus
     - SPI master on the configuration flash
   * - ``timestamp``
     - clk_sys
     - PPS synchronizer, window, counters, lagging copy for the trigger stamp
   * - ``bus_unit``
     - all
     - connects the clk_bus modules and the crossings

Throughput
~~~~~~~~~~

One event stream is a status word, 32 header words, 8 x 2,048 sample words
and a trailer, which is 16,418 words or 32,836 bytes. At 1,000 events a
second the readout needs 16.42 million words a second, 41% of the 40 million
bus cycles.

A single read occupies five cycles: the address phase, the turnaround, the
data word, the cycle in which the FPGA releases the bus after seeing
``bus_cs_n`` high, and one idle cycle before the controller drives the next
address. Single reads therefore carry at most 8 million words a second
(16 MB/s). Even the three-cycle lower bound of an address phase, a turnaround
and a word gives only 13.3 million words a second, so the event load cannot be
carried by single accesses.

A burst of ``N`` words from the event data port costs ``N + 4`` cycles. The
load then occupies

.. code-block:: text

   16.418e6 x (N + 4) / N  bus cycles per second

which is 17.45 million cycles (43.6%) for ``N`` = 64. The bus then sustains
at most 40e6 x 64 / 68 = 37.6 million words a second (75.3 MB/s, about 2,290
events a second) while the readout FIFO has data, and 56% of the cycles stay
free for register traffic. A controller that polls IRQ_STATUS and issues one
request per event adds about ten single accesses, 50 cycles, per event, which
is 0.1% of the bus.

A status read of another domain takes longer than a clk_bus register, whose
word is taken on the second edge after the address phase, because of the two
handshakes. The unit testbench measures these latencies with clk_sys at
120 MHz and clk_sdram and clk_aux near 100 MHz.

.. table:: Measured status read latency

   ==========  ====================================================
   domain      edges from the address phase to the taken word
   ==========  ====================================================
   clk_sys     10
   muon        10
   clk_sdram   9
   clk_aux     9
   ==========  ====================================================

The clk_sys and muon bridges add two registered transport stages each way.
Every further word of a clk_sys or muon status burst adds eleven edges in the
testbench, because the next request starts only after the controller has
taken the previous word and is still selected one edge later. That rule is
what the muon window needs, because its pops and stream reads change state.
A word is requested only when the controller wants it, so a burst pops one
FIFO entry or advances the histogram stream once per word taken. A 256-word
burst over a muon FIFO takes 2,815 edges.

Each bridge takes its destination's answer a fixed number of clk_sys cycles
after its read strobe (parameter ``LATENCY``), and the destination holds the
word until its next strobe. ``sys_status_regs`` registers every input twice,
registers the address with the strobe, picks the words in groups of four (six
groups of status words from 0x00 and nine groups of lane words from 0x20)
and then picks one group, so its word is ready in cycle ``t + 3`` for a strobe
in cycle ``t`` (``bus_pkg::SYS_STATUS_LATENCY``). The low word of a wide value
latches the rest in the cycle in which its group word is taken. The third
cycle still falls within the tenth clk_bus edge of the table above.

The muon bridge is a fourth ``status_bridge`` with a 12-bit address into
clk_sys. The muon buffer answers a strobe of cycle ``t`` from cycle
``t + muon_pkg::STATUS_READ_LATENCY`` and needs its strobes four or more
cycles apart. The bridge samples the answer in that cycle, and its strobes
are a full handshake round trip apart.

A status read is never served if its far domain is in reset on a clk_bus edge
from the address phase until the word is ready. Each bridge takes the far
reset through its own ``cdc_sync``, whose output in the first waiting cycle
shows the reset as it was at the address phase edge. Such a read ends with
0xDEAD at the time-out. A read whose address phase follows the release is
offered again on every edge while the reset handshakes of its crossings
finish, and it is served. A far reset shorter than one clk_bus period can fall
between two samples, and a read refused during it is then served afterwards.

Clock crossings
~~~~~~~~~~~~~~~

Every crossing of the bus unit uses the shared crossing library, whose ends
reset together through their reset handshake.

.. list-table:: Crossings of the bus unit
   :header-rows: 1

   * - from
     - to
     - what
     - method
   * - clk_bus
     - clk_sys, clk_aux
     - configuration (``sys_config_t`` with ``muon_config_t`` in one copy,
       ``aux_config_t``)
     - ``cdc_handshake``. The source samples the registers into its hold
       register with the request and keeps it until the acknowledge. The
       destination captures every bit in one cycle, and the bus unit loads
       the clamped copy into its output register on ``valid``.
   * - clk_sys, clk_aux
     - clk_bus
     - copy request after a domain reset
     - ``cdc_sync`` of the destination's ``cfg_valid``
   * - clk_bus
     - clk_sys
     - SECOND_ARM with SECOND_SET
     - ``cdc_handshake`` of 32 bits
   * - clk_bus
     - clk_sys
     - TRAIN_A..C, SOFT_TRIGGER, CLEAR_COUNTERS, HIST_SWAP
     - ``cdc_pulse`` each
   * - clk_bus
     - clk_sys
     - TRIG_OUT_ENABLE
     - ``cdc_sync``
   * - clk_bus
     - clk_sys, clk_sdram, clk_aux
     - status read address (8 bits, 12 for the muon window) with a two-bit tag
     - ``cdc_handshake``
   * - clk_sys, clk_sdram, clk_aux
     - clk_bus
     - status or muon word with the tag
     - ``cdc_handshake``
   * - clk_sys, clk_sdram, clk_aux
     - clk_bus
     - far domain reset of each status bridge
     - ``cdc_sync``
   * - clk_sys, clk_sdram
     - clk_bus
     - interrupt events (LOST, PPS, PPS_FAULT, EVENT, READOUT_DONE)
     - three-bit Gray count of events through ``cdc_sync``
   * - clk_sys, clk_sdram, PLL0
     - clk_bus
     - STATUS levels and the two domain resets
     - ``cdc_sync``, each bit on its own
   * - clk_sdram
     - clk_bus
     - event stream
     - the readout ``cdc_async_fifo`` of the event store
   * - pin
     - clk_sys
     - ``gps_pps``
     - ``cdc_sync`` of two stages
   * - clk_bus
     - clk_sys, clk_sdram
     - RESET_SYS, RESET_SDRAM
     - clk_bus register held for 16 cycles, asynchronous assert of the
       domain's ``reset_sync``

Interrupt events are counted rather than toggled because a toggle pair needs
its pulses three destination periods plus two source periods apart, and lost
triggers can follow each other four clk_sys cycles apart. The count is never
reset, so a reset of either side can not fake an event, and the clk_bus side
ignores changes for three cycles after its own reset while its synchronizer
settles.

STATUS bits from other domains are independent levels, so a word read of
STATUS can combine values sampled one clk_bus cycle apart.

Every data path from a source hold register into the destination capture
register (``data_hold`` to ``xfer_q`` in ``cdc_handshake``) must route within
one destination period, because the request toggle reaches the destination
after at least two destination edges. The limits are 8.3 ns into clk_sys,
10 ns into clk_sdram and clk_aux and 25 ns into clk_bus.

The register file sends pulses of one kind into clk_sys at least four clk_bus
cycles apart, which keeps the spacing that ``cdc_pulse`` needs. A pulse written
within that time waits, and further ones written while it waits merge with
it.

Timestamp hardware
~~~~~~~~~~~~~~~~~~

The trigger stamp needs the second and count of cycle ``c_ref``, which lies
``L_TRIG - 1`` = 63 cycles before ``trig_accept``. The timestamp keeps a
lagging copy of the window state instead of a delay line of 59 bits. Every
accept, every missing pulse and the first cycle after reset queue the new
second, count and lock state, and a one-bit delay line loads the entry into
the copy 63 cycles later. In between the copy counts on like the window
counter. The queue holds four entries, which is exact while no more than four
such steps fall within 63 cycles. A PPS_PERIOD above ``2 x PPS_WINDOW + 64``
allows at most two, a missing pulse followed closely by a reacquisition.
Missing pulses, rejections and counter clears pass through a three-bit delay
line of 63 stages, which gives the header flags and counters of cycle
``c_ref``. The flags collect the delayed events until the store reports a
claim on ``slot_claimed``, one cycle after ``trig_accept``. The claim clears
what the claimed event carried and keeps the event of the cycle in between,
which belongs to the next reference interval.

The window forms every decision within two LUT levels of registers. The
flags of ``count + 1`` (inside the window, at the late limit) are compared a
cycle ahead on the count before its step, against limits prepared for that
purpose. After an accept, a missing pulse or a reset the count jumps, and the
flags of the jumped count come from constants derived from the same limits,
while a saturated count holds them. The rejected-edge gap is handled the same
way. Each group of loads (count, gap, each half of the second, the missing
decision and the remaining flags) forms its accept decision from its own copy
of the window state, so no decision net drives more than about 30 loads. The
timestamp duplicates the last stage of each delay line per group of loads in
the same way.

Reset of clk_bus alone
~~~~~~~~~~~~~~~~~~~~~~

While clk_bus is in reset ``bus_ad`` is released, ``bus_wait_n`` and
``bus_irq_n`` are high and ``flash_cs_n`` is high, all from the assertion of
the reset. An access in progress is abandoned, and a status read that was
waiting is dropped with the reset of both ends of its handshakes. Every
clk_bus register returns to its reset value, including IRQ_STATUS,
ERROR_ADDR, SECOND_SET and EVENT_REQ. A flash command in progress stops with
``flash_cs_n`` high. A program or erase that the flash had already started
completes inside the flash, and the next command polls the flash until it is
idle.

clk_sys and clk_aux keep the configuration they hold and stay valid, and the
next APPLY copies the clk_bus reset values unless the registers are written
first. A SECOND_ARM or command still crossing is dropped. The readout FIFO
resets on both sides, so the stream of a request in progress is lost, and
the event data port owes one 0x5A02 if the readout link had run before the
reset (interface manual, Event data port). The
first access after the reset is served normally, including one whose address
phase falls on the first clk_bus edge after the release.

A clk_sys or clk_aux that leaves reset requests a full copy. The copy
carries the clk_bus register values of the cycle in which it starts, which
include values written since the last APPLY.

Unit verification
~~~~~~~~~~~~~~~~~

``tb/unit/bus/run.sh`` builds the unit testbench with Verilator and prints the
number of passed and failed checks. The testbench drives the pins with its
own model of the controller and checks every clk_bus register's reset value
and access against ``tests/cases/bus_register_reset.txt``, bursts, waits and
time-outs of the far domains with clk_aux stopped and clk_sys held in reset,
an access in the first cycle after each domain reset, clk_sdram and clk_bus
resets in mid-traffic, copy atomicity in every clk_sys and clk_aux cycle, the
muon registers and their copy, the muon window against a stand-in for the
read port of the muon buffer (offsets, FIFO bursts of random length and of
256 words, bursts past the last entry, stream bursts, an abandoned read, the
strobe spacing and a read while clk_sys is in reset), every lane word of the
clk_sys status page with a distinct tap and slip on each lane, the
PPS cases of the timestamp section against a cycle model with PPS_PERIOD 2000
and PPS_WINDOW 20, and the flash refusals against an SPI flash model. The
stand-in answers ``muon_pkg::STATUS_READ_LATENCY`` cycles after each strobe,
so the testbench follows that value.
``run.sh --bad-input`` runs it against a register table with one wrong reset
value, against a copy of ``host_bus`` that requests the next slow word as
soon as the last one is offered and against a copy of ``sys_status_regs``
whose lane multiplexer picks the next group of lanes, and passes only if all
three are caught, and ``run.sh --coverage`` reports line coverage.
``tb/unit/bus/timing.sh`` synthesizes the bus unit and the timestamp with the
clk_sys status multiplexer (``timestamp_unit``, every status input a port),
counts the LUT levels of every clk_sys register input with
``scripts/logic_depth.py`` and places and routes both out of context. It fails
if any clk_sys register input lies more than five LUT levels from a register
or if a clock misses its target. Both scripts write into ``build/bus``, or
into the folder that ``BUS_BUILD`` names.

.. table:: Out-of-context timing, seeds 1 and 2

   ==============  =========  ======  =========  =========
   build           clock      target  seed 1     seed 2
   ==============  =========  ======  =========  =========
   bus_unit        clk_bus    53 MHz  90.3 MHz   96.4 MHz
   bus_unit        clk_sys    160     189.9      201.9
   bus_unit        clk_sdram  133     307.2      341.1
   bus_unit        clk_aux    133     270.9      245.8
   timestamp_unit  clk_sys    160     197.8      214.5
   ==============  =========  ======  =========  =========

The bus unit uses 2,405 LUT and carry cells, 36 distributed RAM cells and
3,788 flip-flops, and ``timestamp_unit`` 1,803, 15 and 2,417. The deepest
clk_sys register input is 4.6 levels in the bus unit (the clamped
configuration copy) and 4.3 in ``timestamp_unit`` (limits derived from the
period and window). In the synthesized full design the window flags reach at
most 4 levels and the status multiplexer 4, where the window's compare
reached 9 and the lane multiplexer 7 before the flags were compared a cycle
ahead and the multiplexer was split into its registered stages.

Muon buffer and histograms
==========================

A low threshold on each photomultiplier opens a short window of merged
samples. The window goes into that photomultiplier's own on-chip FIFO with a
three-word header, and the pulse it contains adds one count to the
photomultiplier's charge histogram and one to its peak histogram. The
histograms have two banks each. One bank counts while the controller reads
the other, and a swap command exchanges them between two updates. The unit
runs entirely in clk_sys and answers the bus through a request/acknowledge
read port in the window 0x1000 to 0x1FFF. The earlier board of this kind
kept the slow channel in a FIFO for muon counting as well (Front-End Board
with Cyclone V as a Test High-Resolution Platform for the Auger_Beyond_2015
Front End Electronics, Section I, Fig. 3).

.. list-table:: Modules
   :header-rows: 1

   * - module
     - function
   * - ``muon_buffer``
     - three channels, six histograms, bank sweep and swap, read port
   * - ``muon_channel``
     - threshold, window control, baseline, window FIFO, charge and peak bins
   * - ``muon_histogram``
     - two banks of one histogram, read-modify-write with forwarding
   * - ``muon_pkg``
     - sizes, sub-map addresses and ``muon_config_t``

Ports
-----

.. list-table:: Ports of ``muon_buffer``
   :header-rows: 1

   * - port
     - direction
     - width
     - meaning
   * - ``clk_sys``, ``rst_sys``
     - in
     - 1, 1
     - clock and active-high reset of clk_sys
   * - ``merged[2:0]``
     - in
     - 3 x 18
     - merged samples, one per cycle, straight from the merge output
   * - ``pmt_dead[2:0]``
     - in
     - 3
     - dead flag of each photomultiplier, aligned with ``merged``
   * - ``config_in``
     - in
     - ``muon_config_t``
     - configuration copy, held between copies
   * - ``hist_swap``
     - in
     - 1
     - one-cycle pulse, COMMAND.HIST_SWAP
   * - ``clear_counters``
     - in
     - 1
     - one-cycle pulse, COMMAND.CLEAR_COUNTERS
   * - ``read_strobe``
     - in
     - 1
     - one-cycle read request
   * - ``read_address[11:0]``
     - in
     - 12
     - offset in the 0x1000 window, valid with ``read_strobe``
   * - ``read_data[15:0]``
     - out
     - 16
     - registered answer

A read strobed in cycle ``t`` has its answer on ``read_data`` from cycle
``t + 2`` until the answer of the next read replaces it. Strobes must be at
least four cycles apart. The status bridge meets both rules, because it
takes the answer in cycle ``t + 2`` or later and issues one request per
handshake round trip. The four cycles are needed because the FIFO head is
held in registers behind the EBR output, which take three cycles to follow a
pop, and because the stream is prefetched one bin ahead (see Read sub-map).

The address is decoded in the strobe cycle into registered one-hot selects,
and the answer is selected in the next cycle from registers that hold every
source as it was in the strobe cycle. The counters run one cycle behind
their events and CLEAR_COUNTERS for this reason, and the other sources are
copied. A stream read, a rewind and the latch of a high word take effect in
the cycle after the strobe, which the strobe spacing hides. A pop acts in
the strobe cycle, because the FIFO space that decides whether a window is
recorded counts it.

Configuration
-------------

The register file holds the muon registers in clk_bus and copies them into
clk_sys with the rest of the configuration on APPLY. They need the bus
addresses below, which lie in the clk_bus register range.

.. list-table:: Muon configuration registers (clk_bus)
   :header-rows: 1
   :widths: 10 18 8 10 54

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x040
     - MUON_CONTROL
     - RW
     - 0x0000
     - 0 ENABLE
   * - 0x041, 0x042
     - MUON_THRESHOLD_1
     - RW
     - 200
     - LO 15:0, HI 1:0, PMT1
   * - 0x043, 0x044
     - MUON_THRESHOLD_2
     - RW
     - 200
     - as PMT1
   * - 0x045, 0x046
     - MUON_THRESHOLD_3
     - RW
     - 200
     - as PMT1
   * - 0x047
     - MUON_WINDOW
     - RW
     - 0x4004
     - 3:0 PRE_SAMPLES, 14:8 LENGTH
   * - 0x048
     - MUON_SHIFT
     - RW
     - 0x0103
     - 3:0 CHARGE_SHIFT, 11:8 PEAK_SHIFT

0x049 to 0x04F are reserved and read 0. The unit limits the copy itself.
LENGTH 0 is used as 1 and values above 64 as 64, and PRE_SAMPLES is used as
at most LENGTH - 1 of the limited LENGTH. The fields map onto
``muon_config_t`` one to one (``enable``, ``threshold[2:0]``,
``pre_samples``, ``window_length``, ``charge_shift``, ``peak_shift``). A new
copy applies to windows that start four or more cycles after it arrives,
because the unit registers ``config_in`` once at its boundary, and the
shifts apply to updates that leave the bin stage after it.

Windows
-------

Cycle numbers below are clk_sys cycles at the unit's input, so ``m(c)`` is
the merged sample on ``merged[p]`` in cycle ``c`` and ``dead(c)`` its flag.
A sample is above threshold when it is live and ``m(c) > THRESHOLD``.

A window of photomultiplier ``p`` starts on its trigger sample ``c0`` when
all of these hold:

- ``m(c0)`` is above threshold and ``m(c0 - 1)`` is not,
- ENABLE is set and the unit is ready (the banks have been cleared after
  reset),
- no window of ``p`` started on a sample in ``c0 - LENGTH - 4 .. c0 - 1``.

A pulse that stays above threshold past the end of its window therefore
opens no second window until it falls below threshold and rises again. Each
channel holds one window at a time, and the three channels are independent.

The window contains the ``LENGTH`` samples ``c0 - PRE .. c0 - PRE + LENGTH -
1``, with ``PRE`` and ``LENGTH`` as used when the window starts. Its FIFO
record is three header words followed by the samples.

.. list-table:: Window record
   :header-rows: 1
   :widths: 12 88

   * - word
     - content
   * - 0
     - 15:12 marker 0xA, 11:10 photomultiplier (0 to 2), 9 LOST (a window of
       this photomultiplier was dropped for lack of space since the previous
       record), 6:0 LENGTH
   * - 1, 2
     - time of ``c0``, bits 15:0 and 31:16
   * - 3 ..
     - samples, 18 bits each

The time of a cycle is the number of clk_sys cycles since the first cycle
after the last reset, which is 0, and it wraps at 2^32. MUON_TIME reads the
same count.

When the window starts, it is recorded if the FIFO of ``p`` had at least
``LENGTH + 3`` free entries in the cycle before, counting words popped before
that cycle. The space is registered for timing, which is why a window keeps
its channel one cycle longer than its last FIFO write. Otherwise it is
dropped whole, OVERFLOWS is incremented and the next recorded window carries
LOST. A recorded window becomes readable all at once, and FIFO_WORDS grows by
``LENGTH + 3`` in cycle ``c0 + LENGTH + 7``. A pop into a FIFO that was
empty returns the head entry from cycle ``c0 + LENGTH + 9``, and after a pop
the next entry can be popped from the third cycle on. The strobe spacing and
the time the controller needs to read FIFO_WORDS always give both. A window in which any sample is marked dead is discarded instead. Its
space is reused, ABORTS is incremented, and it updates no histogram. Dead
samples never start a window, and they do not move the baseline.

Charge and peak
---------------

Every window that contains no dead sample updates the charge and the peak
histogram of its photomultiplier, whether or not it found room in the FIFO.

The baseline ``b`` is kept in 1/64 codes (24 bits). It follows every live
sample below threshold except the samples ``c0 + 1`` to ``c0 + LENGTH + 4``
of each window, and the first such sample after reset loads it as ``64 m``.

.. code-block:: text

   b = b + floor((64 m - b + 32) / 64)

Its time constant is 64 samples, and it settles within half a code of a
constant input. A window uses the baseline of its start, so ``b`` includes
samples up to ``c0 - 1``.

.. code-block:: text

   charge = sum over the window of (64 m - b)
   peak   = max over the window of (64 m - b)
   charge_bin = min(max(floor(charge / 2^(6 + CHARGE_SHIFT)), 0), 1023)
   peak_bin   = min(max(floor(peak / 2^(6 + PEAK_SHIFT)), 0), 511)

Both sums fit in 32 bits signed. At the reset shifts a charge bin is 8 codes
and a peak bin 2 codes of the merged sample, in high-gain codes.

Histograms
----------

Each photomultiplier has a charge histogram of 1,024 bins and a peak
histogram of 512 bins, with counts of 24 bits that stop at 16,777,215. The update of a window enters the histogram pipeline in cycle
``u = c0 + LENGTH + 10``. Each histogram registers the bank address in cycle
``u``, and the EBR samples it at the end of ``u + 1``. The EBR output is
registered twice in the fabric, the first time with no logic in between,
because the EBR clock-to-output delay of about 4.3 ns leaves little of the
cycle. The count is incremented in ``u + 4`` and written at the end of
``u + 5``. Four results are therefore always on their way to the memory,
and a read of the same bin by the next four updates takes the newest of them
instead of the memory word. The forwarding priority is resolved one cycle
ahead, so the increment stage sees one-hot selects. The histogram accepts an
update every cycle and counts every one of them, which the testbench checks
with the same bin on every cycle and at distances up to six cycles. A channel itself delivers at most one update every
``LENGTH + 5`` cycles.

The sizes were chosen for the memory estimate. A 1,024 x 24 bank needs two
EBRs (1,024 x 18 each), and a 512 x 24 bank fits one EBR in the 512 x 36
mode. Two banks of the six histograms and one 1,024 x 18 FIFO per
photomultiplier give 3 x (2 x 2 + 2 x 1 + 1) = 21 EBRs against the estimate
of 20. A 1,024-bin peak histogram would take 27 EBRs and 512 charge bins 15.
Counts of 24 bits cannot saturate in a histogram period of an hour at the
atmospheric muon rate of about 3 kHz that the reference board reports
(Front-End Board with Cyclone V as a Test High-Resolution Platform for the
Auger_Beyond_2015 Front End Electronics, Section VI).

Swap
----

After reset the unit clears both banks of every histogram, one bin per
cycle, in the first 1,024 cycles. It starts no window during that time
(READY is 0), and a swap command in that time is ignored.

A HIST_SWAP pulse in cycle ``s`` while no swap is pending is accepted. The
readable banks are cleared in cycles ``s + 1`` to ``s + 1024``, and the
banks exchange at the end of cycle ``s + 1024``. Every update that enters
the pipeline in cycle ``s + 1024`` or earlier is counted in the old active
bank, including those still in the pipeline when the banks exchange, and
every later update is counted in the new one. The stream of the readable
banks is closed from ``s`` until cycle ``s + 1036``. The last update of the
old bank is written at the end of ``s + 1029``, and the counts of the first
two bins of the stream then take six cycles to reach the prefetch registers.
SWAP_PENDING is set in that time, and a stream read returns 0x0000 without advancing. A HIST_SWAP
while one is pending is ignored. SWAP_TIME holds the time of cycle
``s + 1025``, the first cycle that counts in the new bank.

The swap clears what the controller read before it, so the controller reads
the readable banks completely, then swaps, waits until SWAP_PENDING is 0
and reads the period that has just ended. The interface manual's outcome for
HIST_SWAP and a histogram update is this rule.

Read sub-map
------------

Addresses are offsets in the 0x1000 window. Words not listed read 0x0000. A
read of the low word of a wide value latches its high word, so reading the
two in address order gives one value.

.. list-table:: Muon sub-map (clk_sys, through the request/acknowledge bridge)
   :header-rows: 1
   :widths: 14 18 68

   * - offset
     - name
     - content
   * - 0x000
     - MUON_STATUS
     - 0 READY, 1 SWAP_PENDING, 2 READABLE_BANK
   * - 0x001
     - HIST_POSITION
     - 13:0 next word of the stream, 0 to 9,215
   * - 0x002
     - HIST_REWIND
     - reads 0 and sets the stream to word 0
   * - 0x003, 0x004
     - LAST_ENTRY
     - the full 18-bit entry of the last successful pop, 15:0 and 17:16
   * - 0x005, 0x006
     - MUON_TIME
     - time of the read cycle. Reading 0x005 latches 0x006.
   * - 0x007, 0x008
     - SWAP_TIME
     - time of the first cycle counted in the current active bank
   * - 0x010..0x012
     - FIFO_WORDS[1..3]
     - 10:0 readable entries, 0 to 1,024
   * - 0x014..0x016
     - WINDOWS[1..3]
     - recorded windows, saturating 16 bits
   * - 0x018..0x01A
     - OVERFLOWS[1..3]
     - windows dropped for lack of FIFO space, saturating
   * - 0x01C..0x01E
     - ABORTS[1..3]
     - windows discarded for a dead sample, saturating
   * - 0x020..0x025
     - PULSES[1..3]
     - histogram updates, 32 bits, LO then HI per photomultiplier
   * - 0x400..0x4FF
     - FIFO_DATA_1
     - pop of the FIFO of PMT1, at any address of the range
   * - 0x500..0x5FF
     - FIFO_DATA_2
     - pop of the FIFO of PMT2
   * - 0x600..0x6FF
     - FIFO_DATA_3
     - pop of the FIFO of PMT3
   * - 0x800..0xFFF
     - HIST_DATA
     - next word of the readable stream, at any address of the range

CLEAR_COUNTERS sets WINDOWS, OVERFLOWS, ABORTS and PULSES to 0, or to 1 for
an event in the same cycle.

A read of a FIFO_DATA address pops one entry and returns its bits 15:0, or
0xFFFF for an entry above 65,535, whose full value is then in LAST_ENTRY.
Header words are below 0x10000. A read of an empty FIFO returns 0x0000,
pops nothing and leaves LAST_ENTRY. Because every address of a range pops,
a bus burst of up to 256 words starting at the range base reads one
entry a word, although the bus advances the address. The controller reads
FIFO_WORDS and pops at most that many entries, parsing the records by their
LENGTH.

The readable stream is the readable bank of each histogram in the order
PMT1 charge, PMT1 peak, PMT2 charge, PMT2 peak, PMT3 charge and PMT3 peak,
bin 0 first, two words a bin (count 15:0, then count 23:16 in 7:0), 9,216
words in all. After its last word the stream starts again at word 0. A swap
and HIST_REWIND set it to word 0. Reading the stream has no effect on the
counts.

The stream is prefetched so that the read multiplexer of the six histograms
is registered. The count of the current bin is held in a register, and the
bank address runs one bin ahead, so the count of the next bin arrives in a
second register six cycles after the stream moves on. Both words of a bin
are answered from the first register, and a bin therefore lasts at least
eight cycles at the strobe spacing. The count of the first bin is copied
when the stream opens after a swap, and HIST_REWIND restarts from that copy,
which stays valid because the readable banks do not change between swaps.

The bus may issue a read only when the controller takes its word, which is
the rule of the bus unit for slow reads, because pops and stream reads
change state. A read that the bus abandons after it was issued, by a
time-out or by a clk_bus reset, loses its word.

Rates
-----

A slow read costs nine bus edges in a burst. A window of 64 samples is 67
words, so at 3 kHz on each of the three photomultipliers the readout takes
3 x 3,000 x 67 x 9 = 5.4 million edges a second, 14% of the bus, next to
the 43.6% of the event readout. One FIFO holds 15 windows of 64 samples,
which is 5 ms at 3 kHz. A full stream read takes 9,216 x 9 edges, 2.1 ms.

Reset of clk_sys
----------------

A reset of clk_sys empties the FIFOs, drops every window and update in
flight, clears the counters, the stream position, the latched words and the
time, sets READABLE_BANK to 1 and clears both banks as described under
Swap. The configuration input is held by the bus unit, whose copy returns
after the reset. The reset of other domains has no effect on the unit,
except that a read in flight through the bridge is lost. A read in the
first cycle after the reset is answered from the reset state.

Verification
------------

``tb/unit/muon/run.sh`` builds two testbenches with Verilator and prints the
number of passed and failed checks. ``tb_histogram`` drives one histogram
with updates on every cycle to one bin, at distances of one to six cycles,
interleaved over bins and banks, in random bursts and against a clear of the
other bank, and compares every bin of both banks with a model, including an
instance with 3-bit counts for saturation. ``tb_muon`` drives the whole unit
with noisy baselines and injected pulses and steps its own model of this
section once per cycle. The model predicts the answer of every read, so
every status word, every FIFO entry and every word of the stream is compared
exactly.

.. list-table:: Unit test scenarios
   :header-rows: 1

   * - scenario
     - covers
   * - reset
     - a read in the first cycle after each reset, pulses and a swap while
       the banks are cleared
   * - windows
     - 60 pulses per photomultiplier, some closer than a window, record
       contents, counters, histograms
   * - window configurations
     - PRE and LENGTH at 0/1, 15/64, 10/5, 3/0 and 2/100, shifts 0 and 15
   * - FIFO overflow
     - 30 windows of 67 words without reading, then partial reading and LOST
   * - samples above 16 bits
     - 0xFFFF words and LAST_ENTRY
   * - one bin on every pulse
     - 60 narrow pulses six cycles apart on all photomultipliers, the
       shortest window spacing
   * - swap against updates
     - updates entering in cycles ``s + 1023``, ``s + 1024`` and
       ``s + 1025``, a second swap while pending, a stream read while
       pending
   * - stream edges
     - stream reads one cycle before and exactly when the stream opens after
       a swap, rewinds followed by reads at the shortest spacing, the
       boundary between two histograms and the wrap to word 0
   * - dead photomultipliers
     - a dead photomultiplier with pulses, a dead sample inside a window and
       in the pre-samples
   * - counter clear
     - CLEAR_COUNTERS in traffic
   * - reset in mid-traffic
     - reset with windows in flight, a read in its first cycle, recovery

``run.sh --bad-input`` runs the unit testbench with the unit one charge shift
above the model and the histogram testbench on a copy of the histogram with
the newest forwarding path removed. It passes only if both report failures.

.. table:: Unit test results

   =====================  ========  ======
   testbench              passed    failed
   =====================  ========  ======
      ``tb_histogram``       384       0
   ``tb_muon``            108,784   0
   ``--bad-input`` unit   108,007   777
   ``--bad-input`` hist   356       28
   =====================  ========  ======

Not covered: a configuration copy that arrives while windows are open, the
bus bridge itself (the testbench drives the read port directly), Icarus and
line coverage.

Resources and timing
--------------------

``tb/unit/muon/timing.sh`` synthesizes ``muon_buffer`` with ``synth_ecp5``
and places and routes it out of context with a 180 MHz target on clk_sys,
half above the clock of the device, because the routes of the full device
are longer. ``SEEDS`` lists the seeds, which run side by side (1 and 2 by
default).

.. table:: Out-of-context result

   ============  ==========  =========  ==========  =======  =====  ========
   seed          clk_sys     LUT4       CCU2C       FF       EBR    MULT18
   ============  ==========  =========  ==========  =======  =====  ========
   1             186.6 MHz   4,770      585         5,244    21     0
   2             180.5 MHz   4,770      585         5,244    21     0
   ============  ==========  =========  ==========  =======  =====  ========

The 180 MHz target is met on both seeds. The worst path of both is the EBR
clock-to-output of a window FIFO (4.26 ns) and the route of 1.1 to 1.3 ns
into the register right behind it, which has no logic in front of it. The
histogram banks have the same structure. Only the output register of the
DP16KD removes this delay, and ``synth_ecp5`` does not use it for an
inferred memory.

Every clk_sys register input of the unit is at five LUT levels or fewer, as
counted by ``scripts/logic_depth.py`` on the out-of-context netlist (a
CCU2C entered on a data input is one level, each further CCU2C of a chain a
tenth). The groups that were deeper before the read multiplexer was split
are listed below.

.. table:: LUT levels, out-of-context netlist

   ================================================  ======  =====
   endpoint group                                    before  after
   ================================================  ======  =====
   status answer (``read_data``)                     7.0     5.0
   stream position and half, swap and rewind         7.0     5.0
   charge full-scale flag (``e2_charge_full``)       7.0     3.0
   last entry and its pop select (``popped``)        6.0     3.0
   fetch position (``fetch_histogram``)              6.0     4.0
   running peak (``highest``)                        6.0     3.2
   FIFO space (``room_ready``)                       6.0     2.5
   FIFO occupancy (``used``)                         5.5     4.0
   FIFO entry word (``w_data``)                      5.2     4.0
   baseline                                          5.1     4.2
   ================================================  ======  =====

The read is split into the registered decode and the answer select
described under Ports. The full-scale flags are the or of the upper bits of
the value under a mask decoded with the shift instead of a prefix or, the space, peak
and threshold compares are subtractions on the carry chain, the occupancy
sums are formed ahead of the commit and the pop, and the rounding bit of the
baseline is registered with it.

.. table:: Timing runs, 180 MHz target

   ========================================  =========  =========
   change                                    seed 1     seed 2
   ========================================  =========  =========
   previous design                           156.2 MHz  156.5 MHz
   histogram, stream and boundary registers  158.5 MHz  169.9 MHz
   window end flags from the start           164.6 MHz  164.5 MHz
   occupancy counter, older forwards early   169.4 MHz  169.4 MHz
   pre-sample tap as two 4-way selects       171.9 MHz  164.5 MHz
   read decode registered, five LUT levels   186.6 MHz  180.5 MHz
   ========================================  =========  =========

The second row registers the bank address, registers each bank output twice,
prefetches the stream and registers the configuration and the window time.

Earlier runs at the 160 MHz target were limited by the baseline loop (two
carry chains in series, now one carry-save row and one chain), the FIFO
occupancy compare and the pre-sample tap.

The logic is about 1.6 times the estimate of 3,000 LUTs. Most of it is the
three delay lines with their taps, the six read-modify-write
pipelines with their forwarding and bank multiplexers, the 32-bit charge
sums and the read multiplexer. The pipeline registers added for timing cost
about 1,070 flip-flops and 510 LUTs.

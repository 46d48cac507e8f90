SDRAM controller
================

The controller drives one 32-bit SDR SDRAM of 512 Mbit (4 banks of 8192 rows
of 512 columns) at 100 MHz on ``clk_sdram``. It serves one client port, and the
arbitration between the write DMA and the read DMA sits in the event store. A
command is a burst of 1 to 256 words within one row. The device runs with burst
length 1 and CAS latency 3, and the controller issues one READ or WRITE per
cycle for successive columns, so a burst of any length costs no terminate
command. Every burst opens its row with ACTIVE and closes it with PRECHARGE
(closed-row policy). The two DMA streams move bursts of up to 128 words, for
which the row costs 5 cycles of a write burst and 4 of a read burst (under 4%),
and with every bank idle between bursts a refresh needs no precharge.

The core (``sdram_sequencer``) registers every pin value. The wrapper
(``sdram_controller``) passes each pin through a register in its I/O cell
(``OFS1P3DX`` for outputs and for each DQ output enable, ``IFS1P3DX`` for each DQ
input) and forms ``sdram_clk`` with an ``ODDRX1F`` whose outputs are 0 in the
high phase and 1 in the low phase of ``clk_sdram``. The SDRAM clock therefore
rises half a period after the edge that launches a command, in the middle of
the command's valid time.

Address mapping
---------------

``cmd_addr`` is a 32-bit word address.

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - ``cmd_addr[8:0]``
     - column
   * - ``cmd_addr[10:9]``
     - bank
   * - ``cmd_addr[23:11]``
     - row

A row holds 512 words (2 KiB). Successive rows of the address space fall in
successive banks. A burst must satisfy ``cmd_addr[8:0] + cmd_len <= 512``.

Client interface
----------------

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - description
   * - ``cmd_valid``
     - in
     - command request, held until taken
   * - ``cmd_ready``
     - out
     - a command is taken on an edge with ``cmd_valid`` and ``cmd_ready`` high
   * - ``cmd_write``
     - in
     - 1 for a write burst
   * - ``cmd_addr[23:0]``
     - in
     - first word address
   * - ``cmd_len[8:0]``
     - in
     - words in the burst, 1 to 256
   * - ``wr_data[31:0]``
     - in
     - write word, taken on each edge with ``wr_ready`` high
   * - ``wr_ready``
     - out
     - one cycle per write word, exactly ``cmd_len`` times per write command
   * - ``wr_open``
     - out
     - ``wr_ready`` without the reset gate, for a look-ahead read address only
   * - ``rd_data[31:0]``
     - out
     - read word, valid with ``rd_valid``
   * - ``rd_valid``
     - out
     - one cycle per read word, exactly ``cmd_len`` times per read command, in
       address order
   * - ``init_done``
     - out
     - initialization finished, cleared by ``rst_sdram``

``cmd_ready``, ``wr_ready`` and ``rd_valid`` come from registers and are forced
low while ``rst_sdram`` is high. The client must present the first word of a write burst from
the cycle after the command is taken and move to the next word after each
cycle with ``wr_ready`` high, which a look-ahead read address on the trace
buffer gives. The look-ahead address is taken from ``wr_open``, which differs
from ``wr_ready`` only in the first cycle of a reset, so the reset, whose copy
is placed beside its synchronizer, does not reach the RAM address. A word read
ahead in that cycle is never used, because the client restarts its burst. Cycle numbers below count from the edge A on which a command is
taken.

.. list-table::
   :header-rows: 1

   * - edge
     - write burst of N words
     - read burst of N words
   * - A
     - command taken, ACTIVE into the pin registers
     - command taken, ACTIVE into the pin registers
   * - A+2 to A+N+1
     - ``wr_ready`` high in the cycle before each edge, WRITE with its word
       into the pin registers
     - READ into the pin registers
   * - A+N+3
     - PRECHARGE (write recovery of 2 cycles)
     - PRECHARGE at A+N+2
   * - A+8 to A+N+7
     -
     - ``rd_valid`` with word 0 to N-1
   * - A+N+5
     - ``cmd_ready`` may be high again
     - ``cmd_ready`` may be high again at A+N+4

``cmd_ready`` is high only in the idle state with no refresh waiting, so a
command waits at most one refresh (8 cycles) after the end of the previous
burst. Each pin shows its value one cycle after the pin register, from the I/O
register.

Command timing
--------------

The timing parameters are those of the assumed board part, a -7 speed grade
at CL 3, rounded up to whole cycles of 10 ns.

.. list-table::
   :header-rows: 1

   * - parameter
     - device
     - cycles
     - where it is met
   * - tRCD
     - 15 ns
     - 2
     - ACTIVE to the first READ or WRITE
   * - tRAS
     - 42 ns
     - 5
     - ACTIVE to PRECHARGE, held by a counter for short bursts
   * - tRP
     - 15 ns
     - 2
     - PRECHARGE to ACTIVE or REFRESH
   * - tRC
     - 63 ns
     - 7
     - tRAS plus tRP
   * - tRRD
     - 14 ns
     - 2
     - at least 7 cycles between any two ACTIVE commands
   * - tWR
     - 2 clk
     - 2
     - last WRITE to PRECHARGE
   * - tRFC
     - 63 ns (assumed equal to tRC)
     - 7
     - REFRESH to any command
   * - tMRD
     - 2 clk
     - 2
     - LOAD MODE to ACTIVE
   * - read to write
     - CL + 1
     - 5
     - last READ to the next WRITE through PRECHARGE, ACTIVE and tRCD

Initialization after power-up is CKE high and COMMAND INHIBIT for 200 us
(``POWER_UP_CYCLES`` = 20000), PRECHARGE all banks, 8 AUTO REFRESH, then LOAD MODE with ``0x030`` (burst length 1,
sequential, CL 3, programmed write burst). DQM is high until LOAD MODE and low
afterwards. After a controller reset the same sequence runs with a wait of
tRAS instead of 200 us (see Reset).

Refresh
-------

A timer started at the end of initialization requests a refresh every 750
cycles (7.5 us), faster than the 7.8125 us that 8192 refreshes per 64 ms need.
A request is served in the idle state before any new command, and it can be
held off only by the burst in progress. The longest hold-off is a 256-word
write taken on the edge the request is raised: WRITE until A+257, PRECHARGE at
A+259, and REFRESH at A+261, so a refresh is at most 261 cycles (2.61 us) late
and two refreshes are at most 1011 cycles (10.11 us) apart. The timer itself
never slips, so every 64 ms contain at least 8532 refreshes.

Throughput
----------

A write burst of N words occupies N + 5 cycles from ACTIVE to the next
ACTIVE, and a read burst N + 4. A refresh takes 8 cycles in every 750, which is
1.07%.

.. list-table::
   :header-rows: 1

   * - traffic
     - computed
     - measured in the unit testbench
   * - 256-word bursts, write and read alternating
     - 512 / 521 x 0.9893 = 0.972 words/cycle, 389 MB/s
     - 0.973 words/cycle, 389.4 MB/s
   * - 64-word bursts, write and read alternating
     - 128 / 137 x 0.9893 = 0.924 words/cycle, 370 MB/s
     - 0.925 words/cycle, 370.1 MB/s

One event is 8192 words of samples each way, which the write DMA and the read
DMA move in 64 bursts of 128 words (four per 2 KiB row), plus a 16-word header.
At 1,000 events a second the bursts take 64,000 x 133 + 64,000 x 132 =
16.96 M cycles, and the headers 1,000 x (21 + 20) = 0.04 M cycles, so together
with refresh the SDRAM is busy 18.1% of the time. Write and read bursts of 128
words alternating give 256 / 265 x 0.9893 = 0.956 words/cycle (382 MB/s), more
than five times the 65.7 MB/s of both directions together. The write DMA copies one
32 KiB slot alone in about 8,880 cycles (89 us): the first staging half fills
in about 260 cycles, then 64 write bursts of 133 cycles and the header burst
follow without a gap, and refresh adds 1.1%. When every write burst and the
header burst wait for a 128-word read burst, the copy takes at most
8,880 + 65 x 132 x 1.011 = 17,550 cycles (176 us). That bound is not reached,
because read bursts wait for room in the readout buffers, which drain at the
bus rate. Once the 512-word skid buffer and the 1,024-word readout FIFO are
full (12 read bursts), a read burst can follow only every 340 cycles at 37.6
Mwords/s, so a copy under a readout at the full bus rate takes about 15,000
cycles (152 us). The slot-loss derivation of the event store section takes the
copy as 132.8 us, from the usable 280 MB/s less the readout at the event rate,
and its table gives a 164 us copy as the longer case.

Reset
-----

``rst_sdram`` is used as a synchronous reset. On the first edge in reset the
pin registers take COMMAND INHIBIT with CKE high (the pins follow one edge
later), the burst in progress stops, reads in
flight are dropped and neither ``wr_ready`` nor ``rd_valid`` is given again for
them. CKE is never driven low, because the SDRAM stays powered through a
controller reset and CKE low with the banks idle would enter power-down. The
JEDEC power-up sequence asks for stable clock and NOP (or INHIBIT) during the
wait, which needs CKE high.

The SDRAM stays powered and initialized through a controller reset, and a row
that the reset left open stays open. The 200 us wait is therefore needed only
after power-up. A flag set when that wait has passed is cleared only by its
power-on value, which the FPGA configuration loads, and never by ``rst_sdram``.
With the flag set, every reset edge loads the wait counter with T_RAS - 1, so
the first command after the reset comes 5 cycles after the last reset edge and
at least 6 cycles after the last command before it, which covers tRAS and tWR
of a burst that the reset cut off. That command is PRECHARGE all. The 8 AUTO
REFRESH that follow make up for the refreshes that the reset held off, and
LOAD MODE ends the sequence. ``init_done`` returns 63 cycles after the reset
ends, so a row is open for at most the length of the reset plus 0.1 us, well
inside tRAS max (120 us) for a command reset of 16 ``clk_bus`` cycles. A reset
by PLL0 losing lock also stops the SDRAM clock and the refresh, so the SDRAM
content must be taken as lost after any controller reset.

External timing
---------------

The budget uses the figures below. None of them is taken from a data sheet in
this project, so every one is marked as assumed and must be checked against
the data sheets of the fitted parts and the board layout.

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - source
   * - SDRAM input setup tIS, hold tIH
     - 1.5 ns, 0.8 ns
     - assumed, -7 grade
   * - SDRAM access time tAC (CL 3), output hold tOH
     - 5.4 ns, 2.7 ns
     - assumed, -7 grade
   * - SDRAM output low-Z tLZ, high-Z tHZ
     - 1.0 ns, 5.4 ns
     - assumed, -7 grade
   * - ECP5 I/O register and ODDRX1F clock to pin, c
     - 2.0 to 5.0 ns
     - assumed, LVCMOS33, PLL clock
   * - skew between pins of one bank, s
     - 0.5 ns
     - assumed
   * - duty cycle error of the SDRAM clock, e
     - 0.5 ns
     - assumed
   * - ECP5 input register setup tSU, hold tH
     - 0.5 ns, 0.5 ns
     - assumed
   * - board trace each way, t
     - 0.4 to 0.6 ns
     - assumed
   * - DQ input delay D, 60 ``DELAYG`` taps
     - 1.5 ns
     - assumed, 25 ps a tap as in the capture section

Commands and write data leave on the edge L and are sampled by the SDRAM on
its clock edge at L + T/2 + c + t, with T = 10 ns. The clock and the data pass
the same kind of I/O cell, so only the skew, the trace difference and the duty
cycle error eat into the half period.

.. list-table::
   :header-rows: 1

   * - path
     - margin
     - value
   * - command and write data setup at the SDRAM
     - T/2 - e - s - 0.2 - tIS
     - 2.3 ns
   * - command and write data hold at the SDRAM
     - T/2 - e - s - 0.2 - tIH
     - 3.0 ns

Read data come back after the round trip d = c + 2t, which lies between 2.8
and 6.2 ns. At the FPGA pin the word of a READ launched on edge L is valid from
L + T/2 + d + 2T + tAC to L + T/2 + d + 3T + tOH, less the duty cycle error on
each side. The only edge inside that window for the whole range of d is
L + 4T, so the DQ input register captures on the fourth edge after the one
that launched READ from the pin register, and ``rd_data`` follows one edge
later.

.. list-table::
   :header-rows: 1

   * - path
     - margin
     - value
   * - read data setup at the FPGA, capture at L + 4T
     - 1.5T - e - d_max - tAC - tSU - D
     - 0.9 ns
   * - read data hold at the FPGA, capture at L + 4T
     - d_min + tOH + D - T/2 - e - tH
     - 1.0 ns

Without the input delay the read hold is not met with the assumed figures
(setup 2.4 ns, hold -0.5 ns). The window at the FPGA is
only 2.9 ns wide once the 3.4 ns spread of the round trip is taken off, and the
fast corner puts its end exactly on the capture edge. The design therefore has a
``DELAYG`` of 60 taps on each DQ input ahead of the input register, which moves
the window D later and gives the margins in the table. The tap delay is assumed,
and the capture is listed as a known issue until the real figures are known.

Verification
------------

``tb/unit/sdram/run.sh`` lints the core, runs the unit testbench at six board
corners and runs the unit timing. The testbench drives the controller against
its own behavioural SDRAM model, which checks the initialization sequence and
mode word, every timing parameter of the table above, setup and hold of every
command and write word at the SDRAM pins, bus contention, and the refresh
gap (at most 7812.5 + 2700 ns) and average rate. The model drives the inverted
word outside the read window, so a capture on the wrong edge shows as a data
error. The client issues its first command in the first cycle after reset,
runs about 850 random bursts of both directions (1 to 256 words, 30% of them
256) compared word by word, and resets the controller in the middle of a
256-word write and again with read words in flight, each time followed by a
command in the first cycle after the reset. A third reset lasts one cycle on the
edge after a command is taken, so that the ACTIVE reaches the SDRAM during the
reset and tRAS alone spaces it from the PRECHARGE all.

The testbench uses the full power-up wait of 20,000 cycles. Its model keeps the
rows and the mode register through a controller reset, as the device does, and
is told only when the reset has ended. It then checks that the first command is
PRECHARGE all, that LOAD MODE comes after 8 AUTO REFRESH and before any ACTIVE,
and that no bank stays open beyond tRAS max (120 us). The testbench checks that
a row is open at the first two resets and that ``init_done`` returns within
200 cycles (it returns after 63). With the earlier controller, which waited
200 us after every reset, the model reports tRAS max for the open row (120 us)
and the testbench a port closed for 20,058 cycles.

Each step of the testbench has a limit in simulated time (300 us to 3 ms), and
the whole run one of 8 ms. A step over its limit prints a watchdog error and
the FAIL line and ends the run, so a controller that stops answering fails in
about a second of wall time instead of hanging. ``run.sh`` keeps a wall-clock
limit of 90 s per corner behind it.

.. list-table::
   :header-rows: 1

   * - corner (c clock, c pins, t)
     - result
   * - 3.5, 3.5, 0.5 ns
     - pass
   * - 2.0, 2.0, 0.4 ns
     - pass
   * - 5.0, 5.0, 0.6 ns
     - pass
   * - 2.0, 2.5, 0.4 ns
     - pass
   * - 5.0, 4.5, 0.6 ns
     - pass
   * - 1.0, 1.0, 0.4 ns (round trip 1.8 ns, below the window)
     - read errors, as expected

The testbench register models have no setup or hold time, so it checks the
capture edge but not the margins of the table above.

The unit timing run synthesizes ``sdram_sequencer`` with ``synth_ecp5`` and
places and routes it out of context with nextpnr-ecp5 at 133 MHz. The wrapper
with its I/O registers and ``ODDRX1F`` can not be built out of context,
because those cells need top-level pins, so its timing is checked only in the
full design.

.. list-table::
   :header-rows: 1

   * - run
     - result
   * - synth_ecp5, sdram_sequencer
     - 175 LUT4, 23 CCU2C, 155 TRELLIS_FF
   * - nextpnr-ecp5 out of context, seed 1, 133 MHz
     - 233.1 MHz after routing (220.5 MHz after placement)
   * - nextpnr-ecp5 out of context, seed 2, 133 MHz
     - 222.3 MHz after routing (208.1 MHz after placement)

Digitizer interface manual
==========================

The digitizer is one LFE5U-85F-8 in the CABGA554 package. It receives three
dual 12-bit ADCs on LVDS lanes, two auxiliary 12-bit channels on 3.3 V CMOS
and the GPS pulse per second, drives a forwarded sample clock, a trigger line
and an SDR SDRAM, and answers the station controller on a 16-bit synchronous
bus at 40 MHz. This manual specifies what is seen at the ports and in the
registers, in enough detail to write a testbench from it. The specification
defines the behaviour behind the registers.

Ports
-----

Differential ports are listed once by their true (P) name with
``IO_TYPE=LVDS``, and the complement ball follows from the pair. Every
single-ended port is LVCMOS33.

.. list-table:: Top-level ports of ``digitizer_top``
   :header-rows: 1

   * - port
     - direction
     - width
     - I/O standard
     - bank
     - clock
   * - ``adc_dco[0..2]``
     - in
     - 3
     - LVDS 2.5 V, DIFFRESISTOR=100
     - 7 (A), 6 (B), 3 (C)
     - ADC output clock, 120 MHz, into PLL1 to PLL3
   * - ``adc_lane[0..35]``
     - in
     - 36
     - LVDS 2.5 V, DIFFRESISTOR=100
     - 7 and 6 (lanes 0..11), 6 (12..23), 3 (24..35)
     - ``clk_adc[k]``, DDR, index = chip x 12 + gain x 6 + lane
   * - ``sample_clk_out``
     - out
     - 1
     - LVDS 2.5 V
     - 6
     - clk_sys through ODDRX1F
   * - ``aux_clk``
     - in
     - 1
     - LVCMOS33
     - 2
     - 100 MHz auxiliary ADC clock
   * - ``aux_data0[11:0]``, ``aux_data1[11:0]``
     - in
     - 24
     - LVCMOS33
     - 2 and 4
     - ``aux_clk``
   * - ``bus_clk``
     - in
     - 1
     - LVCMOS33
     - 0
     - 40 MHz controller clock, PLL0 reference
   * - ``bus_reset_n``
     - in
     - 1
     - LVCMOS33
     - 0
     - asynchronous, active low
   * - ``bus_cs_n``, ``bus_ale``, ``bus_rnw``
     - in
     - 3
     - LVCMOS33
     - 0
     - ``bus_clk``
   * - ``bus_ad[15:0]``
     - inout
     - 16
     - LVCMOS33
     - 0
     - ``bus_clk``
   * - ``bus_wait_n``, ``bus_irq_n``
     - out
     - 2
     - LVCMOS33
     - 0
     - ``bus_clk``
   * - ``trig_out``
     - out
     - 1
     - LVCMOS33
     - 0
     - clk_sys
   * - ``adc_sclk``, ``adc_sdata``
     - out
     - 2
     - LVCMOS33
     - 0
     - clk_sys / 16
   * - ``adc_csb[2:0]``
     - out
     - 3
     - LVCMOS33
     - 0
     - clk_sys / 16, active low
   * - ``gps_pps``
     - in
     - 1
     - LVCMOS33
     - 0
     - asynchronous
   * - ``sdram_clk``
     - out
     - 1
     - LVCMOS33
     - 1
     - clk_sdram through ODDRX1F
   * - ``sdram_cke``, ``sdram_cs_n``, ``sdram_ras_n``, ``sdram_cas_n``, ``sdram_we_n``
     - out
     - 5
     - LVCMOS33
     - 1, 2
     - clk_sdram
   * - ``sdram_ba[1:0]``, ``sdram_a[12:0]``, ``sdram_dqm[3:0]``
     - out
     - 19
     - LVCMOS33
     - 1, 2
     - clk_sdram
   * - ``sdram_dq[31:0]``
     - inout
     - 32
     - LVCMOS33
     - 1, 2
     - clk_sdram
   * - ``flash_cs_n``, ``flash_mosi``
     - out
     - 2
     - LVCMOS33
     - 8
     - clk_bus
   * - ``flash_miso``
     - in
     - 1
     - LVCMOS33
     - 8
     - clk_bus

The ADC serial port writes one ADC register in a frame of 24 bits, MSB first,
with ``adc_csb`` of one chip low: R/W (0, write), W1:W0 = 00, the 13-bit
register address and 8 data bits. ``adc_sclk`` runs at clk_sys / 16 during the
frame and is low outside it. ``adc_sdata`` changes on its falling edge, and
the ADC takes it on the rising edge.

The flash clock has no port. It leaves on the configuration clock pin through
``USRMCLK``. The balls, PIO sites and clocks of every port are in the
generated pin table.

.. include:: spec/pin_table.rst

Host bus
--------

All bus signals are sampled and driven on the rising edge of ``bus_clk``.
Edge ``k`` below is the edge at which the FPGA samples the address phase, and
"cycle ``k``" is the period after edge ``k``. The controller sets its outputs
during the cycle before the edge that samples them, and samples
``bus_ad``, ``bus_wait_n`` and ``bus_irq_n`` at the edge.

.. list-table:: Bus signals
   :header-rows: 1

   * - signal
     - driver
     - meaning
   * - ``bus_cs_n``
     - controller
     - low for the whole access
   * - ``bus_ale``
     - controller
     - high in the address phase
   * - ``bus_rnw``
     - controller
     - sampled in the address phase, 1 read, 0 write
   * - ``bus_ad[15:0]``
     - both
     - word address in the address phase, then data
   * - ``bus_wait_n``
     - FPGA
     - low while the FPGA has no word to give or take
   * - ``bus_irq_n``
     - FPGA
     - low while an enabled interrupt is pending

Address phase
~~~~~~~~~~~~~

An edge with ``bus_cs_n`` low and ``bus_ale`` high is an address phase. It
carries the 16-bit word address on ``bus_ad`` and the direction on
``bus_rnw``, and it ends any access in progress. Words of a burst go to
consecutive addresses, except the event data port (0x400), which keeps its
address.

Write
~~~~~

.. table:: Write access

   =========  ==========================================  ================================
   edge       controller before the edge                  FPGA at the edge
   =========  ==========================================  ================================
   ``k``      ``cs_n`` 0, ``ale`` 1, ``rnw`` 0, address   takes the address
   ``k + 1``  ``cs_n`` 0, ``ale`` 0, word 0               writes word 0 to the address
   ``k + i``  ``cs_n`` 0, ``ale`` 0, word ``i - 1``       writes at address + ``i - 1``
   next       ``cs_n`` 1, or a new address phase          access ends
   =========  ==========================================  ================================

A word is taken on each edge at which ``bus_wait_n`` was high. Release 1
never makes a write wait, and releases 2 and 3 only while a coefficient stream
of the shape trigger is in flight (Shape trigger registers, below). A single write
therefore costs two cycles when the next address phase follows at once and
three with ``bus_cs_n`` high between accesses. A
register holds the new value from the edge after the one that took the word,
and a read in a following access returns it.

Read
~~~~

.. table:: Read access

   =============  ============================================  ===========================================
   edge           controller before the edge                    FPGA
   =============  ============================================  ===========================================
   ``k``          ``cs_n`` 0, ``ale`` 1, ``rnw`` 1, address     takes the address
   ``k + 1``      ``cs_n`` 0, ``ale`` 0, ``bus_ad`` released    starts to drive ``bus_ad`` after this edge,
                  in cycle ``k``                                with word 0 or with ``bus_wait_n`` low
   ``k + 2``      ``cs_n`` 0, takes word 0 if ``wait_n`` high   word 1 on ``bus_ad`` after this edge
   ``k + 2 + i``  ``cs_n`` 0, takes word ``i``                  word ``i + 1`` after this edge
   ``j``          ``cs_n`` 1 in the cycle after the last word   releases ``bus_ad`` in cycle ``j``
   ``j + 1``      may drive ``bus_ad`` after this edge
   =============  ============================================  ===========================================

Edge ``k + 1`` is never a data edge, whatever ``bus_wait_n`` shows. From edge
``k + 2`` every edge with ``bus_cs_n`` low and ``bus_wait_n`` high delivers
one word. clk_bus registers and the flash bridge answer without wait, so a
burst of ``N`` words is taken on edges ``k + 2`` to ``k + N + 1``. The FPGA
releases ``bus_ad`` in the cycle that starts with the first edge at which it
samples ``bus_cs_n`` high, and the controller drives ``bus_ad`` again one
cycle later. A single read therefore costs five cycles from one address phase
to the next. The controller must not start a new address phase while the FPGA
drives ``bus_ad``.

The FPGA fetches the next word of a burst before it knows whether the
controller will take it, except for the words of other domains. Register
reads have no side effects, except the low word of a wide status value and
the pops and stream reads of the muon window (below), so the FPGA requests a
word from another domain only once the controller has taken the previous word
and is still selected one edge later. Event data words that were fetched but
not taken are kept and come first in the next read of the event data port.

Wait
~~~~

``bus_wait_n`` is low during a read while the word is not ready. For a status
register of clk_sys (0x1xx), clk_sdram (0x2xx) or clk_aux (0x3xx), and for
the muon window in clk_sys (0x1000 to 0x1FFF), the word is fetched through a
request/acknowledge handshake, which takes about 8 to 10 edges for the first
word and 9 to 11 edges for each further word of a burst, the most for the
clk_sys status registers and the muon window (10 and 11 in the bus unit
testbench), whose answers cross more registered stages. For the event data port ``bus_wait_n`` is low while the readout FIFO is
empty.

Every status read completes. If the far domain does not answer, because its
clock is stopped or it is in reset or enters reset with the request pending,
the word 0xDEAD is taken no later than edge ``k + 64`` for the first word of
an access, and STATUS.ACCESS_ERROR, IRQ_STATUS.ACCESS_ERROR and ERROR_ADDR
are set. Each further word of a burst has the same bound counted from the
cycle in which the FPGA starts its request. The handshake is reset together
with the far domain, and a request to a domain that is still in reset times
out again. The event data port waits up to 1,024 edges for a word and then
gives 0xDEAD with ACCESS_ERROR and ERROR_ADDR 0x400, and it keeps waiting for
the next word.

In releases 2 and 3 an access also waits while a coefficient stream of the
shape trigger is in flight, as the shape trigger registers below state.

Interrupt
~~~~~~~~~

``bus_irq_n`` is low while ``IRQ_STATUS & IRQ_ENABLE`` is not zero, and it
follows a change of either register one clk_bus edge later. An event in
clk_sys or clk_sdram sets its IRQ_STATUS bit within five clk_bus edges.

Reset
~~~~~

While clk_bus is in reset (``bus_reset_n`` low or PLL0 out of lock) the FPGA
releases ``bus_ad`` and holds ``bus_wait_n`` and ``bus_irq_n`` high, from the
assertion of the reset. The reset is released on the third clk_bus edge after
both causes are inactive, and an address phase on the first edge after that
is served normally. An access interrupted by the reset is abandoned, and the
controller must raise ``bus_cs_n`` and start again with an address phase.

Registered pins
~~~~~~~~~~~~~~~

``bus_ad`` is presented by the bus unit as ``bus_ad_in``, ``bus_ad_out`` and
one enable ``bus_ad_oe``, and the top level places the tri-state buffers.
``bus_ad_out``, ``bus_ad_oe``, ``bus_wait_n``, ``bus_irq_n``, ``flash_cs_n``,
``flash_sclk`` and ``flash_mosi`` are flop outputs without logic after them
in the RTL, with ``bus_ad_oe`` replicated once per pad. The pad's tri-state
input releases the pad when high, so each ``bus_ad_oe`` reaches it through an
inverting LUT (seen in the routed runs, and counted in the interface timing
budgets). ``bus_cs_n``, ``bus_ale``, ``bus_rnw`` and ``bus_ad_in`` go first into a
flop each and can be input registers. ``bus_cs_n`` also reaches the
``bus_ad_oe`` flop through one LUT, so that the bus is released in the cycle
in which ``bus_cs_n`` is seen high, and ``flash_miso`` goes into the receive
shift register.

Register map
------------

Addresses are 16-bit word addresses and data is 16 bits. Bits not listed read
0 and ignore writes. A read of an address that is not listed returns 0x0000,
and a write to it is ignored. The registers below 0x100 and the flash bridge
are in clk_bus and answer without wait.

.. list-table:: clk_bus registers
   :header-rows: 1
   :widths: 8 16 8 8 60

   * - address
     - name
     - access
     - reset
     - fields and side effects
   * - 0x000
     - ID
     - RO
     - 0xFEB0
     -
   * - 0x001
     - VERSION
     - RO
     - 0x0101
     - 15:8 release, 7:0 revision (1 from the per-chip round-trip correction on, 0x0201 in release 2, 0x0300 in release 3)
   * - 0x002
     - IMAGE
     - RO
     - build
     - 0 field image, 1 fallback image. Release 1 is built as the fallback and
       reads 1, release 2 reads 0.
   * - 0x003
     - SCRATCH
     - RW
     - 0x0000
     -
   * - 0x004
     - CONTROL
     - RW
     - 0x0006
     - 0 RUN, 1 AUTO_RETRAIN, 2 TRIG_OUT_ENABLE. RUN and AUTO_RETRAIN take
       effect with the next configuration copy, TRIG_OUT_ENABLE reaches clk_sys
       through a synchronizer within three clk_sys cycles.
   * - 0x005
     - COMMAND
     - WO, reads 0
     -
     - one pulse per bit written as 1: 0 APPLY, 1 RESET_SYS, 2 RESET_SDRAM,
       3..5 TRAIN_A..C, 6 SOFT_TRIGGER, 7 CLEAR_COUNTERS, 8 HIST_SWAP,
       9 EVENT_REQUEST, 10 SECOND_ARM
   * - 0x006
     - STATUS
     - RO
     -
     - 0 PLL0_LOCK, 1 SYS_READY, 2 SDRAM_READY, 3 AUX_ALIVE, 6:4 CHIP_TRAINED
       A..C, 9:7 CHIP_DEAD A..C, 10 AUX_DEAD, 11 ACCESS_ERROR (IRQ_STATUS
       bit 4, cleared with it), 12
       READOUT_BUSY, 13 APPLY_PENDING, 14 SDRAM_IN_RESET, 15 SYS_IN_RESET
   * - 0x007
     - IRQ_STATUS
     - RW1C
     - 0x0000
     - 0 EVENT, 1 PPS, 2 PPS_FAULT, 3 DEAD_CHANGE, 4 ACCESS_ERROR,
       5 READOUT_DONE, 6 LOST. Writing 1 clears a bit. Each bit is set by its
       event: EVENT when an event record has been written to the ring, PPS on
       an accepted PPS edge, PPS_FAULT on a rejected edge or a missing pulse
       (both of the clk_sys window, timestamp section),
       DEAD_CHANGE when a chip or the auxiliary channels die or return,
       ACCESS_ERROR when a read is answered 0xDEAD, READOUT_DONE when the
       event store has finished answering a request (READOUT_BUSY falls), and
       LOST when a trigger finds no slot and LOST_COUNT counts it (a
       CLEAR_COUNTERS raises none).
   * - 0x008
     - IRQ_ENABLE
     - RW
     - 0x0000
     - bits as IRQ_STATUS
   * - 0x009
     - ERROR_ADDR
     - RO
     - 0x0000
     - address of the last read that returned 0xDEAD
   * - 0x00A, 0x00B
     - SECOND_SET_LO, _HI
     - RW
     - 0
     - second loaded at the next accepted PPS after SECOND_ARM
   * - 0x00C, 0x00D
     - EVENT_REQ_LO, _HI
     - RW
     - 0
     - event number for EVENT_REQUEST
   * - 0x010..0x017
     - PEDESTAL[0..7]
     - RW
     - 0
     - 13:0, Q12.2, channel order of the specification
   * - 0x018..0x01F
     - GAIN[0..7]
     - RW
     - 0x8000
     - 15:0, Q1.15
   * - 0x020..0x022
     - SWITCH[0..2]
     - RW
     - 3900
     - 11:0, raw high-gain switch-over code per photomultiplier
   * - 0x024, 0x025
     - T1_THRESHOLD
     - RW
     - 1000
     - LO 15:0, HI 1:0
   * - 0x026
     - T1_STRETCH
     - RW
     - 4
     - 6:0, used as 1..64
   * - 0x027
     - T1_COINC
     - RW
     - 3
     - 1:0, used as 1..3
   * - 0x028, 0x029
     - TOT_THRESHOLD
     - RW
     - 200
     - LO 15:0, HI 1:0
   * - 0x02A
     - TOT_WINDOW
     - RW
     - 120
     - 9:0, used as 1..512
   * - 0x02B
     - TOT_OCCUPANCY
     - RW
     - 13
     - 9:0, used as 1..512
   * - 0x02C
     - TOT_COINC
     - RW
     - 2
     - 1:0, used as 1..3
   * - 0x02D, 0x02E
     - MULT_THRESHOLD
     - RW
     - 1000
     - LO 15:0, HI 1:0
   * - 0x02F
     - MULT_COINC
     - RW
     - 2
     - 1:0, used as 1..3
   * - 0x030
     - AUX_THRESHOLD
     - RW
     - 4095
     - 11:0
   * - 0x031
     - AUX_ENABLE
     - RW
     - 0
     - 0 AUX0, 1 AUX1
   * - 0x032
     - TRIG_MASK
     - RW
     - 0
     - 5:0, type bits: 0 T1, 1 TOT, 2 MULT, 3 AUX, 4 soft, 5 shape
   * - 0x033
     - TRACE_LEN
     - RW
     - 2048
     - 11:0, used as a multiple of 16 in 16..2048
   * - 0x034
     - PRETRIG_LEN
     - RW
     - 640
     - 10:0, used as at most TRACE_LEN - 1
   * - 0x035, 0x036
     - PPS_PERIOD
     - RW
     - 120,000,000
     - LO 15:0, HI 10:0, used as at least 1
   * - 0x037
     - PPS_WINDOW
     - RW
     - 12,000
     - 15:0
   * - 0x038, 0x039
     - AUX_PPS_PERIOD
     - RW
     - 100,000,000
     - LO 15:0, HI 10:0
   * - 0x03A
     - AUX_PPS_WINDOW
     - RW
     - 10,000
     - 15:0
   * - 0x03B
     - ROUND_TRIP
     - RW
     - 76
     - 7:0, 1/8 clk_sys cycles
   * - 0x03C, 0x03D
     - STABLE_TIME
     - RW
     - 0x100000
     - LO 15:0, HI 7:0, clk_sys cycles
   * - 0x03E
     - ROUND_TRIP_CHIP
     - RW
     - 0x001E
     - 4:0 chip A, 9:5 chip B, 14:10 chip C, each a signed correction in 1/8 clk_sys cycles added to ROUND_TRIP for that chip's training
   * - 0x040
     - MUON_CONTROL
     - RW
     - 0x0000
     - 0 ENABLE
   * - 0x041, 0x042
     - MUON_THRESHOLD_1
     - RW
     - 200
     - LO 15:0, HI 1:0, low threshold of PMT1 in merged codes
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
     - 3:0 PRE_SAMPLES, 14:8 LENGTH, LENGTH used as 1..64 and PRE_SAMPLES as
       at most LENGTH - 1
   * - 0x048
     - MUON_SHIFT
     - RW
     - 0x0103
     - 3:0 CHARGE_SHIFT, 11:8 PEAK_SHIFT
   * - 0x049..0x04F
     - reserved
     - RO
     - 0x0000
     -

The registers 0x004 (RUN, AUTO_RETRAIN), 0x010 to 0x03E and 0x040 to 0x048
form the configuration. They act only through a copy, which APPLY starts and
which a domain leaving reset requests. clk_sys receives ``sys_config_t`` and
``muon_config_t`` in one copy, and clk_aux receives AUX_PPS_PERIOD and
AUX_PPS_WINDOW. A register always reads back the
value written, and clk_sys limits the copy as "used as" states:
T1_STRETCH 0 gives 1 and values above 64 give 64, a coincidence of 0 gives 1,
TOT_WINDOW and TOT_OCCUPANCY 0 give 1 and values above 512 give 512,
TRACE_LEN drops its low 4 bits and is then limited to 16..2048, PRETRIG_LEN
is limited to TRACE_LEN - 1 of the limited TRACE_LEN, and PPS_PERIOD 0 gives
1. The muon buffer limits its own fields in the same way, so MUON_WINDOW
LENGTH 0 gives 1, values above 64 give 64, and PRE_SAMPLES is limited to
LENGTH - 1 of the limited LENGTH.

APPLY_PENDING is high from the cycle after the edge that took the APPLY word
until every copy it caused has arrived in clk_sys and clk_aux. With the word
taken at edge ``W``, every read whose address phase is at edge ``W + 1`` or
later returns the bit set until then. A copy takes about 10 clk_bus
cycles, and a copy to a stopped or reset clk_aux stays pending until that
domain is back. SYS_READY is high when clk_sys is out of reset and holds a
copy, and triggers stay off until then. RESET_SYS and RESET_SDRAM hold their
domain in reset for 16 clk_bus cycles. A STATUS read whose address phase is on
the third clk_bus edge after the COMMAND word, or later while the reset lasts,
shows SYS_IN_RESET (SDRAM_IN_RESET) set and SYS_READY (SDRAM_READY) clear. A
read on the first or second edge after it can show the state before the reset.
EVENT_REQUEST hands EVENT_REQ to the
event store, which keeps the number of its request. SECOND_ARM carries
SECOND_SET as it is when the arm starts to cross, which is the second cycle
after the COMMAND word. An arm is pending in clk_sys until the next accepted
PPS edge of any kind, and an arm that arrives in the cycle of an accepted
edge applies to the following edge.

Status of clk_sys
~~~~~~~~~~~~~~~~~

Status reads of 0x100 to 0x3FF wait for the far domain as described under
Wait. A read of the low word of a wide value latches the rest in the far
domain, and the following addresses return the latched part, so reading the
words in address order gives one coherent value.

.. list-table:: clk_sys status, 0x100..0x1FF
   :header-rows: 1
   :widths: 14 18 68

   * - address
     - name
     - content
   * - 0x100, 0x101
     - TS_SECOND
     - current second. Reading 0x100 latches 0x101 to 0x103.
   * - 0x102, 0x103
     - TS_COUNT
     - count latched with 0x100, LO 15:0, HI 10:0
   * - 0x104, 0x105
     - PPS_LATCH
     - count at the last accepted PPS. Reading 0x104 latches 0x105.
   * - 0x106
     - PPS_REJECTED
     - saturating counter, cleared by CLEAR_COUNTERS
   * - 0x107
     - PPS_MISSING
     - saturating counter, cleared by CLEAR_COUNTERS
   * - 0x108
     - PPS_REACQUIRED
     - saturating counter, cleared by CLEAR_COUNTERS
   * - 0x109
     - PPS_STATE
     - 0 locked
   * - 0x10A, 0x10B
     - TRIGGER_COUNT
     - accepted triggers. Reading 0x10A latches 0x10B. Cleared by a clk_sys
       reset and by CLEAR_COUNTERS.
   * - 0x10C
     - LOST_COUNT
     - triggers that found no slot. Cleared by a clk_sys reset and by
       CLEAR_COUNTERS.
   * - 0x10D
     - HOLDOFF_COUNT
     - merged triggers. Cleared by a clk_sys reset and by CLEAR_COUNTERS.
   * - 0x10E
     - SLOT_STATE
     - three bits per slot, slot 0 in 2:0
   * - 0x10F
     - CONFIG_STATUS
     - 0 configuration valid, 15:8 number of copies received, wrapping
   * - 0x110..0x112
     - CHIP_STATUS A..C
     - 0 trained, 1 training, 2 failed, 3 dead, 4 fill warning, 6:5 phase in
       quarters, 10:8 read offset, 14:11 fill
   * - 0x113..0x115
     - RETRAIN_COUNT A..C
     -
   * - 0x116
     - AUX_STATUS
     - 0 auxiliary window locked, 1 auxiliary channels dead. Bit 0 reads 0
       from a clk_sys reset until the first auxiliary sample after it, also
       while clk_aux is stopped.
   * - 0x117, 0x118
     - SHAPE_COUNT
     - accepted triggers with type bit 5, as TRIGGER_COUNT. Reading 0x117
       latches 0x118. Cleared by a clk_sys reset and by CLEAR_COUNTERS.
       Releases 2 and 3, 0 in release 1.
   * - 0x120..0x143
     - LANE_TAP[0..35]
     - 6:0 tap, 9:8 slip

A clk_sys reset, by RESET_SYS or by PLL0 losing lock, clears TRIGGER_COUNT,
LOST_COUNT, HOLDOFF_COUNT and SHAPE_COUNT to 0. Reads of them during the reset
return 0xDEAD, and from the first read after the reset ends each reads 0 until
its first count after the reset. None keeps its value across the reset.

Status of clk_sdram and clk_aux
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table:: clk_sdram status, 0x200..0x2FF
   :header-rows: 1
   :widths: 14 18 68

   * - address
     - name
     - content
   * - 0x200, 0x201
     - EVENTS_WRITTEN
     - events completely in the ring since the clk_sdram reset. The newest
       event that can be requested is EVENTS_WRITTEN - 1. Reading 0x200
       latches 0x201.
   * - 0x202
     - READ_STATUS
     - 1:0 answer of the read DMA to the last request that it answered: 0
       available (status word 0x5A00, and the stream is not aborted), 1 not
       available (0x5A01), 2 aborted, because the ring overwrote the event
       during its read (trailer 0x5AF1), 3 busy (0x5A03). The field is set
       when the read DMA writes that word into the stream, so a read that
       starts after the controller has taken the word returns its value or
       that of a later answer. 0x5A02 is no answer of the read DMA and
       leaves the field as it is, a clk_sdram reset sets it to 0, and a
       stream dropped by a clk_bus reset keeps the 0 of its status word.
       15:2 read 0.
   * - 0x203
     - SDRAM_STATUS
     - 0 initialization done
   * - 0x204
     - DROPPED_BY_RESET
     - claimed events that a clk_sys or clk_sdram reset dropped before their
       record was written, counted when the slot link runs again. Saturates
       at 65,535 and is cleared by a clk_sys reset. The count is kept in
       clk_sys, and a read returns a value that it held, which equals it in
       every cycle after the sixth clk_sdram edge that follows its last
       change.

.. list-table:: clk_aux status, 0x300..0x3FF
   :header-rows: 1
   :widths: 14 18 68

   * - address
     - name
     - content
   * - 0x300, 0x301
     - AUX_COUNT
     - auxiliary samples since the accepted auxiliary PPS. Reading 0x300
       latches 0x301.
   * - 0x302
     - AUX_PPS_STATE
     - 0 locked
   * - 0x303
     - AUX_OVERFLOW
     - auxiliary samples dropped because the crossing FIFO was full; samples dropped while the FIFO's reset handshake runs are not counted

Event data port
~~~~~~~~~~~~~~~

Reads of 0x400 stream the readout FIFO, one word per edge while words are
available, and the address does not advance. After EVENT_REQUEST the stream
of one request is a status word (0x5A00 OK, 0x5A01 not available, 0x5A02
clk_sdram in reset, 0x5A03 busy), and for OK the 32 header words, 8 x
TRACE_LEN sample words and the trailer 0x5AF0 (complete) or 0x5AF1 (aborted by
an overwrite). The header words are defined in the specification's trigger
and timestamp sections. An event whose reference cycle comes after a clk_sys
reset and before the first auxiliary sample after that reset has no
auxiliary sample. Its header has word 4 bits 3 and 11 set and words 9, 10 and
24 equal to 0. Its auxiliary sample words read 0xA000 at index PRETRIG_LEN,
hold the samples after the reset from index PRETRIG_LEN + 1 on, as the
trigger section states, and are not specified below index PRETRIG_LEN. While
clk_sdram is in reset every word read is 0x5A02 without wait. When clk_sdram
enters reset the readout FIFO is emptied with both its sides, and at most the four words already fetched by the bus unit and the
words of the two to three cycles before it sees the reset can precede the
first 0x5A02. Words from before a reset never follow a 0x5A02.

Each clk_sdram reset and each clk_bus reset stops the readout link, which
runs again at most 5 clk_bus edges after the later of the two resets is
released (its reset handshake). Until then every read of 0x400 gets 0x5A02 without wait, as during
a clk_sdram reset. Every stop of the link after it has first run following
power-up makes the port owe one more 0x5A02, so none is owed after the
power-up resets. Once the link runs, a read of 0x400 that finds no fetched
word and no word in the readout FIFO gets the owed 0x5A02 without wait, in
the place of its next word, and a further word of the same burst waits for
the FIFO. The bus unit never fetches the owed word ahead. It stays owed
until the controller takes it or until the event store takes an
EVENT_REQUEST. Stops with no take of the owed word between them owe one
word together. A stop of the link after the bus unit has offered the owed
word and before the controller takes it leaves one more 0x5A02 owed after
that read. A read of 0x400 that starts after the COMMAND write that
carries the request, also one whose address phase follows that write at
once, never gets it, so the stream of a request starts with its own status
word.

The event store takes an EVENT_REQUEST whenever the readout link runs,
however close it follows the previous one. A request that comes while an
earlier request is still crossing to the event store, or while the busy
answers of such requests are, comes during the stream of that earlier request
and is answered after it with 0x5A03, one for each such request and in their
order. An EVENT_REQUEST while the link does not run is not taken: the
controller gets 0x5A02 for it, without wait until the link runs and then as
the owed word.

Flash bridge
~~~~~~~~~~~~

The flash bridge is described in the specification, with the flash layout.

.. list-table:: Flash bridge registers, 0x500..0x5FF
   :header-rows: 1
   :widths: 14 18 8 10 50

   * - address
     - name
     - access
     - reset
     - fields and side effects
   * - 0x500
     - FLASH_COMMAND
     - RW
     - 0
     - 2:0 command: 1 READ, 2 PAGE_PROGRAM, 3 SECTOR_ERASE, 4 READ_STATUS,
       5 READ_ID. A write starts the command. Reads return the last command
       accepted or refused.
   * - 0x501
     - FLASH_STATUS
     - RO
     - 0x0000
     - 0 BUSY, 1 REFUSED (the last command lay in a protected sector),
       2 IGNORED (a write arrived while BUSY or an unknown command was
       written), 3 TIMEOUT (the flash stayed busy), 15:8 last flash status
       byte. Bits 1 to 3 stay until the next accepted command.
   * - 0x502
     - FLASH_ADDRESS_LO
     - RW
     - 0
     - byte address 15:0
   * - 0x503
     - FLASH_ADDRESS_HI
     - RW
     - 0
     - byte address 23:16 in 7:0
   * - 0x504
     - FLASH_LENGTH
     - RW
     - 256
     - bytes of READ and PAGE_PROGRAM, 1..256. A write of 0 or of more than
       256 stores 256, and the register then reads 256.
   * - 0x580..0x5FF
     - FLASH_BUFFER
     - RW
     - undefined
     - 256 bytes, word ``i`` holds byte ``2i`` in 7:0 and byte ``2i + 1`` in
       15:8. READ fills it from byte 0 and PAGE_PROGRAM sends it from byte 0.
       It reads 0 while BUSY.

Writes to any flash bridge register while BUSY are ignored and set IGNORED.
The bridge runs its SPI transactions behind the bus, so a command in progress
delays no access, as the table of concurrent requests states.

Muon buffer and histograms
~~~~~~~~~~~~~~~~~~~~~~~~~~

The window 0x1000 to 0x1FFF belongs to the muon buffer and histograms in
clk_sys. A read carries the low 12 address bits as the offset into the
window, waits as described under Wait and gives 0xDEAD under the same
conditions. Addresses from 0x2000 read 0x0000 without wait. Writes to the
window are ignored, and the unit is configured through 0x040 to 0x048. The
status words, the FIFO record and the histogram stream are specified in the
muon section of the specification.

.. list-table:: Muon window, 0x1000..0x1FFF
   :header-rows: 1
   :widths: 18 18 64

   * - address
     - name
     - read
   * - 0x1000..0x1025
     - status
     - MUON_STATUS, HIST_POSITION, HIST_REWIND, LAST_ENTRY, MUON_TIME,
       SWAP_TIME and the counters of the specification. A read of the low
       word of a wide value latches its high word, and a read of HIST_REWIND
       sets the stream to word 0.
   * - 0x1400..0x14FF, 0x1500..0x15FF, 0x1600..0x16FF
     - FIFO_DATA_1..3
     - pops one entry of that photomultiplier's FIFO at any address of the
       range, or 0x0000 without a pop when it is empty
   * - 0x1800..0x1FFF
     - HIST_DATA
     - next word of the readable histogram stream at any address of the
       range, 0x0000 without advancing while SWAP_PENDING is set

Pops and stream reads change state, so each read of these ranges acts exactly
once for each word the controller takes. A burst of ``N`` words, up to 256,
from 0x1400, 0x1500 or 0x1600 pops ``N`` entries, or all the entries there
are when fewer, and a burst of up to 2,048 words from 0x1800 advances the
stream by ``N``. The controller reads FIFO_WORDS (0x1010 to 0x1012) first and pops
at most that many entries. A read that the FPGA issued and then gives up, by
the 0xDEAD time-out, by a clk_bus reset or because the controller ends the
access before it takes the word, has already popped its entry or advanced
the stream, and that word is lost.

Shape trigger registers
~~~~~~~~~~~~~~~~~~~~~~~

The shape trigger registers exist in releases 2 and 3, and the bank-1 page,
SHAPE_BANK and SHAPE_STATUS bits 6:4 in release 3 only. A release that does
not list a register reads it as 0x0000 without wait and ignores writes to
it. They are clk_bus
registers. The coefficient words belong to the coefficient store of the
specification's shape trigger section, and the other registers are held in
the register file. ``p`` runs from 0 to 2 for PMT1 to PMT3 and ``k`` from 0
to 27, tap 0 multiplying the earliest sample.

.. list-table:: Shape trigger registers, 0x2000..0x21FF
   :header-rows: 1
   :widths: 18 18 8 10 46

   * - address
     - name
     - access
     - reset
     - fields and side effects
   * - 0x2000 + 0x40 p + 2 k
     - SHAPE_COEFF[p][k] LO
     - RW
     - 0x0000
     - 15:0, bits 15:0 of coefficient ``c_k`` of ``p``. Reads and writes
       wait for a stream in flight as stated below.
   * - 0x2001 + 0x40 p + 2 k
     - SHAPE_COEFF[p][k] HI
     - RW
     - 0x0000
     - 1:0, bits 17:16 of ``c_k``, bit 17 being the sign of the 18-bit two's
       complement value. Reads and writes wait for a stream in flight as
       stated below.
   * - 0x2100 + 0x40 p + 2 k
     - SHAPE_COEFF1[p][k] LO
     - RW
     - 0x0000
     - release 3. Bank 1, fields and waits as SHAPE_COEFF[p][k] LO.
   * - 0x2101 + 0x40 p + 2 k
     - SHAPE_COEFF1[p][k] HI
     - RW
     - 0x0000
     - release 3. Bank 1, fields and waits as SHAPE_COEFF[p][k] HI.
   * - 0x2038 + 0x40 p, 0x2039 + 0x40 p
     - SHAPE_THRESHOLD[p] LO, HI
     - RW
     - 0x7FFFFFFF
     - LO 15:0, HI 15:0, 32-bit two's complement
   * - 0x203A + 0x40 p, 0x203B + 0x40 p
     - SHAPE_BASELINE[p] LO, HI
     - RW
     - 0
     - LO 15:0, HI 1:0, merged-sample code
   * - 0x20C0
     - SHAPE_COINC
     - RW
     - 2
     - 1:0, used as 1..3
   * - 0x20C1
     - SHAPE_LOAD
     - WO, reads 0
     -
     - any write starts a coefficient stream that ends in one load of all
       three filters, except one that joins a replay as stated below. Waits
       for a stream in flight as stated below.
   * - 0x20C2
     - SHAPE_STRETCH
     - RW
     - 4
     - 6:0, used as 1..64
   * - 0x20C3
     - SHAPE_STATUS
     - RO
     -
     - 0 LOAD_PENDING, no reset value (below), 6:4 LOAD_BANKS (release 3), the
       banks that the last SHAPE_LOAD recorded, bit 4 PMT1
   * - 0x20C4
     - SHAPE_BANK
     - RW
     - 0x0000
     - release 3. 2:0, bit ``p`` the bank (0 or 1) that the filter of
       PMT ``p + 1`` takes at the next SHAPE_LOAD. Waits while a stream is in
       flight.

SHAPE_THRESHOLD, SHAPE_BASELINE, SHAPE_COINC and SHAPE_STRETCH belong to the
configuration. They act only through a copy, and clk_sys limits them as "used
as" states (a coincidence of 0 gives 1, a stretch of 0 gives 1 and values
above 64 give 64). The coefficients act only through a coefficient stream,
which a write of SHAPE_LOAD starts and which a clk_sys leaving reset repeats.
A coefficient write without SHAPE_LOAD does not reach the filters, and
neither SHAPE_LOAD nor APPLY carries what the other one carries.

Every coefficient register word of either bank reads 0x0000 from the first
access after a clk_bus reset until it is written, including a read whose
address phase is on the first edge after the release, and the clk_bus reset
returns SHAPE_BANK to 0 in the same way. A SHAPE_LOAD then loads 0 for every
word not written since the reset. The filters keep their working sets, and in
release 3 their banks, across a clk_bus reset until the next SHAPE_LOAD, and
LOAD_BANKS keeps its value.

In release 3 a SHAPE_LOAD loads, for each photomultiplier ``p``, the bank that
bit ``p`` of SHAPE_BANK names in the cycle in which the SHAPE_LOAD word is
taken, and LOAD_BANKS records that value. A replay after a clk_sys reset
loads the banks of LOAD_BANKS, not a SHAPE_BANK value written since without
a SHAPE_LOAD. A read whose address phase is at edge ``s + 1`` or later
returns the new LOAD_BANKS. Once LOAD_PENDING reads 0, LOAD_BANKS are the
banks that the filters run, except after a clk_bus reset during a stream,
which the filters may or may not have loaded.

A coefficient stream is in flight from the clk_bus cycle ``s`` in which the
FPGA takes a SHAPE_LOAD word, or starts the replay after a clk_sys reset, up
to and including the cycle ``f`` in which its load is confirmed or the stream
is dropped. ``f`` is at most ``s + 37`` while clk_sys stays out of reset and
at most ``s + 41`` in any case, as the specification derives. Cycle ``c`` is
the period after edge ``c``. A replay starts in cycle ``s`` when, in cycle
``s - 1``, clk_bus was out of reset, no stream was in flight and clk_bus saw
clk_sys without a loaded coefficient set and the stream's crossing out of
reset, as the specification states. No stream starts in cycle ``f + 1``. The
FPGA sets ``bus_wait_n`` for data edge ``e`` in cycle ``e - 2``, and the
stream's effect on it is as follows.

* A write word presented at data edge ``e`` waits, with ``bus_wait_n`` low at
  ``e``, when the stream was in flight in cycle ``e - 2``, whatever its
  address. A word presented at an edge from ``s + 2`` to ``f + 2`` is
  therefore taken at edge ``f + 3``, no later than edge ``s + 40``, or
  ``s + 44`` when clk_sys enters reset during the stream. The first word of a
  write whose address phase is at edge ``k`` is presented at edge ``k + 1``.
* Words presented at edges ``s`` and ``s + 1`` are not held by the stream,
  and it carries every word taken up to edge ``s + 1``. After a
  SHAPE_LOAD taken at edge ``s`` the word at ``s + 1`` can only be the next
  word of its burst (0x20C2). After a replay start it can be any word: a
  coefficient word is part of the set that the replay loads, and a SHAPE_LOAD
  joins the replay, whose load serves it, and starts no stream of its own.
* A read word of a SHAPE_COEFF register, and in release 3 of a SHAPE_COEFF1
  word or SHAPE_BANK, that is due at data edge ``e``, the
  first word of a read whose address phase is at edge ``e - 2`` or a later
  word of a burst, is given at ``e`` when the stream was not in flight in
  cycle ``e - 2``, with the value that the register holds in that cycle.
  Otherwise ``bus_wait_n`` is low at ``e`` and the word is due at ``e + 1``
  by the same rule. A read whose address phase is at an edge ``k`` from ``s``
  to ``f``, the first edges ``s``, ``s + 1`` and ``s + 2`` and the last
  ``f`` included, therefore has ``bus_wait_n`` low at edges ``k + 2`` to
  ``f + 2`` and gives its first word at edge ``f + 3``. Every word that a
  read gives is the addressed word, never an entry of the stream.
* Outside an access ``bus_wait_n`` is low in cycle ``c`` when the stream was
  in flight in cycle ``c - 1``.

Every write word waits, not only those for the coefficient store, because
``bus_wait_n`` is a flop. The wait for data edge ``e`` is set in cycle
``e - 2``, and when the address phase of the next access follows the last
word of a write at once, the first word of that access is at edge ``e`` while
its address is known only from cycle ``e - 1``. A stream is in flight for at
most 42 cycles after a SHAPE_LOAD or a clk_sys reset, so the delay to other
writes is small. Reads wait only for SHAPE_COEFF words and, in release 3,
for the bank-1 words and SHAPE_BANK, whose addresses are known in cycle
``e - 2``, so every read returns the addressed word. Reads of the other shape
registers never wait.

LOAD_PENDING reads 1 in cycle ``c`` when a stream was in flight in cycle
``c - 1`` or clk_bus saw clk_sys without a loaded coefficient set in cycle
``c - 1``, and a read whose address phase is at edge ``k`` returns its value
of cycle ``k``. A read whose address phase is at an edge from ``s + 1`` to
``f + 1`` returns 1, and one whose address phase is at edge ``f + 2`` or
later returns 0 unless clk_sys has been reset since or a new stream has
started. No coefficient access waits after a read that returns 0 until the
controller writes SHAPE_LOAD or clk_sys is reset. From the fourth clk_bus
edge after clk_sys enters reset at the latest, LOAD_PENDING reads 1 until
the replay's load is confirmed.

LOAD_PENDING has no reset value, and the rule above holds during and after a
clk_bus reset. No stream is in flight in a cycle of the reset or in the first
cycle after its release, so a read whose address phase is on the first edge
after the release returns 1 when clk_bus saw clk_sys without a loaded
coefficient set in the cycle before that edge, and 0 when it saw a loaded
set. A fixed reset value of 0 would hide the replay that starts after a
clk_bus reset when clk_sys has no set.

In releases 2 and 3 SYS_READY (STATUS bit 1) and CONFIG_STATUS bit 0 are
high only when clk_sys also holds a coefficient set loaded since its last
reset, and every trigger stays off until then. Header word 25 bits 2:0 carry
the photomultipliers of a shape trigger (bit 0 PMT1), as the specification's
shape trigger section states, and read 0 in release 1 and in every trigger
without type bit 5. In release 3 word 25 bits 5:3 carry, for every trigger,
the bank of each photomultiplier's filter outputs that decided (bit 3 PMT1):
the bank of the hit for a photomultiplier set in bits 2:0, and the bank of its
output at the trigger's reference sample for any other. They read 0 in
releases 1 and 2. VERSION reads 0x0201 in release 2 and 0x0300 in release 3.

.. table:: Header word 25

   ==========  ===========================================================  =========
   bits        content                                                      releases
   ==========  ===========================================================  =========
   2:0         photomultipliers shape-live and on at the reference of a     2, 3
               shape candidate of this trigger, 0 without type bit 5
   5:3         bank of the deciding outputs of each photomultiplier         3
   15:6        0
   ==========  ===========================================================  =========

Concurrent requests
-------------------

.. list-table:: Outcome where two requests meet
   :header-rows: 1
   :widths: 35 65

   * - requests
     - outcome
   * - a write of 1 to an IRQ_STATUS bit and a hardware event of that bit in
       the same cycle
     - the bit stays set
   * - CLEAR_COUNTERS and a counted event decided in the same clk_sys cycle
     - the counter restarts at 1 in the next cycle
   * - a write to a configuration register and APPLY
     - the copy carries the register values of the cycle in which it starts.
       With no copy in flight that is the second clk_bus cycle after the
       APPLY word, so the copy carries every write taken before the APPLY
       word, and every configuration write taken after it waits for the next
       copy.
   * - an APPLY while a copy is in flight
     - the copy in flight completes unchanged, and one more copy follows with
       the values at its own start. Any number of APPLYs during one flight
       cause one more copy. APPLY_PENDING stays high until the last arrives.
   * - clk_sys or clk_aux leaving reset, and the configuration registers
     - the domain requests a copy, which carries the current register values,
       including values written without APPLY
   * - a clk_bus reset and the configuration in clk_sys and clk_aux
     - the far copies are kept and stay valid until the next APPLY
   * - two command bits in one COMMAND write
     - both act, and their order in the far domain is free
   * - the same TRAIN, SOFT_TRIGGER, CLEAR_COUNTERS or HIST_SWAP bit written
       again within four clk_bus cycles
     - the second pulse leaves four cycles after the first, and a third
       written while the second waits merges with it
   * - SECOND_ARM twice before the next accepted PPS
     - the later value is loaded
   * - an access to clk_sys, clk_sdram or clk_aux while it is in reset or
       its clock is stopped, including a read pending when that happens
     - 0xDEAD and ACCESS_ERROR within 64 edges, and the handshake is reset
       with the domain before its next use
   * - a read of the event data port while clk_sdram is in reset
     - 0x5A02 without wait
   * - an EVENT_REQUEST while the port owes one 0x5A02 after a stop of the
       readout link
     - the request removes the owed word, and the stream of the request
       starts with its own status word
   * - an EVENT_REQUEST and a ring overwrite of the requested event
     - the writer has priority, and the stream ends with the abort trailer
       0x5AF1
   * - an EVENT_REQUEST while the stream of the previous request is still
       being produced, also one whose COMMAND word follows the previous
       request's at once
     - answered by the event store as its section states (0x5A03 after that
       stream), with the number latched at this EVENT_REQUEST
   * - an EVENT_REQUEST while the readout link does not run
     - not taken; the port gives 0x5A02 without wait until the link runs and
       then owes one 0x5A02
   * - a stop of the readout link while the controller reads the owed 0x5A02
     - the read gets the owed word and one more 0x5A02 is owed
   * - HIST_SWAP and a histogram update
     - a HIST_SWAP accepted in clk_sys cycle ``s`` exchanges the banks at the
       end of cycle ``s + 1024``. Every update that enters the histogram
       pipeline in that cycle or earlier counts in the old bank, including
       those still in the pipeline, and every later one counts in the new
       bank, so no update is lost or counted twice. A HIST_SWAP while
       SWAP_PENDING is set, or in the first 1,024 cycles after a clk_sys
       reset, is ignored.
   * - a FIFO_DATA or HIST_DATA read and a 0xDEAD time-out, a clk_bus reset
       or the end of the access before the word is taken
     - the entry is popped or the stream advanced, and the word is lost
   * - a flash command while the bridge or the flash is busy
     - the command is ignored and IGNORED is set, the running command
       completes
   * - a flash PAGE_PROGRAM or SECTOR_ERASE in a protected sector
     - refused, REFUSED set, no SPI traffic
   * - flash bridge accesses between the bursts of an event data stream,
       while a flash command runs, and in release 2 while a coefficient
       stream is in flight
     - the flash bridge never holds ``bus_wait_n`` low, so its reads are
       taken without wait, the event data port waits only while the readout
       FIFO is empty, and event words fetched but not taken before a flash
       bridge access come first in the next read of the port. In release 2 a
       flash bridge write waits while a coefficient stream is in flight, as
       every write does, and neither flash bridge reads nor event data port
       reads wait for the stream.
   * - two triggers in one clk_sys cycle
     - one trigger whose type mask has both bits
   * - TRAIN for a chip while capture runs
     - the command wins, that chip is dead while it trains, the other chips
       are not disturbed
   * - TRAIN for a chip that is already training
     - ignored
   * - status reads of a wide value whose low word is read while the value
       changes
     - the words read after the low word belong to the same value
   * - a write of a SHAPE_COEFF word or SHAPE_LOAD presented at a data edge
       from ``s + 2`` to ``f + 2`` of a coefficient stream, including the
       first word of a write whose address phase is on the edge after the
       SHAPE_LOAD word
     - the word waits and is taken at edge ``f + 3``, so it is not part of
       the set being loaded. A SHAPE_LOAD taken then starts a new stream of
       the store as it is then.
   * - a write of a SHAPE_COEFF word or SHAPE_LOAD taken at edge ``s`` or
       ``s + 1`` of a replay
     - the word is taken without wait. A coefficient word is part of the set
       that the replay loads. A SHAPE_LOAD joins the replay and starts no
       stream of its own, so one load follows, with every word taken up to
       edge ``s + 1``.
   * - a read of a SHAPE_COEFF word with its address phase at an edge ``k``
       from ``s`` to ``f`` of a coefficient stream
     - ``bus_wait_n`` is low from edge ``k + 2`` to ``f + 2``, and the
       addressed word, as the register holds it in cycle ``f + 1``, is given
       at edge ``f + 3``
   * - a clk_sys reset while a coefficient stream is in flight
     - the stream is dropped without a load. The replay after the reset loads
       the store as it is then, including words written meanwhile.
   * - a clk_bus reset while a coefficient stream is in flight
     - the stream stops and the filters keep their working sets, unless the
       stream's last entry had already reached clk_sys, in which case the
       whole stream is loaded, in release 3 with the banks it carries.
       LOAD_PENDING keeps its rule through the reset.
   * - a write of SHAPE_BANK while a coefficient stream is in flight,
       including in the access directly after the SHAPE_LOAD
     - release 3. The word waits until the stream has left flight and is
       taken at edge ``f + 3``, so the stream keeps the banks it started with
       and the next SHAPE_LOAD takes the new value
   * - a write of SHAPE_BANK and a SHAPE_LOAD
     - release 3. The load takes SHAPE_BANK as it is in the cycle in which
       the SHAPE_LOAD word is taken, which includes a SHAPE_BANK word taken
       on an earlier edge and never one taken later
   * - a read of SHAPE_BANK or of a coefficient word of either bank while a
       coefficient stream is in flight
     - the read waits until the stream has left flight and returns the
       addressed word (SHAPE_BANK and bank 1 in release 3)
   * - a clk_sys reset after a SHAPE_BANK write and before its SHAPE_LOAD
     - release 3. The replay loads LOAD_BANKS, the banks of the last
       SHAPE_LOAD, and SHAPE_BANK keeps the written value for the next one
   * - a coefficient load and a shape peak in one filter's three compared
       outputs
     - no hit when the outputs come from different loads, whatever their
       banks (releases 2 and 3)
   * - a SHAPE_LOAD while clk_sys is in reset
     - the word is taken by the rules above, the stream is dropped in its
       first entry cycle, and the replay after the reset loads the store
   * - APPLY and SHAPE_LOAD with their copy and stream in flight together
     - both act independently, and the order in which the copy and the load
       arrive in clk_sys is free
   * - a shape candidate and a T1, TOT or MULT candidate of one pulse
     - one trigger with both type bits when their reference cycles are equal,
       the later candidate merged into the earlier trigger within 3 cycles,
       and two triggers otherwise

Digitizer specification
=======================

The digitizer is one LFE5U-85F-8 in the CABGA554 package on the station's front-end board. Three dual 12-bit ADCs deliver the high-gain and low-gain channels of three photomultipliers on 36 LVDS lanes at 240 Mb/s with one output clock per chip. A co-located sensor delivers two 12-bit channels at 100 MSps on 3.3 V CMOS with its own clock, and the GPS receiver delivers a pulse per second. The FPGA calibrates every channel, merges the two gains of each photomultiplier into one 18-bit sample, forms the station triggers, stamps each trigger against the PPS, records every trigger's traces in on-chip slots, moves each event into a 64 MB SDR SDRAM ring and returns events to the station controller over a 16-bit synchronous bus at 40 MHz.

The first release is the shipping image. The second release adds the shape trigger in the floorplan area that the first release keeps empty, without moving a pin or clock and without changing the trigger latency. The third release adds a second template bank to the shape trigger.

The ports, the bus protocol and the register map are in the interface manual. The sections below define the behaviour that the RTL, the reference model and the testbenches are checked against.

Departures from the architecture
--------------------------------

The design follows the architecture except where the table below says otherwise, each with its reason.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Architecture
     - Design
     - Reason
   * - Four clocks from PLL0 and the auxiliary pin
     - PLL0 also gives clk_sys90, 120 MHz at 90 degrees, used only to sample the capture write pointers
     - The elastic-buffer read offset needs the phase of each clk_adc against clk_sys to a quarter cycle, and rising and falling edges of clk_sys alone give only half a cycle.
   * - The L_CAP rule holds while the real round trip is within half a cycle of ROUND_TRIP
     - It holds within 3/8 cycle less the sampler's uncertainty
     - The quarter-cycle phase measurement uses up an eighth of a cycle of the half-cycle window (capture section).
   * - All eight channels of a slot are written at one shared address
     - The photomultiplier channels share one address at 120 MHz, and the two auxiliary channels have their own address, trigger position and post-trigger count at 100 MSps
     - A shared 120 MHz address fills 341 of every 2,048 auxiliary locations with repeated or old samples.
   * - Every free slot holds a full pre-trigger history
     - A freed slot becomes claimable only after it has recorded PRETRIG_LEN + L_TRIG samples
     - A slot claimed just after its release would hand out the previous event's samples as history.
   * - The SDRAM takes 57 of 61 clear balls in banks 1 and 2, and the 25 auxiliary inputs take 11 interleaved bank-2 balls and all of bank 4
     - The SDRAM takes 57 of 58 clear balls, and the auxiliary inputs take all 14 interleaved bank-2 balls and 11 of bank 4
     - Three bank-2 balls in rows H to N are far enough from LVDS but lie in the interleaved rows, which take inputs only (pins section).
   * - SDRAM read data captured in the I/O register
     - A fixed input delay of 60 DELAYG taps precedes the I/O register
     - With the assumed board and device figures the read-data hold margin is negative without it (SDRAM section).
   * - Coefficients reach clk_sys through a handshake whose two ends reset together
     - An asynchronous FIFO of 32 entries whose two ends reset together carries the stream, and a pulse and a level carry the load's confirmation back to clk_bus
     - A request/acknowledge transfer takes 8 to 10 clk_bus cycles, as a status read does, so 28 of them would hold the bus wait for over 200 cycles, while the FIFO takes one entry a clk_bus cycle (shape trigger section).
   * - A coefficient write that arrives while a stream runs waits with the bus wait until the stream has ended, and nothing that release 1 shows at its pins moves
     - Coefficient accesses and SHAPE_LOAD wait until the stream's load is confirmed in clk_bus, and while a stream is in flight the first data edge of every write waits one edge. Words taken in the first two cycles of a replay are not held, and the replay carries them, a SHAPE_LOAD among them joining it.
     - bus_wait_n is a flop and the address phase is registered, so the wait at a write's first data edge is set before its address is known, and the wait of a replay's second cycle before the store's registered in_flight shows the replay. Waiting for the confirmation keeps one stream in flight, so LOAD_PENDING low means that the set is in use.
   * - The bank store keeps each filter's coefficients in RAM whose depth already holds a second set, so release 3 adds no memory
     - A distributed RAM of 32 entries holds the one set of release 2, and release 3 doubles its depth to 64 entries
     - The register words of 16 and 2 bits need a write enable per 4 bits and reads without wait, which distributed RAM gives and the 9-bit byte lanes and registered reads of a DP16KD do not. Distributed RAM comes in steps of 16 words, so a second set's depth in release 2 would be unused logic.
   * - Release 3 doubles the valid flags, one per word
     - Release 3 keeps one valid flag per coefficient and bank, 168 in all, and the first write of a coefficient after a clk_bus reset writes 0 into its other word
     - Every word reads and streams as a flag per word would give, and flags per word for both banks would take the store's growth to about 660 LUTs against the 596 allowed (shape trigger section, Release 3, Growth).
   * - Every release-1 register keeps its address and meaning
     - In release 2 SYS_READY and CONFIG_STATUS bit 0 also wait for the coefficient load after a clk_sys reset
     - Both report that clk_sys may trigger, and in release 2 every trigger stays off until the load has arrived (design review, G1).

.. include:: spec/clocks.rst
.. include:: spec/pins.rst
.. include:: spec/capture.rst
.. include:: spec/merge.rst
.. include:: spec/triggers.rst
.. include:: spec/shape_trigger.rst
.. include:: spec/timestamp.rst
.. include:: spec/event_store.rst
.. include:: spec/sdram.rst
.. include:: spec/host_bus.rst
.. include:: spec/flash.rst
.. include:: spec/crossings.rst
.. include:: spec/resets.rst
.. include:: spec/budgets.rst
.. include:: spec/io_budgets.rst
.. include:: spec/floorplan.rst

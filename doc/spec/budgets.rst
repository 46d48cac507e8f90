Sizes and margins
-----------------

This section collects the design's main sizes and derives each from the specification's targets. The detailed derivations sit with their units and are referred to by section.

Event size and rates
~~~~~~~~~~~~~~~~~~~~

One event holds 8 channels of 2,048 samples in 16-bit words, 32,768 bytes, plus a 32-word header. The readout stream adds a status word and a trailer, 16,418 words in all. At 1,000 events a second the SDRAM takes 32.8 MB/s of writes and gives 32.8 MB/s of reads, and the bus carries 16.42 million words a second.

.. list-table:: Rates at 1,000 full events a second
   :header-rows: 1

   * - Path
     - Load
     - Capacity
     - Share
   * - SDRAM, write and read together
     - 65.7 MB/s
     - 382 MB/s on 128-word bursts with refresh (SDRAM controller)
     - 18.1 % busy with row changes and refresh
   * - Station bus, event readout
     - 16.42 Mwords/s
     - 40 Mwords/s peak, 37.6 Mwords/s with 64-word bursts (host bus)
     - 41 % of every bus cycle, 44 % with 64-word bursts
   * - Readout FIFO fill from the read DMA
     - 16.42 Mwords/s average
     - 50 Mwords/s
     - 33 %

A single access with its address phase and turnaround costs at least five bus cycles, which gives at most 8 Mwords/s (16 MB/s), so the event data port must be read in bursts. With bursts of 64 words a burst costs 68 cycles, and the sustained readout reaches 37.6 Mwords/s, 2.3 times the event load.

Latencies
~~~~~~~~~

L_CAP is 16 clk_sys cycles. It covers a round trip of up to 13 cycles (forwarded clock, ADC pipeline of 9 cycles, board traces and capture) with the elastic buffer's two-sample safety margin at each end, as derived in the capture section.

L_TRIG is 64 clk_sys cycles. The shape trigger's reference sample is the first tap of its 28-sample template, so its window takes 27 cycles. Its multipliers, adder tree, compare and transport take about 12 more, which is 39 cycles, and 48 are reserved for it. The remaining 16 cycles carry the merge of coincident triggers (3 cycles of holdoff), the type arbitration and the pin register. Every release-1 trigger type decides earlier (T1 and MULT after 8 cycles, TOT after 9, AUX after 6) and is padded to the same stage, so the shape trigger joins without any latency change.

Memories
~~~~~~~~

.. list-table:: Buffer sizes
   :header-rows: 1

   * - Buffer
     - Size
     - Reason
   * - Trace slots
     - 4 slots x 8 channels x 2,048 x 18 bits, 64 EBRs in 2,048 x 9 mode
     - 2,048 samples per channel, loss below 1e-4 with one write DMA
   * - Elastic buffer per chip
     - 8 samples
     - a read offset fixed at training, with a two-sample margin at each end for drift
   * - Auxiliary FIFO
     - 16 entries
     - 100 MSps into 120 MHz never accumulates; the depth covers the pointer synchronizers
   * - Readout FIFO
     - 1,024 words
     - longer than a 64-word burst plus the crossing latency, so bursts stream
   * - SDRAM ring
     - 2,044 records of 32 KiB, header table above them
     - 64 MiB holds 2,048 records of 32 KiB; the header table of 2,044 x 64 bytes takes the last four
   * - Requestable window
     - latest 1,024 events
     - the 1,020 further records keep the writer about a second away from any event being read

Slot loss
~~~~~~~~~

A slot is busy for its post-trigger time (at most 17.07 us for the photomultiplier channels and 20.47 us for the auxiliary channels), its wait for the single write DMA, its copy (89 us alone, at most 176 us when every write burst waits behind a read burst, and 132.8 us in the derivation, from the usable 280 MB/s less the readout), and its refill of PRETRIG_LEN + L_TRIG samples after release. The event-store section derives the loss by Monte Carlo with ``scripts/slot_loss.py``. At 1,000 Poisson triggers a second the worst case is 4.6e-5, a factor 2.2 below the specification's 1e-4.

Verification
============

Reference model
---------------

The reference model is one C++17 program that uses only the standard library.
It is built as a library (``refmodel/refmodel.cpp`` with the C interface in
``refmodel/refmodel.h``) and as a command-line driver
(``refmodel/refmodel_cli.cpp``). The top-level testbench links the library
into its Verilator build through DPI-C, and the model's own tests drive the
same library through the driver with hand-worked text cases. C++ was chosen
because Verilator compiles the testbench to C++ with the same compiler, so
the model links in directly with no interpreter or second runtime, and one
body of code serves the unit tests and the testbench alike. It is written
from the specification sections on calibration and merge, triggers and
timestamp, and not from the RTL.

The model covers calibration and merge of the 6 photomultiplier channels and
the 2 auxiliary channels, the T1, TOT, MULT, AUX and soft triggers with their
restart on a configuration copy, the trigger merge and holdoff, ``trig_out``,
the trigger counters, the clk_sys and auxiliary PPS windows, the trigger
timestamp, the event header with its checksum, the traces, a slot model and
the readout stream of one request.

.. table:: Build targets (``make -C refmodel``)

   ======  ===================================================================
   target  result
   ======  ===================================================================
   lib     ``build/refmodel/librefmodel.a``
   cli     ``build/refmodel/refmodel_cli``
   dpi     Verilator build of a small SystemVerilog module that calls the model
           through ``refmodel/refmodel_dpi.svh``, plus a compile of Verilator's
           generated DPI header together with ``refmodel.h``, which fails on any
           prototype mismatch
   test    every case in ``tests/cases/refmodel``, the C interface test and the
           dpi target, ending with the line ``N passed, M failed``, non-zero
           exit on any failure
   ======  ===================================================================

Conventions
~~~~~~~~~~~

Cycles are clk_sys cycles, and cycle 0 is the first cycle in which
``rst_sys`` is low. Sample ``n`` is the forwarded clock edge index of the
contract, captured in cycle ``n + 16``. The testbench feeds the model in
nondecreasing cycle order, taking a photomultiplier sample at its capture
cycle, and calls ``rm_apply`` before the samples of the same cycle. An input
older than the newest cycle already given is rejected and counted by
``rm_errors``, because the model has already decided everything before that
cycle. A missing photomultiplier sample reads as dead. ``rm_flush`` ends the
input. A trigger's type mask is final once inputs through ``c_ref + 3`` have
been given, and an event record is available once its photomultiplier and
auxiliary groups are complete.

Auxiliary samples are numbered ``j`` in the order in which they leave the
auxiliary FIFO, from 0 after ``rm_reset``, and ``rm_aux_pps`` takes the
number of the sample captured on the first clk_aux edge that sampled the PPS
high. The model computes every auxiliary count itself. A count passed to
``rm_aux_sample`` is compared with it and a difference is counted by
``rm_aux_count_mismatches``, while -1 skips the comparison.

.. table:: C interface

   ===============================================  ==============================================
   function                                         purpose
   ===============================================  ==============================================
   ``rm_reset()``                                   reset the whole model, cycle 0 next
   ``rm_config(name, value)``                       stage a register by its register map name
                                                    (RUN sets CONTROL bit 0), returns -1 for an
                                                    unknown name
   ``rm_apply(cycle)``                              the staged copy arrives in clk_sys in ``cycle``
   ``rm_set_copy_time(cycles)``                     write DMA copy time of one event, in clk_sys
                                                    cycles (default ``5 TRACE_LEN + 64``)
   ``rm_give_releases()``                           the caller gives every slot release from now
                                                    on (releases mode, see Slot model)
   ``rm_slot_release(cycle, slot)``                 slot ``slot`` is released in ``cycle``; an
                                                    error unless it holds the next event to be
                                                    written
   ``rm_calibrate_hg/lg/aux(raw, ped, gain)``       ``h``, ``l`` before saturation, and ``a``
   ``rm_merge(raw_hg, raw_lg, ped_hg, ped_lg,``     merged value, pure function
   ``gain_hg, gain_lg, switch_code)``
   ``rm_sample(n, raw[6], dead_mask)``              photomultiplier sample ``n``, dead mask per
                                                    chip
   ``rm_aux_sample(cycle, a0, a1, count, dead)``    auxiliary sample on the aux capture output
   ``rm_aux_state(cycle, dead)``                    auxiliary dead state as seen in clk_sys
   ``rm_aux_reset(cycle)``                          auxiliary domain reset, the next sample counts
                                                    from 0
   ``rm_aux_lost(cycle, pps)``                      auxiliary sample lost in the crossing (clk_sys
                                                    reset), which still steps the window
   ``rm_pps(e)``, ``rm_aux_pps(j)``                 first edge that sampled the PPS high
   ``rm_soft_trigger(cycle)``                       synchronized soft trigger command
   ``rm_second_arm(cycle, value)``                  SECOND_ARM with SECOND_SET
   ``rm_clear_counters(cycle)``                     CLEAR_COUNTERS
   ``rm_sys_reset(cycle)``                          clk_sys reset asserted (see Slot model)
   ``rm_sys_release(cycle)``                        clk_sys reset released
   ``rm_sdram_reset(cycle)``                        clk_sdram reset asserted
   ``rm_sdram_release(cycle)``                      clk_sdram reset released
   ``rm_flush()``                                   end of input
   ``rm_trigger_count()``                           accepted triggers so far
   ``rm_trigger_get(i, &ref, &mask, &merged,``      trigger ``i``, slot and event -1 when lost,
   ``&slot, &event)``                               returns 1 while the claim is still undecided
   ``rm_trig_out(cycle)``                           expected ``trig_out`` level
   ``rm_counters(cycle, &accepted, &lost,``         TRIGGER_COUNT, LOST_COUNT, HOLDOFF_COUNT
   ``&holdoff)``
   ``rm_dropped_count(cycle)``                      DROPPED_BY_RESET
   ``rm_timestamp(cycle, &second, &count,``         TS_SECOND and TS_COUNT in any cycle, flags bit 0
   ``&flags)``                                      locked
   ``rm_pps_status(cycle, &latch, &rejected,``      PPS_LATCH and the three PPS counters
   ``&missing, &reacquired)``
   ``rm_aux_count(j, &count, &locked)``,            auxiliary count of sample ``j`` and the count
   ``rm_aux_count_mismatches()``                    of differences from the given counts
   ``rm_merged(n, pmt)``,                           merged and calibrated values, -1 when no longer
   ``rm_aux_calibrated(j, channel)``                held (the last 65,536 samples are kept)
   ``rm_event_count()``                             claimed events so far that are complete or
                                                    dropped, in claim order
   ``rm_event_words(k, buf, max)``,                 header and traces of the ``k``-th claimed
   ``rm_event_word(k, index)``                      event, -1 while it is not complete and when
                                                    a reset dropped it
   ``rm_stream_words(k, written, buf, max)``,       readout stream of a request for the event
   ``rm_stream_word(k, written, index)``            numbered ``k`` since the last clk_sdram reset,
                                                    with ``written`` events in the ring
   ``rm_errors()``, ``rm_last_error()``             rejected inputs
   ===============================================  ==============================================

The buffer forms ``rm_event_words`` and ``rm_stream_words`` are for C
callers. ``refmodel/refmodel_dpi.svh`` imports every other function, with the
word-by-word forms for events and streams. The process holds one model.

Checking against the model
~~~~~~~~~~~~~~~~~~~~~~~~~~

Merged samples, trigger reference cycles, type masks, the ``trig_out`` level,
timestamps, the PPS registers and every header word except 11 and 15 and bit
12 of word 4 are exact and are compared word for word. So are the traces,
except the first ``PRETRIG_LEN - word 24`` auxiliary positions, which the slot
did not record. Words 11 and 15, bit 12 of word 4 and the choice between an
event and a lost trigger depend on the DMA timing, which the model replaces
by a fixed copy time. The testbench checks them for consistency instead:
every accepted trigger is either an event or counted exactly once in a later
word 11 or in LOST_COUNT, events are numbered in trigger order, the slot of an
event is 0..3 and is not held by another event whose copy has not finished.
The readout stream is compared word for word, except that an
aborted read is accepted when its words so far match and it ends with 0x5AF1.

Slot model
~~~~~~~~~~

The model keeps 4 slots and one write DMA. A trigger claims, in its
``trig_accept`` cycle ``a``, the lowest slot that is free, has had at least
``PRETRIG_LEN + 64`` cycles since its release or reset, and has received at
least PRETRIG_LEN auxiliary samples since then (waived while the auxiliary
channels are dead in ``a``). A trigger that finds none is lost. A claimed slot
is full when its photomultiplier group is complete in
``max(a, c_ref + TRACE_LEN - PRETRIG_LEN - 1)`` and its auxiliary group is
complete as stated under Triggers. The DMA copies full slots in trigger order,
each for the set copy time, and releases a slot when its copy ends. The
simplifications are these:

- In releases mode (``rm_give_releases``) the caller gives each slot's
  release ``R`` instead, and the claim follows the design's offsets exactly:
  a slot is claimable in ``a`` when ``a >= R + PRETRIG_LEN + 67`` and at least
  PRETRIG_LEN auxiliary samples arrived in cycles ``R`` to ``a - 5``, the
  auxiliary part waived when the auxiliary channels were dead in any cycle
  from ``R + PRETRIG_LEN + 63`` to ``a - 4``. The rate builds of the top-level
  testbench give the cycle in which the free toggle reaches clk_sys, minus 2,
  because a copy's length depends on the read traffic. A link reset in this
  mode is a model error, since the model does not follow it there.

- The slot records a sample in the sample's capture cycle, with no write
  latency, and a released slot records from its release cycle on.
- The copy time is one fixed number of cycles, with no SDRAM refresh, no read
  traffic, no header FIFO and no toggle handshake delay.
- The ring, its overwrite of a record being read, the busy and SDRAM-in-reset
  statuses and the abort trailer are not modelled. ``rm_stream_words`` gives
  0x5A01 for a request outside the latest 1,024 written events and the full
  stream otherwise.
- Capture training, auxiliary FIFO overflow, TRIG_OUT_ENABLE, the muon
  buffer and the histograms are not modelled, and the shape trigger only as
  one template filter on its own (the ``shape`` cases). ``rm_reset`` resets
  everything.
- A reset drops events by the rule of the event store section (Lost events)
  at the cycle given. After a clk_sys reset alone the event whose copy has
  begun is written, and every other claimed event that is not written is
  dropped. After a clk_sdram reset, or both, the copy in progress is dropped
  too, numbering restarts at 0 and the ring is empty. A dropped event adds its
  lost field plus one to the count that the next claimed event carries in
  word 11, and that count is never cleared by a reset. The slots are held
  until both domains are out of reset and the kept copy has ended, and the
  dropped events are counted then. The first event claimed after ``rm_reset``
  and after each reset has the link reset flag. The copy start is the model's
  own estimate, so a test must not reset within a few cycles of one. The
  auxiliary samples given before ``rm_sys_reset`` and up to ``rm_sys_release``
  belong to no later event, as the trigger section states for the design.
- Without releases mode the auxiliary part of the claim rule is waived only
  when the auxiliary channels are dead in ``a``, while in the design it stays
  waived once they were dead after the slot's refill (event store section,
  Recording and claim). When the channels come back after the refill and
  fewer than PRETRIG_LEN samples have arrived since the release by ``a``, the
  model loses the trigger and the design claims it.
- A change of AUX_PPS_PERIOD or AUX_PPS_WINDOW takes effect at the first
  auxiliary sample that leaves the FIFO after the copy arrives in clk_sys,
  not at the copy's arrival in clk_aux.

Stimulus files
~~~~~~~~~~~~~~

The driver reads one or more stimulus files and, with ``--check``, prints only
failed expectations and the summary line. Without it, it also prints every
trigger and event. Stream commands are sorted by cycle before they are fed,
so a file can list them in any order. In a cycle the copy comes first, a
later line for the same sample replaces an earlier one, and ``config`` lines
belong to the next ``apply``. ``reset`` ends a scenario and starts the next.

.. table:: Stimulus commands

   ======================================  ===================================================
   command                                 meaning
   ======================================  ===================================================
   ``config NAME VALUE``                   stage a register
   ``apply C``                             the staged copy arrives in cycle ``C``
   ``copytime T``                          write DMA copy time
   ``releases``, ``release C S``           releases mode, and slot ``S`` released in
                                           cycle ``C``
   ``sample N r0 .. r5 [dead]``            one photomultiplier sample
   ``fill N0 N1 r0 .. r5 [dead]``          constant samples ``N0 .. N1``
   ``ramp N0 N1 b0 .. b5 [dead]``          raw code ``b + n - N0`` on each channel
   ``aux C a0 a1 [dead] [count]``          one auxiliary sample in cycle ``C``
   ``auxfill C0 C1 S a0 a1 [dead]``        constant auxiliary samples every ``S`` cycles
   ``auxramp C0 C1 S b0 b1 [dead]``        raw code ``b + i`` for the ``i``-th sample
   ``auxstate C D``, ``auxreset C``        auxiliary dead state and domain reset
   ``auxlost C N [P]``                     ``N`` auxiliary samples lost, the PPS on the
                                           ``P``-th (from 0)
   ``pps E``, ``auxpps J``                 PPS edges
   ``soft C``, ``arm C V``, ``clear C``    soft trigger, SECOND_ARM, CLEAR_COUNTERS
   ``sysreset C``, ``sysrelease C``        clk_sys reset and its release
   ``sdramreset C``, ``sdramrelease C``    clk_sdram reset and its release
   ``expect ...``                          merge, hg, lg, auxcal, merged, auxvalue,
                                           triggers, trigger, trigout, timestamp, pps,
                                           counters, dropped, auxcount, mismatches,
                                           events, word, words, trace, checksum, stream,
                                           streamlen, errors
   ======================================  ===================================================

Results
~~~~~~~

Every expected value in the cases was worked by hand from the specification,
with the arithmetic in the case's comments. A run on 12 million samples with
10 million auxiliary samples takes 4 s and 29 MB.

.. table:: Model tests

   ================  ======  ==========================================================
   case              checks  content
   ================  ======  ==========================================================
   merge             38      rounding ties of both signs, negative after pedestal,
                             switch-over boundary, saturation at 262143, gain 0 and
                             65535, auxiliary saturation
   t1                100     stretch edge, strict threshold, coincidence with one and
                             two dead chips, all dead
   tot               34      window edges, coincidence, dead chips, window 512
   mult              44      multiplicity count, header words 14 and 16..21, refill
   aux               90      enables, strict threshold, pedestal, reference sample,
                             auxiliary count, dead auxiliary channels
   holdoff           60      same-cycle types, merge within 3 cycles, adjacent pulses,
                             counters and their clear
   pps               221     first acquisition, accept, glitch, one and two missing
                             pulses, window limits, reacquisition and a broken run,
                             SECOND_ARM, clear, auxiliary window, its reset and
                             samples lost in the crossing
   event             188     header, checksum, traces, slot claims, lost triggers,
                             PPS flags, readout stream status
   startup           119     trace window and lost triggers after reset
   config            79      register clamps, configuration epoch of a sample,
                             restart on a copy, RUN
   resets            254     clk_sys, clk_sdram and both reset with events written,
                             being copied, waiting for the DMA and in their
                             post-trigger time, word 11, numbering, link reset
                             flag, DROPPED_BY_RESET, counters, stream; events
                             after a clk_sys reset before, across and after the
                             first auxiliary sample, and a sample in the reset's
                             first cycle
   release           104     releases mode: one cycle before and at the
                             photomultiplier and auxiliary claim limits, the
                             release edge, the dead waiver at both edges, the
                             nominal copy time for comparison, a wrong-slot
                             release
   shape             190     template filter arithmetic and timing: clamp,
                             sums, decision, coefficient loads, tags
   C interface       27      C linkage, buffers, rejected inputs, and a random run in
                             which events and lost triggers add up to the triggers
   dpi               1       Verilator build and prototype check
   total             1549    1549 passed, 0 failed
   ================  ======  ==========================================================

Release 2 adds the case files ``shape_unit`` (150 checks: the boxcar template
over a 100:1 amplitude range, the four-sample pulse and its threshold edge,
the bipolar retrain, load timing and the one-load rule, resets, the restart
on a copy), ``shape_store`` (563: valid flags, reads, writes, SHAPE_LOAD, the
stream, the registered in_flight, the replay a cycle after its condition, a
SHAPE_LOAD and a coefficient word taken in the cycle after a replay starts,
the shared read port during a stream, LOAD_PENDING, the drop on a full
FIFO), ``shape_link``
(328: store and unit together, a write after SHAPE_LOAD, a bus reset then a
first-cycle read, the replay after a clk_sys reset) and ``shape_merge`` (167:
the release-2 trigger merge, a shape hit and T1 on one pulse, retrains), and
``tests/shape_consistency.cpp``, which runs the unit and the merge model on
the same random stimulus over ten seeds and requires equal triggers. With
them ``make refmodel-test`` gave 2,634 passed, 0 failed (commit 39c6a56),
and a wrong expected filter output (2,800,001 for 2,800,000) gave one
failure. With the auxiliary cases of ``resets`` it gave 2,720 passed, 0
failed (commit 3b79d45), and the model of the commit before, which kept the
auxiliary samples from before a clk_sys reset, fails 8 of them. With the
store cases of commit 777ab36 (the replay one cycle after its condition, a
coefficient word taken in the cycle after a replay starts) it gave 2,692
passed, 0 failed on that commit, and a wrong entry (8 for 9) in the new case
gave one failure.
The case file ``rate_pairs`` (36 checks) holds the two pulse pairs of the
release runs of 489c6e1 that gave one trigger each, in both releases, and
the fast pulse whose T1 candidate precedes its shape candidate by a cycle
(r24). With it the same target gave 2,670 passed, 0 failed on its own branch.

Release 3 adds ``shape_bank`` (732 checks: a bank switch at every offset of
the window around a template-shaped pulse in release 3, and the same loads
with alternating sets in release 2, banks per photomultiplier in word 25 for
shape, T1-only and merged triggers, the replay with the recorded banks after
a clk_sys reset, a clk_bus reset) and ``shape_bank_store`` (532: bank-1 words,
SHAPE_BANK, the banks on the stream and in SHAPE_STATUS, a SHAPE_BANK write
after SHAPE_LOAD, the linked replay and bus reset with first-cycle reads, the
bank number in the filter), and ``shape_consistency`` runs ten more seeds in
release 3 with random banks and compares word 25 as well. Every release-1 and
release-2 result is unchanged, and only the C interface test's refused
release moved from 3 to 4. A release-3 test feeds the model as release 2 does
and adds the calls below, which act in call order between loads.

.. table:: Release-3 interface of the reference model

   ==========================================================  ==============================================
   function                                                    purpose
   ==========================================================  ==============================================
   ``rm_config("RELEASE", 3)``                                 release 3, before any stream input
   ``rm_shape_coefficient_bank(bank, filter, tap, value)``     stage a coefficient of bank 0 or 1
                                                               (``rm_shape_coefficient`` is bank 0)
   ``rm_shape_bank_write(banks)``                              SHAPE_BANK takes a written value
   ``rm_shape_load_word()``                                    a SHAPE_LOAD word is taken and records
                                                               SHAPE_BANK for every later load
   ``rm_shape_bus_reset()``                                    clk_bus reset: SHAPE_BANK and the staged
                                                               words of both banks to 0
   ``rm_shape_banks(&bank_register, &load_banks)``             SHAPE_BANK and the recorded banks
   ``rm_shape_load(cycle)``                                    unchanged, the load takes the recorded banks
   ``rm_shape_cycle_bank(..., coefficient_bank, load, &sum,``  template filter with its bank number
   ``&decision, &decision_tag, &decision_bank)``
   ``rm_shape_trigger_cycle_bank(..., coefficient_entry,``     shape unit with the stream's banks and the
   ``coefficient_bank, coefficient_last, &load_done,``         bank of every output
   ``&shape_hit, &hit_tag, &hit_bank)``
   ``rm_shape_store_bus_cycle_bank(..., fifo_entry,``          store bus end with the entry's banks
   ``&fifo_bank, &fifo_last)``
   ``rm_shape_store_sys_cycle_bank(..., coefficient_entry,``   store clk_sys end, checking the banks
   ``coefficient_bank, coefficient_last, ...)``
   ==========================================================  ==============================================

The store model takes the bank-1 page, SHAPE_BANK and SHAPE_STATUS bits 6:4
only after ``rm_config("RELEASE", 3)``. The earlier functions keep their
signatures and pass bank 0. The stimulus files add ``bankcoefficient B P K
V``, ``bankwrite C V``, ``loadword C``, ``busreset C``, ``expect shapebanks
REGISTER RECORDED``, a bank field at the end of ``unitstream``,
``unitentry``, ``storeentry``, ``expect unit``, ``expect storeentry`` and
``expect storesys``, a bank argument of ``storefill``, ``shapenumber C B``
and a bank field of ``expect shape``.

``tb/unit/shape_unit`` checks ``shape_trigger`` and ``shape_store`` against
the model in every cycle, with clk_sys at 120 MHz and clk_bus at 40 MHz, each
drifting by up to 1.5%, random bus stalls and resets of each domain. Its
twelve tests cover the worked examples of the shape section, loads in
mid-traffic, a write in the cycles after SHAPE_LOAD, a bus reset with a
first-cycle read and in mid-stream, a clk_sys reset with the replay, back to
back loads, the restart on a copy and a random run of 60,000 cycles. Every
filter's y and output_valid and the store's ``read_data``, ``in_flight`` and
``load_pending`` are compared with the model in every cycle, the cycles in
which the stream owns the store's read port included. The testbench forms
the bus wait as the host bus does, from ``in_flight`` and a SHAPE_LOAD word
of the cycle, and does not contain the host bus itself. 14 of 14 steps pass
on commit 777ab36, and the random test also passes with seeds 2, 3 and 4.
``faults.sh`` plants 28 faults in copies of the RTL and three wrong
expectations, and requires every check that passes on the clean run to fail
under at least one of them. On the working tree of the commit that adds its
faults ``in_flight_kept_in_bus_reset`` and ``valid_early``, all 31 were
caught and every check was seen failing (83 passed, 0 failed). Before those
two were added, ``no wait after bus reset`` and ``filter output_valid =
model`` were never seen failing. It is run by hand, not in ``make test``.

The checks were seen to fail on bad input. A wrong expected merged value
(3900 for the switch-over case whose value is 3904) gave ``990 passed,
1 failed`` and a non-zero exit, and a ``longint`` dead mask in the DPI import
made the prototype check fail with a conflicting declaration of
``rm_sample``. Both were restored.

Top-level testbench
-------------------

The top-level testbench (``tb/top``) drives every pin of ``digitizer_top``
from board models and a bus functional model of the station controller, and
checks the pins against the reference model, which it links through DPI-C.
It is built once by Verilator with ``--binary --timing`` and runs one test per
process, selected by ``+test=NAME``. Each test ends with the line
``PASS NAME`` or ``FAIL NAME (N errors)``. Every check failure, SDRAM timing
violation, serial framing error, bus time-out and rejected model input counts
as an error.

Board models
~~~~~~~~~~~~

.. table:: Models

   ============  ==============================================================
   model         behaviour
   ============  ==============================================================
   adc_chip      samples its two channels on each rising edge of
                 ``sample_clk_out`` and returns sample ``n`` with the DCO edge
                 one round trip later. The round trip includes the 9-cycle
                 pipeline, starts at 9.5 cycles and can drift (ns per us) or
                 step. Lane ``j`` carries bits ``2j+1`` then ``2j``, edge-aligned
                 with the DCO, each lane with its own skew within +-1 ns and an
                 optional data jitter. The clock can be stopped and restarted.
                 The serial port decodes 24-bit write frames, checks their
                 length, direction bits, csb gap, sclk rate and sdata timing, and
                 applies register 0x0D (0x00, 0x04 checkerboard, 0x07 word
                 toggle) 4 to 64 samples after a transfer strobe to 0xFF.
   DCO A route   chip A's DCO reaches ``adc_dco[0]`` of the design
                 ``dco_route`` ns after its ball (6.3 by default,
                 ``+dco_route_ns=N``), a transport delay with one thread per
                 edge. It stands for DCO A's general-routing path to PLL1
                 (pin section), which the RTL does not have. The default is
                 the routed difference between chip A's capture clock and
                 those of chips B and C, whose DCOs arrive 0.04 to 0.56 ns
                 after their balls against 6.26 to 6.75 ns on DCO A's locked
                 route. The lanes and the DCOs of chips B and C are not
                 delayed. Every test runs with it. A route below 0, from 3.0
                 to 4.0 ns or above 8.0 ns stops the test with an error
                 before it starts, because the capture section gives no
                 rule for it. The rate build, whose chips are silent, and
                 the loopback stand-in, which has no device route, take the
                 ball's DCO, and the four-state run delays chip A's DCO in
                 the same way.
   pmt_source    one analogue signal per photomultiplier in high-gain codes,
                 giving the high gain (baseline, noise, pulse) and the low gain
                 at 1/64 of it, so the high gain saturates at 4095 and the low
                 gain takes over. Pulses have a flat top of programmable width
                 followed by a fixed tail. The noise is off except in the smoke
                 test, because a toggling lane costs most of the simulation
                 time in the DELAYF model.
   aux_adc       100 MHz clock with a ppm offset and a sinusoidal wander, edges
                 placed on absolute time, stop and restart, and two 12-bit
                 channels 3 ns after each edge. The baseline walks through a
                 pattern that repeats only every 3,599 samples, so every word
                 leaving the auxiliary FIFO is traced back to its pin sample.
   pps_gen       edges 3.1 ns after a clk_sys edge, so the sampling edge ``e``
                 is known exactly, with planned missing, early and late pulses,
                 a short glitch at a fraction of the second, and permanent
                 phase jumps for reacquisition.
   sdram_model   4 banks x 8192 rows x 512 columns of 32 bits, CL 3, burst
                 lengths 1, 2, 4, 8 and full page, auto precharge, burst stop,
                 DQM on reads (2 clocks) and writes. It checks tRCD, tRP, tRAS
                 (minimum and maximum), tRC, tRFC, tRRD, tWR, tMRD, setup and
                 hold, read data contention, the 200 us power-up, the
                 initialization sequence, the mode register and refresh.
   bus_bfm       single and burst reads and writes, event data port bursts with
                 stalls, interrupt service and time-outs. Several test processes
                 share it access by access, in the order in which they ask.
   ============  ==============================================================

.. table:: Assumed board figures

   =================================  =========================================
   figure                             value
   =================================  =========================================
   SDRAM clock and data traces        0.5 ns each way
   SDRAM tAC, tOH (CL 3)              5.4 ns, 2.7 ns, data driven to a junk
                                      pattern between them
   SDRAM tIS, tIH                     1.5 ns, 0.8 ns
   SDRAM refresh                      no gap over 9 x 7.8125 us, and at least
                                      64 commands in every 500 us (the 64 ms
                                      rule scaled by 1/128)
   controller output delay            2 ns after the rising bus clock
   register read time-out             72 bus cycles (64 and a margin of 8)
   event data port word time-out      20,000 bus cycles
   =================================  =========================================

The refresh bookkeeping restarts at the next mode register write after a
clk_sdram reset, because the ring is empty after it.

A chip's round trip in the testbench is its round trip R in the capture's
terms (capture section). It is the ADC model's round trip to the ball plus
the lag L of the chip's capture clock, less one cycle when L is 4.0 to
8.0 ns, because training then takes the lanes one cycle early. Chip A's L is
``dco_route`` and chips B and C have none, so at the default route chip A's R
is 0.244 cycle below its round trip to the ball. Tests set and read every
round trip in these terms. Each training must see every chip's R within 3/8
cycle less 0.05 (the sampler uncertainty taken) of its RT_k, the sum of
ROUND_TRIP and the chip's ROUND_TRIP_CHIP field held at 0 and 255, and the
CHIP_STATUS fill is checked against RT_k and the measured phase. The
testbench takes the fields at their reset values (-2, 0, 0) after every bus
reset. ``+round_trip_chip=N`` writes ROUND_TRIP_CHIP with the hexadecimal
value N before the bring-up's APPLY, so that any test can run with other
corrections.

Reference model feed
~~~~~~~~~~~~~~~~~~~~

The testbench counts clk_sys edges on the probed ``clk_sys`` net. A forwarded
edge seen on ``sample_clk_out`` carries the index of the clk_sys edge that
launched it, and the codes of every chip for that sample are stored and
given to the model at the capture cycle ``n + 16``, with the dead mask that
``cap_dead`` shows in that cycle. Inputs are queued by cycle and delivered 200
cycles behind the design, so that an input known only later can still be
given in order. A soft trigger is the only such input: its reference cycle is
inside the design, so the first ``trig_out`` rise within 40 cycles of the
command supplies it as the rise minus 64, and its latency is checked only
against that window. An APPLY, SECOND_ARM or CLEAR_COUNTERS is given 24 cycles
after the bus write, and tests keep the inputs quiet around it, except in
``pps_header_counters``, which gives each CLEAR_COUNTERS in the probed cycle
in which the timestamp unit takes it.

Probes
~~~~~~

The pins cannot give these, so they are read hierarchically. All paths are in
``tb/top/tb_probes.svh``.

.. table:: Probes

   ======================  ========================================  ===================================
   signal                  path                                      use
   ======================  ========================================  ===================================
   clk_sys                 ``dut.clk_sys``                           cycle count, sample index
   auxiliary FIFO output   ``dut.aux_valid``, ``dut.aux_sample``,    cycle in which each auxiliary
                           ``dut.aux_count``                         sample leaves the FIFO, its
                                                                     words and its count
   capture dead flags      ``dut.cap_dead``                          dead mask of each sample, and the
                                                                     512-cycle detection bound
   capture outputs         ``dut.cap_sample``                        sample ``n`` of every chip in cycle
                                                                     ``n + 16``
   auxiliary dead flag     ``dut.aux_dead``                          auxiliary dead state in clk_sys
   domain resets           ``dut.rst_bus``, ``dut.rst_sys``,         the first bus cycle after a
                           ``dut.rst_sdram``, ``dut.rst_aux``        reset ends
   counter clear           ``dut.u_bus_timestamp.clear_counters``    cycle ``k`` of CLEAR_COUNTERS
   configuration taken     ``dut.cfg_update``,                       cycle in which a copy is taken
                           ``dut.aux_cfg_loaded``                    in clk_sys and clk_aux
   ======================  ========================================  ===================================

Checks
~~~~~~

.. table:: Checks in every test

   ========================  =====================================================
   check                     rule
   ========================  =====================================================
   trigger pin               ``trig_out`` equals the model's level in every cycle
   trigger latency           a step pulse crossing every threshold on sample
                             ``n`` makes ``trig_out`` rise in cycle
                             ``n + 16 + 64``, worked out without the model
   events                    every event read over the bus is compared word for
                             word with the model event of the same timestamp,
                             except words 11 and 15, bits 12 and 14 of word 4,
                             the checksum as far as those words change it, and
                             the auxiliary positions the slot did not record
                             (``PRETRIG_LEN - word 24``)
   link reset flag           word 4 bit 14 is set on the first event read after
                             start-up and clear on the others, because the model
                             does not have it
   event consistency         marker, checksum, TRACE_LEN, reference marker on
                             index PRETRIG_LEN of every channel, slot 0..3, lost
                             flag set exactly when word 11 is not 0, events in
                             timestamp order, trailer 0x5AF0 (0x5AF1 noted)
   status words              a request outside the written events gives the
                             model's status word
   accounting                TRIGGER_COUNT equals events written plus LOST_COUNT
                             plus events dropped by a clk_sdram reset, and the
                             lost counts in the headers do not exceed LOST_COUNT
   counters                  TRIGGER_COUNT and HOLDOFF_COUNT equal the model's
   auxiliary FIFO            each word is the next pin sample, and the first word
                             after a restart is not from before it
   SDRAM, serial port, bus   the model rules above
   ========================  =====================================================

The slot of an event is not checked against the copy state of the other
slots, because the model has no DMA timing.

Loopback stand-in
~~~~~~~~~~~~~~~~~

``tb/top/loopback_top.sv`` has the ports of ``digitizer_top`` and exists only
to check the models and the bus functional model against each other. It
samples the lanes in the middle of the eye, answers the bus with fast, slow
and streaming registers, sends serial frames on a command, and runs a small
SDRAM controller that writes, reads back and refreshes. The loopback test
checks the lane mapping with a ramp, the checkerboard after a serial transfer,
the PPS edges against the generator's own record, the auxiliary ppm offset
and the SDRAM read-back. The self-check list plants one fault each and passes
only if the test fails: a READ 10 ns after ACTIVE (tRCD), no refresh after
initialization, a 23-bit serial frame, and a register that never answers.

Running
~~~~~~~

.. table:: Commands

   ===============================  ==============================================
   command                          runs
   ===============================  ==============================================
   ``tb/top/run.sh``                build, then the CI list
   ``tb/top/run.sh full``           the full-length list (TRACE_LEN 2048)
   ``tb/top/run.sh loopback``       the models against the stand-in
   ``tb/top/run.sh selfcheck``      the planted faults, each must fail
   ``tb/top/run.sh NAME ...``       the named tests
   ``tb/top/run.sh rate [NAME]``    the full-length run, or the named tests, in
                                    the rate build
   ``tb/top/run.sh rate_directed``  the slot-release tests in the rate build
   ``tb/top/run.sh --coverage``     the CI list with line coverage, the rtl/ figure
                                    per unit, fails below 90%
   ``tb/top/run.sh --gate JSON``    smoke on the synthesized netlist
   ``tb/top/xcheck.sh``             four-state run in Icarus, no unknown control
                                    output after reset
   ===============================  ==============================================

``tb/top/run.sh rate`` builds the rate variant for the full-length run
(``make full-run``), in which the three ADC models stay silent, the ADC
capture is replaced by a stub (``tb/top/adc_capture_stub.sv``) and the
testbench forces the capture outputs with the samples they would have
delivered, so everything from the capture outputs on is the real RTL.
``run.sh rate_check`` builds the real capture with the same comparison of
the capture outputs against the expected samples, which shows that the forced
stream is the one that trained capture delivers. Its 0.4 ms window at 10,000
triggers a second holds a random number of triggers, and its limit of 6,000 us
of simulated time leaves room to read about twelve events; the release run of
commit af8fcd6 stopped at the earlier limit of 2,000 us with five events
written, two of them not yet read. To save time steps the rate
variant also drives the reference, clk_sys, clk_sdram and clk_bus from one
process on the PLL's grid with the system PLL held (``+pll_clocks`` gives the
PLL model back), changes the auxiliary data on the falling edge, and gives
the silent chips no clock. Every further time step of its own costs a pass of
the scheduler, so the rate variant also puts the auxiliary clock on the same
grid in the phase of the clk_sdram edges, takes the forwarded-edge samples on
the falling clk_sys edge instead of 1 ps after the rising one, drives the bus
outputs five grid slots (4.17 ns instead of 2 ns) after the rising clk_bus
edge, where clk_sys has an edge, and passes the SDRAM data pads through the
DELAYG model without delay while the SDRAM model adds the design's 60 taps of
25 ps to its read data, so that the captured word and its capture edge stay
those of the delayed path (the testbench stops if the design's tap count is
not 60). Two changes to the primitive models, which serve every build, take
out work that the scheduler repeated in every pass: each MULT18X18D register
is clocked by the CLKn pin that its parameter names instead of a bit of a
vector of the four, which had made each of the 92 multipliers a clock of its
own, and the PLL model waits for its start on an event control instead of a
``wait``, which the simulator tested in every pass. Together these raised the
rate variant of release 2 from 4.6 to 12.4 ms of simulated time a minute on
the same 40 ms run. The rate variant is also built with
``--no-sched-zero-delay``, which leaves out Verilator's scheduling of ``#0``
delays (supported since 5.046, at a cost): every delay that the rate build
runs is a positive constant or a computed delay that is positive, namely the
clock process's next grid slot, the auxiliary clock's next half period (six
grid slots), the bus model's alignment (at least 0.67 ps, which rounds to
1 ps), the SDRAM model's data delays, the rate test's waits and the run
time-out; the chip and PLL models, whose computed delays can round to zero,
do not run in it. That raised the same run to 16.9 ms a minute, with every
design figure of the run unchanged and two testbench-side figures moved by
the order of processes in one time step (the bus cycle count by one, the
longest request to the first header word from 1.12 to 1.10 us). Run record
r22 has the figures. In the rate builds the model takes every slot's
release from the design (see Slot model); ``run.sh rate_directed`` runs
``rate_run_aux_history``, a claim about 20 cycles after a refill as in event
235 of run r07, and the two claim sweeps, which move a second pulse across the
photomultiplier and auxiliary claim limits one cycle at a time (12 and 14
runs) and compare the claimed slot and header word 24 with the model. The
runs and their figures are in run records r07, r13 and r17.

The ADC model carries each word over the round trip as a task argument and
adds only the lane skew by a delayed assignment, because Verilator reads the
right-hand side of a delayed assignment when the delay ends. A word sent with
a 79 ns delayed assignment was found to carry the sample of 9 edges later, so
the capture output seemed to have an L_CAP of 7. The loopback test now checks
that every word leaves the stand-in 10 or 11 cycles after its edge.

The build goes to ``build/tbtop`` and each test's log to ``build/tbtop/logs``.
Tests run two at a time, and the script ends with ``N passed, M failed`` and a
non-zero exit on any failure. ``+seed=N`` changes the skews, the noise and the
pulse times, ``+noise=N`` turns on baseline noise of up to N codes,
``+readout_wait_us=N`` makes each readout wait up to N us for READOUT_DONE
before the stream is read (by default the stream is read 16 bus cycles after
the request, and the data port holds ``bus_wait_n`` low until words arrive), and ``+timeout_us=N`` sets the simulated-time limit
(4,000 us by default). The testbench needs Verilator. Icarus does not build it, because it
lacks DPI-C and queues of structures inside classes.

Test list
---------

.. table:: Tests

   ===================  ==========  ===========================================================
   test                 review row  content
   ===================  ==========  ===========================================================
   smoke                all         train every chip, ID, VERSION and SCRATCH, three events
                                    (one with the high gain saturated), read out and compare,
                                    counters
   r1_overlap           R1          triggers 1 us apart and inside the post-trigger time of
                                    another, four slots busy and one trigger lost, a later
                                    event with the lost count, traces sample for sample
   r3_boundary          R3          round trips of 10.03 (chip A), 9.97 and 10.00 cycles in
                                    the capture's terms against a ROUND_TRIP of 80 with the
                                    reset corrections (RT 78, 80 and 80), threefold
                                    coincidences while chip A drifts down and chip B up
                                    across 10 cycles to 9.69 and 10.31 (inside the
                                    specification's tolerance), a retraining of all three
                                    on the far side, then chip C retrained at 9.4 cycles,
                                    outside the tolerance, which must move its latency
                                    (model off)
   r4_relock            R4, S4      chip B stopped and restarted while A and C trigger, dead
                                    within 512 cycles, a threefold coincidence with PMT2 dead,
                                    relock with L_CAP unchanged
   r5_aux_drift         R5          auxiliary clock at +70 ppm with 40 ppm wander, auxiliary
                                    counts against the model, pin latency spread against the
                                    auxiliary sample clock within one clk_sys cycle
   r6_pps               R6, S1      glitch 0.4 into a second, early and late pulses outside
                                    the window, stamps against the nominal edges and the model,
                                    then a phase jump reacquired on the third edge
   pps_missing          R6, S1      one and then two missing pulses, stamps exact
   r7_aux_stop          R7, S5      clk_aux stopped during auxiliary traffic, AUX_COUNT read
                                    while stopped returns 0xDEAD with ACCESS_ERROR, restart, an
                                    access in the first bus cycle after the clk_aux reset, no
                                    stale FIFO word
   r8_sdram_reset       R7, R8      RESET_SDRAM while an event is copied, 0x5A02 from the
                                    data port during the reset, an access in the first bus
                                    cycle after it, events after it, and every claimed event
                                    written, dropped or read
   r8_sys_reset         R8          RESET_SYS with a threshold of 2600 in use, 0xDEAD during
                                    the reset, an access in the first bus cycle after it, then
                                    a pulse of 2000 must not trigger and one of 3000 must
   r9_latency           R9          T1, TOT, MULT, AUX and soft triggers alone, two types in
                                    one cycle, a holdoff merge, counters
   slot_reuse           S2          four slots busy, a trigger on the first slot freed, new
                                    pre-trigger samples
   one_edge             S3          lane skews that leave one eye edge or none in the delay
                                    range, with jitter, then events compared
   aux_full_trace       S6          an auxiliary trigger recording 2,048 auxiliary samples
   bus_stalls           none        register bursts, readout bursts of 64 to 300 words with
                                    stalls of 50 to 900 cycles and status reads between them
   bus_errors           none        undefined address, requests for events not written
   flash_traffic        none        field upgrade through the flash bridge in miniature while
                                    triggers arrive and every event is read, see Flash bridge
                                    below
   full_length          R2          TRACE_LEN 2048 with PMT and auxiliary events, outside CI
   round_trip_chips     H1, R4      chip A's DCO over its route, equal board round trips of
                                    9.6 cycles to the balls (9.36 for chip A in the capture's
                                    terms at 6.3 ns), ROUND_TRIP 77 and the corrections at
                                    reset (RT 75, 77 and 77): a pulse on all three
                                    photomultipliers with T1, TOT and MULT at a threefold
                                    coincidence puts sample ``n`` of every chip on the
                                    capture outputs in cycle ``n + 16`` (300 samples with
                                    baseline noise), the model's trigger carries the three
                                    types and ``trig_out`` rises at ``n + 80``; TRAIN_A alone
                                    among ten pulses (RETRAIN_COUNT of chip A alone + 1),
                                    then the same checks; PMT1 alone at a coincidence of 1,
                                    ``trig_out`` at ``n + 80``; every event against the model;
                                    VERSION 0x0101, ROUND_TRIP_CHIP 0x001E after the bus reset,
                                    its read-back of 0x7866 and of 0xFFFF as 0x7FFF
   aux_after_sys_reset  R7, R8      RESET_SYS with auxiliary samples flowing and the
                                    auxiliary window locked, a soft trigger claimed before
                                    the auxiliary channels return and one after they are back,
                                    the event fields of the trigger section (Resets of one
                                    domain, below)
   readout_status       R7          a second request during the stream of the first, answered
                                    with 0x5A03 after its trailer, then READ_STATUS busy; after
                                    RESET_SDRAM with no request pending, with a request for an
                                    event not yet written whose answer is not read, and with
                                    such a request in the COMMAND word of the reset, the first
                                    request's stream starts at once with 0x5A00 and equals the
                                    model's event; a clk_bus reset after 10 words of a stream,
                                    then one 0x5A02 without wait and 0xDEAD with ACCESS_ERROR
                                    from the empty port, and the next request served
   pps_header_counters  R6          PPS_PERIOD 1000 and PPS_WINDOW 10, a glitch and a missing
                                    pulse with an event's c_ref in the effect cycle, the
                                    cycle before and the cycle after; CLEAR_COUNTERS reaching
                                    the counters in cycle ``k`` (probed) against a rejection
                                    and a missing pulse decided in ``k - 1`` and in ``k``, an
                                    event at ``k + 1``; words 22 and 23, word 4 bits 8 and 9
                                    and the live counters from those cycles and the model
   aux_stop_sys_reset   R7, R8      clk_aux absent from power-up, then started, its window
                                    locked by one PPS edge, stopped, and RESET_SYS; a PMT1
                                    event in each state with word 4 bits 3 and 11 set and
                                    words 9 and 10 equal to 0, AUX_STATUS 0x0002
   apply_pending_read   none        APPLY taken at edge ``W`` and a STATUS read at ``W + 1``,
                                    then reads until both copies are taken (probed), each
                                    with APPLY_PENDING set
   image_register       none        IMAGE 1 (fallback) in release 1 and 0 in release 2 in
                                    the first cycle after the bus reset and after a write,
                                    VERSION
   owed_word_stop       R7          RESET_SDRAM, so that one 0x5A02 is owed, then RESET_SDRAM
                                    taken at edge ``W`` and a read of four words of the data
                                    port from ``W + 2``: four 0x5A02, then after SDRAM_READY
                                    one owed 0x5A02 without wait and 0xDEAD with ACCESS_ERROR
                                    from the empty port; the same with event 0's stream cut
                                    after ten words by the first reset (its fetched words read
                                    during that reset), and with the read at ``W + 1``,
                                    ``W + 3``, ``W + 4`` and ``W + 5``, each edge checked at
                                    the pins
   request_chained      none        two events; EVENT_REQUEST taken at ``W`` with a second
                                    request chained at ``W + 2``, with EVENT_REQ = 1 at
                                    ``W + 2`` and ``W + 3`` and a second request at ``W + 5``,
                                    and three requests at ``W``, ``W + 2`` and ``W + 4``: event
                                    0's stream equal to the model's, then one 0x5A03 per
                                    further request before the port's time-out, READ_STATUS 3;
                                    a single request for event 1 then served with the model's
                                    event
   lost_count_clear     none        T1 alone (threshold 1000, stretch 1, coincidence 1) and
                                    seven one-sample hits 10 cycles apart on the
                                    photomultipliers in turn: TRIGGER_COUNT 7, LOST_COUNT 3 and
                                    IRQ_STATUS.LOST; LOST cleared, CLEAR_COUNTERS, and 1 us
                                    later every counter 0 with LOST still clear; a second burst
                                    counts 7 and 3 again and sets LOST
   ===================  ==========  ===========================================================

Apart from ``readout_status``, ``owed_word_stop`` and ``request_chained``,
the tests do not read the 0x5A02 that the data port owes after its link has
stopped, because the next request removes it, so the first word of every
stream they read is the status word of its own request, and they issue a
request only while STATUS.READOUT_BUSY is clear.

Every test runs with short traces (TRACE_LEN 64 to 256 except where stated),
STABLE_TIME 1,500 cycles and a PPS period of 12,000 cycles with a window of
100 (100 us seconds), so the CI list stays short. The shape trigger's latency
(R9) is not tested, because release 1 has no shape trigger, and the loss rate
of R2 needs the full-length run at 1,000 triggers a second, which no test in
this list makes.

Results
~~~~~~~

The loopback test and the self-check list passed when they were written (1 passed and 4 passed, the
four planted faults each failing the test as planted). From commit 60d6b15 at the latest the loopback
test fails on its own (the stand-in sees one PPS edge fewer than were sent), so it is a listed known
miss and the self-check list no longer shows that its faults are caught; the cause was not found. Against the design
both lists pass with no known miss. The times below are of the CI list in
576 s and the full list 11 of 11 in 872 s, each on 4 cores of the shared
machine, on a working tree that lacked the last three timing commits
(ad0440f, 58e40c4, 51343d1), which change no behaviour at the ports; the
reset tests were run again on them and pass, and ``.ci/run`` on a clean clone
of commit 7284b32 passed the CI list 22 of 22 in 466 s on 9 cores. The rate
run is not in the full list's run.

.. table:: CI and full lists, wall time of each test in seconds

   ===================  ====  ====================  ====
   CI list              s     full list             s
   ===================  ====  ====================  ====
   smoke                45    full_length           267
   r1_overlap           78    reset_bus             88
   r3_boundary          134   reset_sys_command     119
   r4_relock            64    reset_sys_pll         142
   r5_aux_drift         98    reset_sdram_command   81
   r6_pps               168   reset_aux_clock       118
   pps_missing          99    reset_adc_a           101
   r7_aux_stop          93    reset_adc_b           99
   r8_sdram_reset       73    reset_adc_c           98
   r8_sys_reset         112   cover_muon_overflow   98
   r9_latency           50    cover_ring            508
   slot_reuse           85
   one_edge             104
   aux_full_trace       234
   bus_stalls           73
   bus_errors           32
   flash_bridge         16
   cover_registers      78
   cover_calibration    85
   cover_muon           73
   cover_errors         40
   cover_aux_overflow   5
   ===================  ====  ====================  ====

With DCO A's route in the board model at 6.3 ns and ROUND_TRIP_CHIP at its
reset value (-2, 0, 0), the design of f2194ea passes the release-1 CI list
except ``flash_traffic`` (23 passed, 1 failed, 638 s with the build) and the
release-2 CI list (10 passed, 444 s), each with ``TBTOP_JOBS=4`` on the shared
machine. ``flash_traffic`` in release 1 fails on seed 1 only because its
Poisson schedule plans 3 triggers where the test needs at least 4, and it is
listed in ``tb/top/known_misses.list``. ``round_trip_chips`` passes at the
ends of the locked route (6.26 and 6.75 ns) in both releases, and a route of
3.0 ns stops it before it starts. Run record r25 has these runs. The loopback
test stays listed for a PPS edge that its stand-in misses. The full lists
were not run with the route.

Resets of one domain
~~~~~~~~~~~~~~~~~~~~

Each reset source of the specification's table of resets of one domain alone
has a test that applies it in mid-traffic. Events are in the ring, the stream
of one event is being read and a burst of the event data port is in progress
when the reset starts. The stream is compared word for word with the model
event of the same timestamp before and after the reset, and the events
triggered around it are read out and compared in full. Every test makes an
access in the first bus cycle after the reset ends, which is the first edge
after the probed reset falls. The tests are in ``tb/top/tb_tests_reset.svh``.
The PLL0 lock loss is made by a 3% step of the controller clock period for
four edges, which the PLL model takes as a loss of lock, and it resets
clk_bus, clk_sys and clk_sdram together.

.. list-table:: Resets of one domain
   :header-rows: 1
   :widths: 10 18 16 56

   * - domain
     - reset source
     - test
     - what it checks
   * - clk_bus
     - ``bus_reset_n`` low for about 6 us, from the ninth word of a 24-word data
       port burst
     - reset_bus
     - the words before the reset continue the stream, ``bus_ad`` released
       (a pattern driven by the controller reads back unchanged), ``bus_wait_n``
       and ``bus_irq_n`` high in every cycle of the reset with an interrupt
       pending before it, a write during the reset not taken, SCRATCH 0x0000
       in the first cycle after, configuration registers and IRQ_ENABLE at
       their reset values, SYS_READY and SDRAM_READY kept, an event triggered
       during the reset written, a twofold coincidence after it triggering with
       the clk_sys copy kept, four events compared, accounting
   * - clk_sys
     - COMMAND.RESET_SYS, with an event in its post-trigger time
     - reset_sys_command
     - the data port burst during the reset continues the stream, 0x10F read
       in reset gives 0xDEAD with ACCESS_ERROR and ERROR_ADDR, ``trig_out``
       low in reset, 0x10F in the first cycle after a second reset answers
       without ACCESS_ERROR, retraining, the rest of the stream, the event in
       its post-trigger time not written, DROPPED_BY_RESET after the first
       reset, and word 11, number and link reset flag of the next event, each
       equal to the model's, then the trigger counters across a third reset
       (below)
   * - clk_sys, clk_sdram, clk_bus
     - PLL0 out of lock, from the ninth word of a data port burst
     - reset_sys_pll
     - as for clk_bus while in reset,
       clk_sys and clk_sdram reset too, ``trig_out`` low, PLL0_LOCK, registers
       at their reset values and the copy of them in clk_sys, the ring empty
       after the board is programmed again, the lost event counted in word 11
       of the first event after, which with its number, its link reset flag and
       DROPPED_BY_RESET equals the model's; TRIGGER_COUNT, LOST_COUNT and
       HOLDOFF_COUNT above 0 and equal to the model's before the lock loss, the
       four counters 0 in a burst that starts in the first bus cycle after
       clk_bus and clk_sys have both left reset (ID follows in the next
       access), and equal to the model's after a T1 and MULT merge that follows
   * - clk_sdram
     - COMMAND.RESET_SDRAM while an event is copied
     - reset_sdram_command
     - a 12-word data port burst across the reset gives stream words, then
       only 0x5A02 without wait (1 and 11 seen), DROPPED_BY_RESET at least 1,
       0x203 read in a second reset gives 0xDEAD with ACCESS_ERROR,
       EVENTS_WRITTEN 0 without ACCESS_ERROR in the first cycle after a third,
       the data port then gives 0x5A02 or waits, accounting across the resets,
       word 11 of event 0 at least DROPPED_BY_RESET and, with its number, its
       link reset flag and DROPPED_BY_RESET, equal to the model's, SDRAM timing
       throughout
   * - clk_aux
     - auxiliary clock stopped during a data port burst, restarted 20 us
       later
     - reset_aux_clock
     - the burst continues the stream, 0x300 gives 0xDEAD with ACCESS_ERROR,
       AUX_DEAD set and AUX_ALIVE clear, a twofold coincidence triggers at
       its latency, AUX_PPS_STATE in the first cycle after the clk_aux reset
       answers unlocked and without ACCESS_ERROR, the rest of the stream,
       every auxiliary FIFO word against the pins, four events compared,
       accounting
   * - clk_adc[k]
     - DCO of chip A, B or C stopped during a data port burst, then restarted
     - reset_adc_a, reset_adc_b, reset_adc_c
     - the burst continues the stream, only chip k dead within 512 cycles in
       ``cap_dead`` and STATUS, a coincidence of the two live chips triggers at
       its latency and one with the dead chip does not, that event has the
       dead mask of chip k and 0x8000 (0xA000 at the reference) in both its
       channels, CHIP_STATUS trained and not dead in the first cycle after
       the chip rejoins, a coincidence completed by the returned chip at its
       own sample (same L_CAP), three events compared

In the clk_bus reset and the PLL0 lock loss, the controller drives a pattern
on ``bus_ad`` while the design is in reset, and the bus model reports any
other level as contention, so a design that keeps driving the bus fails.

The trigger counters are checked across a clk_sys reset alone at the end of
``reset_sys_command`` and ``r2_reset_sys``. A T1 trigger with a MULT candidate
two samples later merged into it, and five coincidences 30 samples apart of
which the last find no free slot, make TRIGGER_COUNT, LOST_COUNT and
HOLDOFF_COUNT (and SHAPE_COUNT in ``r2_reset_sys``) count. Once every slot is
FREE, so that no copy is in progress, the four counters must equal the
model's and be above 0. RESET_SYS follows, and a 15-word burst from 0x10A,
started in the first bus cycle after the reset ends, must read 0 in
TRIGGER_COUNT, LOST_COUNT, HOLDOFF_COUNT and SHAPE_COUNT with no 0xDEAD word
and no ACCESS_ERROR. Four further RESET_SYS commands each hold a read of one
counter, started while clk_sys is in reset, which must give 0xDEAD. After the
chips have retrained, one more merge must leave TRIGGER_COUNT and
HOLDOFF_COUNT (and SHAPE_COUNT in release 2) above 0 and all four equal to
the model's, whose counters restart at the reset, and its event is compared
with the model. A clk_sys reset cuts a serial frame to the ADCs in progress,
which the capture section states and the ADC ignores, so the chip model
ignores a short frame when clk_sys entered reset during it and reports every
other short frame as an error.

``aux_after_sys_reset`` (``r2_aux_after_sys_reset`` in release 2, which loads
a template first so that the reset replays it) uses TRACE_LEN 512,
PRETRIG_LEN 64 and STABLE_TIME 1,500. With the auxiliary window locked it
takes a soft trigger (event 0), waits until every slot is FREE and sends
RESET_SYS. The next soft trigger is placed so that its claim, in
``c_ref + 63``, comes 100 cycles before 256 + STABLE_TIME cycles after clk_sys
leaves reset, the earliest time at which the auxiliary domain can leave
reset, so the claim falls while the auxiliary channels are dead. The
testbench keeps every word that leaves the auxiliary FIFO with its cycle,
codes, dead flag and count. The test fails when event 1 is not claimed
between the release and the first auxiliary word after the reset, and when
that word comes within 40 cycles of the photomultiplier group's completion,
because the expected auxiliary words are then not decided. Event 2 is a soft
trigger after the auxiliary window has locked again and every slot is FREE.
Every event is compared with the model word for word, the auxiliary positions
below PRETRIG_LEN - word 24 excepted, and the fields below are checked
against the FIFO words.

.. list-table:: Checks of ``aux_after_sys_reset``
   :header-rows: 1
   :widths: 30 70

   * - check
     - expected
   * - ``aux_normal_reference`` (events 0 and 2)
     - word 4 bits 3 and 11 clear, word 24 = PRETRIG_LEN, words 9 and 10 the
       count of the last FIFO word at or before ``c_ref`` (after the reset for
       event 2), channels 6 and 7 at PRETRIG_LEN that word's code with bit 13
   * - ``aux_dead_flag``, ``aux_unlocked_flag`` (event 1)
     - word 4 bit 3 set, word 4 bit 11 set
   * - ``aux_count_zero``, ``aux_history_zero`` (event 1)
     - words 9 and 10 are 0, word 24 is 0
   * - ``aux_reference_dead`` (event 1)
     - channels 6 and 7 read 0xA000 at index PRETRIG_LEN
   * - ``aux_after_reset`` (event 1)
     - channels 6 and 7 at index ``i`` above PRETRIG_LEN: 0x8000 for the first
       sample after the reset, which arrives with the channels dead, then the
       ``(i - PRETRIG_LEN)``-th FIFO word after the reset (code, bit 14 for
       0 and 4095) when the channels returned at least 40 cycles before the
       photomultiplier group's completion, or 0x8000 throughout when they
       returned at least 40 cycles after it. Indices below PRETRIG_LEN are not
       checked.
   * - ``link_reset_flag`` (event 1)
     - word 4 bit 14 set
   * - ``aux_return_time``
     - the first auxiliary word after the reset leaves the FIFO at least
       256 + STABLE_TIME cycles after clk_sys leaves reset

The plusarg ``+plant_check=NAME`` reverses the check of that name in these
tests and in the counter checks (``counters_before``,
``counters_before_nonzero``, ``counters_first_cycle``, ``counters_in_reset``,
``counters_after``, ``counters_after_nonzero``), and ``+plant_check=all``
reverses every one of them, so that each is seen to fail with its own message.

Flash bridge
~~~~~~~~~~~~

``tb/top/flash_model.sv`` is a behavioural SPI NOR flash of 16 MiB with 64 KiB
sectors and 256-byte pages on ``flash_cs_n``, ``flash_mosi``, ``flash_miso``
and the ``USRMCLK`` clock net. It answers READ ID (0x9F, bytes 0xEF 0x40
0x18), READ (0x03), WRITE ENABLE (0x06), PAGE PROGRAM (0x02, wrapping in the
page and clearing bits only), SECTOR ERASE (0xD8, 64 KiB), SUBSECTOR ERASE
(0x20, 4 KiB) and READ STATUS (0x05, write-in-progress and write-enable bits).
A program takes 20 us and an erase 40 us. It reports as an error any command
but 0x05 while it is busy, a program or erase without write enable, a
transaction that ends off a byte boundary, a select edge with the clock high,
a half period below 24 ns, a select high time below 150 ns, a first clock edge
less than 45 ns after the select falls, and ``flash_mosi`` changing within
10 ns of a rising clock edge.

The test ``flash_bridge`` reads the identification, erases one sector of the
field image with a command written while busy (IGNORED set, the erase
completes, BUSY low only after the flash is idle, one sector erase and no
subsector erase, the whole sector blank and its neighbours kept), programs one
page and reads it back through the bridge, and reads the following page as
blank. PAGE_PROGRAM and SECTOR_ERASE at 0x400000, 0x5A1234, 0x7FFF00, 0xFF0000
and 0xFFFF00 are refused with REFUSED set, BUSY clear, FLASH_COMMAND showing
the command and no SPI transaction, and the protected pages keep their
contents. Erases of the last field sector (0x3F0000) and the first free
sector (0x800000) are accepted and clear REFUSED.

The test ``flash_traffic`` plays the upgrade procedure of the specification's
flash section in miniature while the station takes data, with every clock
domain running. Photomultiplier coincidences and auxiliary pulses (one in
five) arrive at 8,000 a second, the first at once and the others at Poisson
intervals (``+upgrade_rate_hz`` changes the rate). With traces of 256 samples
that loads the SDRAM and the bus as 1,000 events of 2,048 samples a second do.
One controller process reads every event as soon as EVENTS_WRITTEN shows it,
in bursts of 64 to 160 words, and compares it with the model. A second one
starts the flash steps once the first event is being read and polls BUSY
every 40 bus cycles without holding the bus, so the two share the bus access
by access. The flash model starts with an old image in sectors 0 and 1,
pages of the fallback at 0x400000, 0x5A1200 and 0x7FFF00, the jump table page
and one byte of the free region.

.. table:: Steps of ``flash_traffic``

   ====  ====================================================================
   step  action
   ====  ====================================================================
   1     READ_ID
   2     SECTOR_ERASE of 0x000000 and 0x010000, in that order
   3     PAGE_PROGRAM at 0x400000, 0x7FFF00 and 0xFFFF00 and SECTOR_ERASE at
         0x5A1234 and 0xFF0000, each refused
   4     PAGE_PROGRAM of page 0x000200 and of 96 bytes at 0x010000, the last
         page of the image
   5     READ of both, then PAGE_PROGRAM and READ of the preamble page
         0x000100, page 0x000000 staying blank
   6     READ of 64 bytes of the fallback at 0x400000
   ====  ====================================================================

In release 2 the shape trigger runs beside T1 and AUX with the rate run's
template. Between the two erases a new coefficient set is written and a
SHAPE_LOAD follows, queued so that its next accesses are a burst read of the
five flash registers and a SECTOR_ERASE at 0x400000, which is refused.
Between steps 4 and 5 another set is written and a SHAPE_LOAD is queued while
the readout is in the middle of an event, so that its next data port burst
follows the load. The model takes both sets at their loads.

.. table:: Checks of ``flash_traffic``

   ======================  ==================================================
   check                   rule
   ======================  ==================================================
   flash steps             READ_ID bytes, REFUSED, IGNORED and TIMEOUT clear
                           and the status byte 0x00 after every erase and
                           program, each read-back equal to the bytes
                           programmed
   flash contents          every byte that the model holds or held: the new
                           image in sectors 0 and 1 with 0xFF elsewhere
                           there, every other byte as before
   protection              each refused command sets REFUSED with BUSY clear,
                           FLASH_COMMAND showing it and no SPI transaction,
                           and the fallback reads back as it was
   flash bridge reads      no word waits, also in a coefficient flight
   writes                  in release 1 no word waits, in release 2 a word
                           waits at data edge ``e`` exactly when the
                           coefficient stream was in flight in cycle
                           ``e - 2`` (probe of the store's flight)
   data port               a wait at data edge ``e`` only when the readout
                           FIFO was empty in one of the cycles ``e - 6`` to
                           ``e - 2`` (probe ``dut.event_empty``)
   meeting                 more than 1,000 data port words taken while the
                           bridge was busy (probe of its BUSY), and in
                           release 2 at least one flash write that waited,
                           one flash read word and one data port word in a
                           coefficient flight
   readout                 at least 4 events, each read and equal to the
                           model, no ACCESS_ERROR, no bus time-out, the
                           counters as in every test, SHAPE_COUNT in
                           release 2
   SPI                     no violation in the flash model
   ======================  ==================================================

The model's program and erase times (20 us and 40 us) are short, while the
SPI transfers run at the bridge's 20 MHz as on the board. With the flash
section's assumed figures of 0.7 ms a page and 150 ms a sector, the test's
three programs and two erases would keep a real flash busy for about 302 ms
instead of 140 us. The BUSY phases, in which the bus carries only the
FLASH_STATUS polls, are therefore about 2,000 times longer on the board, and
the sequence would take about 0.3 s instead of about 0.8 ms. The test shows
how every kind of access meets the readout, not the duration of an upgrade,
which the flash section estimates at about 17 s for a 2.1 MB image. It erases
two of the 64 field sectors, because the old image of the test fills only
those two.

Results
~~~~~~~

The tests were run on the committed design with Verilator on 2 cores, two
tests at a time. ``flash_bridge`` is in the CI list and the others, which
take over a minute each, are in the full list.

.. table:: Reset and flash tests

   ===================  ======  ========  =============================================
   test                 result  wall (s)  failure
   ===================  ======  ========  =============================================
   flash_bridge         PASS    19        none, 32 checks, 163 SPI transactions
   reset_bus            PASS    78        none, 13 checks
   reset_sys_command    PASS    119       none, 16 checks
   reset_sys_pll        PASS    142       none, 14 checks
   reset_sdram_command  PASS    81        none, 17 checks
   reset_aux_clock      PASS    125       none, 12 checks
   reset_adc_a          PASS    104       none, 12 checks
   reset_adc_b          PASS    99        none, 12 checks
   reset_adc_c          PASS    104       none, 12 checks
   ===================  ======  ========  =============================================

The three clk_sys and clk_sdram tests failed before the SDRAM controller closed
its rows first after a reset of its own and before the event store and the
reference model followed the rule under Lost events of the event store
section. They were rerun on the current tree with Verilator on 4 cores, four
tests at a time, and the wall times of those three rows are from that run.

Every check of these tests goes through one function, and the plusarg
``+invert_reset_checks`` inverts each of them. With it every test reported
FAIL, and the count of failed checks equalled the count of checks that pass
without it: 32 of 32 in ``flash_bridge``, 13 of 13 in ``reset_bus``, 16 of
16 in ``reset_sys_command``, 14 of 14 in ``reset_sys_pll``, 17 of 17 in
``reset_sdram_command`` and 12 of 12 in
``reset_aux_clock`` and in each ``reset_adc`` test. The timing checks inside the flash model
reach the test only as one count and were not seen to fail one by one.

``flash_traffic`` was run on seed 1 in both releases with ``TBTOP_JOBS=3``
beside other jobs on the shared machine, and it passes in both. It is in the
CI lists of both releases.

.. table:: ``flash_traffic``, seed 1

   ==================================  ==============  ==============
   figure                              release 1       release 2
   ==================================  ==============  ==============
   wall time                           142 s           188 s
   simulated time                      1.15 ms         1.18 ms
   flash steps                         779 us          896 us
   checks                              33, all pass    35, all pass
   events read and equal to the model  7               9 (8 shape)
   data port words                     14,574          18,738
   of them while the bridge was busy   9,253           12,795
   of them in a coefficient flight     0               35
   data port waits                     0               52, each after
                                                       an empty FIFO
   write words that waited             0               28, each in a
                                                       flight
   flash read words in a flight        0               5, none waited
   SPI transactions                    170             170
   ==================================  ==============  ==============

``+plant_flash_word`` expects one byte of page 0x000200 with its low bit
flipped, and the read-back and the flash content check then fail (2 errors
in each release). ``+plant_wait`` counts every wait at the pins as a fault
and fails release 2 with 12 errors (the write and data port rules among
them), while in release 1 no access waits, so it cannot fail there.
``+invert_reset_checks`` fails all 33 checks in release 1 and all 35 in
release 2. In release 1 the data port never waited on this seed, so its wait
rule was exercised only in release 2.

Release 2
---------

``sh tb/top/run.sh --release 2 ci|full|selfcheck|TEST...`` builds the
top-level testbench with ``digitizer_top`` at ``RELEASE = 2`` in
``build/tbtop-r2`` and tells the model ``rm_config("RELEASE", 2)``. Release 1
stays the default, and its lists and tests are unchanged. ``make sim`` runs
the CI lists of both releases.

The testbench keeps a mirror of the coefficient store from the words that
the pins show taken, clears its valid flags on a bus reset, and at every
``load_done`` of the shape unit (probe ``release2.u_shape_trigger.load_done``)
checks the 28 entries that reached the unit's stream port against the mirror
and the load four cycles after the last entry, then gives the model the
mirror as its staged set and calls ``rm_shape_load`` with that cycle. The
model takes the cycle of every load from the testbench because the stream
crosses between unrelated clocks. Each filter's ``sum`` is compared with the
worked figures of the specification where a test names them, and every
filter hit is checked to fall on a pulse's first sample.

.. table:: Release-2 top-level tests (``tb/top/tb_release2.svh``)

   ============================  ==============================================================
   test                          stimulus and checks
   ============================  ==============================================================
   r2_shape_amplitude            boxcar template, pulses of 100, 1,000 and 10,000: peaks, one
                                 hit and one trigger each at ``s0 + 80``; a 4-sample pulse
                                 under the higher threshold gives none; VERSION reads 0x0201
   r2_shape_t1                   both examples of a shape and a T1 candidate on one pulse:
                                 type mask 0x21, word 4 bit 13, TRIGGER_COUNT, HOLDOFF_COUNT
                                 and SHAPE_COUNT
   r2_shape_retrain              bipolar template, TRAIN_A, then TRAIN_A, B and C in one
                                 write: the dead window's y as worked, no trigger, a control
                                 pulse triggers; ``+coinc_one`` repeats it with SHAPE_COINC 1
   r2_shape_dead                 chip B stopped: PMT1 and PMT3 trigger with word 25 = 0x5,
                                 PMT1 alone does not
   r2_coefficient_wait           a write with its address phase after SHAPE_LOAD waits from
                                 ``d + 2`` to ``f + 3`` and is not loaded; bus reset, then a
                                 first-edge read of 0x204A gives 0; SHAPE_LOAD loads zeros
   r2_coefficient_traffic        six sets written and loaded among random pulses
   r2_reset_sys                  RESET_SYS among pulses every 2,000 samples: LOAD_PENDING,
                                 STATUS and CONFIG_STATUS until the replayed load, soft
                                 triggers before and after it, triggers again with the same y
   r2_latency                    the unchanged latency test of every release-1 type, then a
                                 shape pulse whose ``trig_out`` rises at ``s0 + L_CAP + 64``
   r2_coefficient_read_stream    one SHAPE_LOAD a read, the read's address phase at every edge
                                 from ``s + 1`` to ``f + 2``, of a coefficient word and of
                                 SHAPE_STATUS; two bursts that wait for a stream; a pulse on
                                 PMT2 and PMT3; SHAPE_STATUS on the first edge after a bus
                                 reset with a loaded set
   r2_coefficient_replay_join    RESET_SYS, then a SHAPE_LOAD word at the replay's ``s``,
                                 ``s + 1`` and ``s + 2``, a coefficient word at ``s + 1`` and
                                 ``s + 2``, a read at ``s`` and a burst across the replay; a
                                 pulse; SHAPE_STATUS on the first edge after a bus reset with
                                 clk_sys in reset
   r2_coefficient_replay_drop    SHAPE_LOAD words around the end of ``full`` after RESET_SYS,
                                 RESET_SYS in a replay's cycle ``s + 1`` with SHAPE_STATUS read
                                 until the next replay ends; a pulse
   flash_traffic                 the release-1 test with the shape trigger on and two
                                 coefficient sets loaded among the flash steps (Flash
                                 bridge, above)
   round_trip_chips              the release-1 test with boxcar pulses of 1,400 under a boxcar
                                 template (T1, TOT, MULT and shape at the same coincidence),
                                 VERSION 0x0201
   r2_aux_after_sys_reset        ``aux_after_sys_reset`` with a flat template loaded before
                                 the reset, so that its replay carries a set
   readout_status                the release-1 tests
   aux_stop_sys_reset
   pps_header_counters
   apply_pending_read
   owed_word_stop
   request_chained
   lost_count_clear
   image_register                IMAGE 0 (field image) and VERSION 0x0201
   ============================  ==============================================================

The release-2 full list adds the release-1 tests that hold for release 2
and further seeds; ``smoke`` and ``cover_registers`` stay out of it because
they expect VERSION 0x0101. ``--release 2 selfcheck`` passes only when each
of its tests fails: ``+plant_word25`` expects word 25 = 0x0006 where the
example gives 0x0007, and ``+plant_mirror`` flips one coefficient of the
mirror, and both were seen to fail (4 and 5 errors). It also runs
``flash_traffic +plant_flash_word``. The stream tests below
take ``+plant_check=NAME``, which gives the checks of one kind a wrong
expectation, and the self-check list has one row for each of their 18 names.
The copy side of the SYS_READY rule is not seen at the pins, because in every
run the copy arrives before the replayed load.

The trigger unit's testbench (``tb/unit/dsp``) runs both releases with 0 and
2 input stages and checks the shape-live window (a dead flag at offsets 0, 1,
14 and 27 of the window blocks the hit, one at -1 or 28 does not),
SHAPE_STRETCH 0, 1, 4, 64 and 100 with every coincidence, copies between hits
and copies less than 48 cycles apart, ``trig_shape`` and ``shape_count`` at
every accept, and in release 2 the rule ``l + 1 <= c_ref`` for every type
around loads and resets, against its own model written from the
specification. ``--bad-stretch`` makes the expected stretch one sample long
and must be caught in all four builds. It found two faults of the first
integration, both fixed: a copy less than 48 cycles after another gave its
SHAPE_COINC and SHAPE_STRETCH to the earlier copy's references, and a load in
the first cycle after a clk_sys reset was lost.

The full-length run matches every planned trigger with the model's accepted
trigger whose reference cycle lies in the pulse's window: ``at + L_CAP`` and
the cycle after it for a photomultiplier pulse starting at sample ``at``, and
2 to 6 cycles after ``at`` for an auxiliary pulse. The model equals the
design at ``trig_out`` in every cycle. The Poisson schedule can put two pulses
a few cycles apart, and the trigger merge then makes one trigger of them, so
a planned trigger without a trigger of its own is counted as joined to the
trigger before it, by the distance from that trigger's reference cycle to its
own first candidate cycle. A distance of 0 or less is the same reference
cycle, 1 to 3 is the holdoff, and 4 to 64 after a photomultiplier trigger is
the first-sample rule, because the earlier pulse still held the T1 condition.
The run fails on any other planned trigger without a trigger, on an accepted
trigger that no pulse planned, and when TRIGGER_COUNT differs from the number
of planned triggers with a trigger of their own. The distance names the case
without evaluating the rules, so a pulse that starts within the holdoff while
the T1 condition already holds is counted under the holdoff. The run also
counts the accepted triggers with a merged candidate by pulse kind. The
release runs of 489c6e1 each planned one trigger that was joined in this way
(r24).

``make full-run-release2`` runs the full-length run on release 2 with the
shape trigger enabled beside T1 and AUX: a template of six equal taps and
zeros, SHAPE_BASELINE at each photomultiplier's merged baseline and
SHAPE_THRESHOLD 2,110, so that every coincidence pulse gives a shape hit and
the planned rate of events is kept. A flat pulse (40 samples, a quarter of
the photomultiplier pulses) gives its hit at its first sample, where T1 fires
as well. A fast pulse starts at a quarter of its peak, and its hit comes one
sample later. When its first sample passes T1_THRESHOLD, T1 is accepted a
cycle before the shape candidate, which is merged into that trigger and
counted in HOLDOFF_COUNT. This accounts for all of the run's holdoff count,
while release 1 counts none. The run reports SHAPE_COUNT against the model
and fails when no shape trigger was accepted. In the release run of commit 489c6e1
(r23) it passed: 2,150 ms, 2,092 events, 1,680 of them with a shape trigger
(the model 1,680), 1,203 merged candidates, one ring wrap, none lost, 2,353 streams equal to the
model, every inside request complete and every outside request refused.

Release 2 has its own coverage, netlist and four-state runs, which ``make
release`` runs beside those of release 1:

- ``make cover-release2`` runs every line of the release-2 CI and full lists
  in the instrumented build of release 2 and requires 90% of the lines of
  ``rtl/`` with at least one line of ``rtl/shape``; the exclusions are those
  of release 1 and ``tb/top/coverage_exclusions_r2.txt``, which has no row.
  On the RTL and testbench of commit 2561ce8 the 44 tests pass and give
  98.2% (4,078 of 4,151 lines, 7 excluded; the release runs of ae2d8b7 and
  489c6e1 gave the same), ``rtl/shape`` 100.0% (205 of
  205 lines), ``rtl/dsp`` 95.3%, every other unit 97.3% or above.
- ``make gatesim-release2`` runs ``r2_shape_amplitude`` on the release-2
  netlist. The shape unit's nets are probed by their escaped hierarchical
  names, and the coefficient stream's valid, whose register synthesis
  renames, is rebuilt from the store's read enable and reset and compared in
  every cycle with the filter's registered copy of it. On the netlist of
  commit 2561ce8 it passes: 4 events accepted, none lost, SHAPE_COUNT 4,
  0 SDRAM timing violations. Given the release-1 netlist it fails on the
  first shape-unit probe (``u_bus.shape.u_shape_store.read_enable is not in
  the netlist``).
- ``make xcheck-release2`` runs the four-state run of release 2, which also
  loads a template and checks the shape unit's outputs (Four-state check).

Coefficient store during a stream
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The three ``r2_coefficient_read_stream``, ``_replay_join`` and
``_replay_drop`` tests check the rules of the interface manual for accesses
that meet a coefficient stream (Shape trigger registers, Concurrent requests)
edge by edge. They drive the bus pins from the test itself, so that an
address phase or a write word falls on a chosen edge, and they take the
stream's cycles from three probes of ``shape_store``: the stream in flight
(``active``, high from ``s`` to ``f``), the registered ``in_flight``, which is
high in cycle ``s`` of a replay and low in cycle ``s`` of a stream that a
SHAPE_LOAD word starts, and the crossing FIFO's ``full``. A monitor records
``bus_wait_n`` at every edge.

Every read is checked against the rule that a coefficient word due at edge
``e`` is given at ``e`` unless the stream was in flight in cycle ``e - 2``,
when ``bus_wait_n`` is low at ``e`` and the word is due at ``e + 1``. Every
other word is given when due, and every word must equal the word that its
register holds. Every stream is checked to end in exactly one load, or, when
``full`` is high in a cycle from ``s + 2`` on, to end in the first such cycle
without a load, and to end by ``s + 37`` (``s + 41`` when clk_sys is reset
during it). Each test measures the offset of a replay's cycle ``s`` from its
RESET_SYS word once and aims its accesses from it, trying the offsets around
it when an access misses and checking each attempt by the rule of the cycle
that it hit.

The coefficient set of these tests holds a different value in every LO word
(1,000 + 37 (28 p + k)) and 0 or 1 in the HI words, so a stream entry given
in place of a LO word is always seen, and one in place of a HI word only when
its bit differs. Pulses are put on PMT2 and PMT3 only, with SHAPE_COINC 2,
and each filter's ``y`` is compared with the sums of the loaded set.

.. list-table:: Coefficient store tests and what they reach
   :header-rows: 1
   :widths: 24 76

   * - test
     - cases
   * - r2_coefficient_read_stream
     - a coefficient read with its address phase at every edge from ``s + 1``
       to ``f + 2`` of a SHAPE_LOAD stream (one stream a read, 44 streams),
       and a SHAPE_STATUS read at the same edges (LOAD_PENDING 1 from
       ``s + 1`` to ``f + 1`` and 0 from ``f + 2``, never a wait);
       ``bus_wait_n`` between the SHAPE_LOAD word and the read; a 68-word
       burst from 0x2038 at ``s + 1``, whose eight words outside the
       coefficients are given during the stream and whose coefficient words
       wait for ``f + 3``; a 56-word burst at ``s + 20``; a pulse; SHAPE_STATUS
       0 on the first edge after a bus reset with a loaded set, and no stream
       after it
   * - r2_coefficient_replay_join
     - RESET_SYS with a new coefficient word written before it, then a
       SHAPE_LOAD word at the replay's ``s``, ``s + 1`` (one stream, one load)
       and ``s + 2`` (taken at ``f + 3``, a second stream from ``f + 3``, two
       loads), a coefficient word at ``s + 1`` (in the replay's set) and
       ``s + 2`` (taken at ``f + 3``, not in it), a coefficient read at ``s``
       and a 48-word burst from ``s - 12`` across the replay; a pulse after the
       replays; RESET_SYS and a bus reset at once: SHAPE_STATUS 1 on the first
       edge after the bus reset, a replay from the sixth cycle after it that
       loads zeros
   * - r2_coefficient_replay_drop
     - SHAPE_LOAD words after RESET_SYS: with clk_sys in reset and with
       ``full`` high in ``s + 2`` (dropped in ``s + 2``, the replay loads), with
       ``full`` high in ``s`` and ``s + 1`` or in ``s`` alone (loaded, no
       replay); RESET_SYS in a replay's cycle ``s + 1`` (the replay dropped
       when ``full`` rises, the next replay loads once) with SHAPE_STATUS read
       every sixth edge until after the next replay; a pulse

The release-2 CI list was run on commit 1537a0a with Verilator 5.046, three
tests at a time, and the three tests passed in 68, 61 and 67 s of wall time
(433, 379 and 369 us simulated). Every replay of these runs started 26 edges
after its RESET_SYS word, so every aimed access hit its cycle at the first
attempt and the other offsets of the search were not run. SHAPE_LOAD streams
and replays were in flight from ``s`` to ``s + 36``, ``full`` was high from
the third to the 24th cycle after the RESET_SYS word, and the replay that
RESET_SYS dropped in its cycle ``s + 1`` ended in ``s + 4``. The self-check
list passed 20 of 20, each planted run failing with 2 to 337 errors of its
own check. In the same CI run 7 of the other 8 release-2 tests failed, each on
chip A's samples, which were captured one sample early, because the board
model of that commit gives DCO A no route delay while the reset value of
ROUND_TRIP_CHIP corrects for one. Only ``r2_coefficient_wait`` passed.

These tests do not reach a read with its address phase in cycle ``s`` of a
SHAPE_LOAD stream, which is the edge of the SHAPE_LOAD word itself, or a
clk_sys reset during a SHAPE_LOAD stream, which no bus write can start
because every word from ``s + 2`` waits. A clk_bus reset during a stream is
not tested. The netlist build gives the three probes as unknown, so the tests
run on the RTL only.

Line coverage
-------------

Line coverage is measured with Verilator's ``--coverage-line`` on the
top-level testbench. ``tb/top/run.sh --coverage LIST`` builds the
instrumented testbench, merges the data of every test and prints the table
below through ``tb/top/coverage_report.py``, which fails below 90%, on a
missing or malformed data file and when a unit has no line in the data. The
CI and full lists together are measured by naming their tests, which
``make cover`` does with every line of the CI list and every line of the full
list except the rate tests.
Lines that no input can reach are listed with their reason in
``tb/top/coverage_exclusions.txt``, and the report fails when a listed line is
covered or its text has changed. Its rows name the lines of the current
tree, moved from those of d2b550a with the same text. ``make lint``, and so
CI, runs ``coverage_report.py --texts``, which checks each row's text against
the sources alone, so that an edit that moves an excluded line fails in CI
rather than in a release run's coverage step.

.. table:: Line coverage, commit 989277f, CI and full lists together

   ===========  =====  =======  =======  ========
   unit         lines  covered  percent  excluded
   ===========  =====  =======  =======  ========
   rtl/capture  701    696      99.3%    1
   rtl/dsp      304    296      97.4%    0
   rtl/store    892    881      98.8%    4
   rtl/sdram    112    112      100.0%   1
   rtl/bus      899    892      99.2%    0
   rtl/muon     527    513      97.3%    0
   rtl/common   229    227      99.1%    1
   rtl/top      86     86       100.0%   0
   total        3750   3703     98.7%    7
   ===========  =====  =======  =======  ========

The figures are from one run of the 33 tests of both lists on commit
989277f, whose RTL is that of the closing place-and-route round r16, with
every test passing, ``full_length`` included (on 6 cores, with the full
200 us SDRAM power-up, 15 minutes from the start of the build). Before it
the two exclusion rows of the SDRAM sequencer and the write DMA were moved to
the same text at their new lines. The same lists gave 98.7% on dcd9e16, the
RTL of r14.
The full list was run without ``rate_run`` and its three directed tests,
which need the rate build (their length makes an instrumented run
impractical). A first run on 8d6de4f failed in the report, because the
exclusion list still named two lines of the capture alignment's former
default item and four lines that later changes had moved; the two rows were
removed, the four moved to the same text at their new lines, and the run
above passed. The 90% target is met on every unit. Earlier measurements gave
98.5% on 23e0206 and 98.3% on d2b550a.

.. table:: Coverage before and after the coverage tests

   =======================================  =======  =====
   tests                                    commit   total
   =======================================  =======  =====
   CI list of 16 tests                      fca66cd  88.6%
   CI list without the coverage tests       d2b550a  92.7%
   full list without the coverage tests     d2b550a  88.0%
   both lists without the coverage tests    d2b550a  92.9%
   CI list                                  d2b550a  98.0%
   full list                                d2b550a  91.0%
   both lists                               d2b550a  98.3%
   =======================================  =======  =====

The first row has no exclusions, and the CI list of the later rows also has
flash_bridge. Before the coverage tests the muon unit
had 71.8%, because no test set MUON_CONTROL, and the gains, switch codes and
muon registers were never written or read.

.. table:: Coverage tests (``tb/top/tb_tests_cover.svh``)

   ===================  =====  =========  =====================================================
   test                 list   simulated  content
   ===================  =====  =========  =====================================================
   cover_registers      CI     515 us     reset value, all ones, 0x5AA5 and zero in every
                                          clk_bus register, read-only and unlisted words,
                                          CONFIG_STATUS per APPLY, CHIP_STATUS fill against
                                          ROUND_TRIP and phase, SLOT_STATE, TS and PPS
                                          registers against the model, aux and SDRAM status,
                                          unlisted addresses of every domain, TRAIN_A twice in
                                          four cycles, READ_STATUS
   cover_calibration    CI     545 us     clamped stretch, windows, occupancy and
                                          coincidences, TRACE_LEN 4095 and 5, GAIN and SWITCH
                                          with merged and auxiliary samples saturated, events
                                          against the model
   cover_muon           CI     487 us     window records against the model's merged samples,
                                          an entry above 16 bits and LAST_ENTRY, counters,
                                          MUON_TIME, HIST_SWAP twice, SWAP_PENDING reads, PMT1
                                          charge bins against the baseline bound, rewind, 30
                                          one-sample windows 6 to 8 samples apart in one bin,
                                          CLEAR_COUNTERS
   cover_errors         CI     382 us     data port time-out with ERROR_ADDR 0x400, a request
                                          during a stream answered 0x5A03 and READ_STATUS 3
                                          after it, refused requests
   cover_aux_overflow   CI     78 us      AUX_OVERFLOW after start-up (a known miss)
   cover_muon_overflow  full   639 us     a full FIFO, two windows dropped, the next record
                                          with LOST, a window turned dead and discarded
   cover_ring           full   2.93 ms    1,030 events of 16 samples, the newest and the
                                          oldest of the latest 1,024 read, the one before
                                          and event 0 refused with 0x5A01
   ===================  =====  =========  =====================================================

Uninstrumented, the first four CI tests took 60 to 85 s on a loaded machine
(6.7 to 7.4 us a second), close to smoke, and cover_aux_overflow 4 s.
cover_muon_overflow took 91 s uninstrumented and cover_ring 10 minutes
instrumented, so both are in the full list. ``+cover_plant=1`` shifts one expectation in
each group (a GAIN reset value, the sample index of the muon records, the
PMT1 bin count and the busy word), and the tests then fail.

Of the 53 lines still uncovered, these are known:

- capture training failures (10 lines), because no test makes a training
  fail,
- the read abort of an overwritten record (8 lines in ``read_dma``), which
  needs about 1,020 events written during one stalled read and is covered
  by the event store's unit tests, and the read DMA's offset step to a
  channel's next burst (1 line),
- bodies of functions called in clocked blocks (the trigger unit's clamps,
  the muon counters' saturation and the timestamp counters' clear, 14
  lines), which Verilator reports as never run although the tests see their
  results,
- two protocol error flags, reached only by a protocol fault,
- muon windows above 64 samples, pre-sample taps 5, 6, 9 and 10, negative
  and overflowing bins and the stream's wrap (9 lines),
- the flash bridge's time-out and two of its branches (4 lines), a
  configuration APPLY during a copy in flight and one reset pair branch
  (4 lines), and the time-over-threshold window above 1 (1 line).

Four-state check
----------------

``tb/top/xcheck.sh`` (``make xcheck`` and ``make xcheck-release2``)
elaborates the RTL of one release with yosys and simulates the result in
Icarus with board models around it, and fails when a control output is
unknown after reset. The elaboration takes the CI build's SDRAM power-up wait
of 2,000 clk_sdram cycles (``XCHECK_POWER_UP_CYCLES``), as
``tb/top/run.sh`` does. Yosys turns an ``if`` into a multiplexer, so an
unknown condition gives an unknown result where an event simulator would take
the else branch.

The testbench (``tb/top/xcheck_tb.sv``) has its own controller and SDRAM
model, because Icarus does not compile those of the top-level testbench, and
``tb/top/tb_pkg.sv`` leaves out its signal sources when ``XCHECK`` is
defined, because Icarus takes no queue inside a class.

.. table:: Board models of the four-state run

   ================  ==========================================================
   model             behaviour
   ================  ==========================================================
   ADC chips         the three models of the top-level testbench
                     (``tb/top/adc_chip.sv``), test pattern set through the
                     serial port, lane skews fixed within +-0.9 ns, DCO A
                     delayed by its 6.3 ns route, baselines 200/170, 220/175
                     and 240/180 codes
   SDRAM             ``tb/top/xcheck_sdram.sv``, single bursts at CAS latency
                     3, contents unknown until written, read data unknown
                     outside the window from tAC after the previous edge to tOH
                     after its own edge, masked bytes released. A command
                     before the power-up wait or another mode fails the run.
                     The timing checks stay with the top-level testbench's
                     model.
   controller        the bus cycles of the interface manual, outputs 2 ns after
                     the rising edge, inputs taken at the falling edge,
                     ``bus_ad`` driven again two cycles after a read
   auxiliary ADC     a walking pattern on both channels, 100 MHz
   PPS               a 1 us pulse every 100 us, from 10 us after the
                     configuration
   flash             ``flash_miso`` held low
   ================  ==========================================================

.. table:: Four-state run sequence

   ====  ======================================================================
   step  bus accesses and inputs
   ====  ======================================================================
   1     ``bus_reset_n`` low for 2 us, ID read in the first bus cycle after
         clk_bus leaves reset, VERSION, IMAGE, SCRATCH written and read
   2     configuration in bursts (STABLE_TIME 1,500, ROUND_TRIP 76, pedestals,
         T1_THRESHOLD 800, T1_COINC 2, TRIG_MASK T1 and soft, TRACE_LEN 128,
         PRETRIG_LEN 32, PPS_PERIOD 12,000, AUX_PPS_PERIOD 10,000), CONTROL 7,
         MUON_CONTROL 1, APPLY, IRQ_ENABLE 0x7F, SECOND_SET and SECOND_ARM
   3     release 2 only: 28 coefficients of each photomultiplier in one burst
         each, SHAPE_LOAD, a write during its stream, SHAPE_STATUS polled
         until LOAD_PENDING is 0
   4     a status read of clk_sys, clk_sdram, clk_aux and the muon window,
         STATUS polled until the three chips are trained and live and
         SYS_READY and SDRAM_READY are set, AUX_COUNT, AUX_PPS_STATE and
         SDRAM_STATUS
   5     one read of the event data port, which gives 0xDEAD after 1,024
         edges with ACCESS_ERROR
   6     a step of 2,000 high-gain codes for six samples on chips A and B (a T1
         coincidence), COMMAND SOFT_TRIGGER, IRQ_STATUS polled for EVENT and
         cleared, EVENTS_WRITTEN polled until 2
   7     EVENT_REQUEST for events 0 and 1, each stream read in bursts of at most
         200 words with stalls and checked for the status word 0x5A00, the
         header marker, the TRACE_LEN word and the trailer 0x5AF0,
         READ_STATUS, IRQ_STATUS cleared
   8     8 words of the muon status, HIST_SWAP, 8 words of the histogram
         stream, FLASH_COMMAND READ_ID with FLASH_STATUS polled until it is
         not busy, STATUS
   ====  ======================================================================

A step that does not complete (a word not given within its wait, a wrong ID,
SCRATCH or stream word, a training or an event that does not come) fails the
run, as does an error reported by the ADC or SDRAM model, and the run stops
with a failure at 600 us (``+run_limit_us``).

The check window starts when the last of the clk_bus, clk_sys and clk_sdram
resets of power-up is released and ends with the last step.

.. list-table:: Outputs of the four-state check
   :header-rows: 1
   :widths: 45 55

   * - output
     - rule in the check window
   * - ``trig_out``, ``bus_wait_n``, ``bus_irq_n``, ``adc_sclk``,
       ``adc_csb``, ``flash_cs_n``, the flash clock (``USRMCLK``),
       ``sample_clk_out``, ``sdram_clk``, ``sdram_cke``, ``sdram_cs_n``,
       ``sdram_ras_n``, ``sdram_cas_n``, ``sdram_we_n``, ``sdram_dqm``
     - 0 or 1 at every instant, and every one except ``sdram_cke`` changes
       at least once
   * - ``bus_ad``
     - released (every bit z) or every bit 0 or 1 at every instant, and every
       bit 0 or 1 in every word that the controller takes
   * - ``adc_sdata``
     - 0 or 1 at every rising ``adc_sclk`` with an ``adc_csb`` low
   * - ``flash_mosi``
     - 0 or 1 at every rising flash clock with ``flash_cs_n`` low
   * - ``sdram_ba``, ``sdram_a``
     - the bits that the command takes, at every rising ``sdram_clk`` with a
       command: all for ACTIVE and LOAD MODE, ``ba``, A10 and the column for
       READ and WRITE, A10 and, for one bank, ``ba`` for PRECHARGE
   * - ``sdram_dq``
     - every byte that ``sdram_dqm`` does not mask, at every WRITE
   * - release 2: ``shape_hit``, ``load_done``, ``coefficient_valid``,
       ``coefficient_entry`` and ``coefficient_last`` while valid,
       ``in_flight`` and ``load_pending`` of the coefficient store
     - 0 or 1 from the end of the shape unit's first clk_sys reset to the last
       step (internal nets, because the replayed load after that reset comes
       before the window)

A failure gives the number of times the output became unknown, the first
time and the total time. The report also gives for every pin the time from
which it has been known and its number of changes in the window, and for
every qualified output the number of times it was taken.

A flop is unknown until the first clock edge of its domain, whether its reset
is asynchronous (the synchronized reset starts high from its declared value
and so has no rising edge) or synchronous (the reset acts only at that edge).
A flop without a reset that takes such a flop at that first edge, as an
enable or as data, keeps the unknown value for good when it is a toggle or a
count. On the device every flop starts at 0 or at its declared value, so the
RTL declares the power-on value of every flop that a flop without a reset
takes at that edge, equal to its reset value. That was the cause of every
unknown control register found.

.. table:: Unknown control registers and their fixes

   ==============================  ===============================  ==========================================
   register                        cause                            fix
   ==============================  ===============================  ==========================================
   request and answer toggles of   enable from the reset pair's     the reset pair's flops and the handshake's
   every handshake and pulse       run flags and from ``valid``,    ``valid`` start at their reset values
   crossing                        unknown before the first edge
   ``loaded``, ``valid`` of the    unknown toggle seen as an edge   as above
   configuration copies
   clk_sys configuration before    ``cfg_loaded`` unknown selects   as above, it then holds the register reset
   the first copy                  the unknown copy                 values
   trigger thresholds, windows,    loaded only on a copy            also loaded in reset, where the
   coincidences, TRACE_LEN and                                      configuration holds the reset values
   PRETRIG_LEN of the trigger
   unit
   slot states of the event        TRACE_LEN and PRETRIG_LEN from   as above
   store (free, filling)           the trigger unit unknown
   Gray event counts into clk_bus  source event unknown before the  the count only moves while the source
   and IRQ_STATUS                  source's first edge              domain is out of reset
   events in flight and lost       claim and loss flags of the      the flags (``claim``, ``claim_slot``,
   counts of the slot manager,     slot manager, which the counts   ``lost_refused``, ``lost_link``,
   kept through every reset, and   take at the first clk_sys edge,  ``dropping``) start at their reset values
   from them every slot state      unknown before the reset
                                   clears them at that edge
   ==============================  ===============================  ==========================================

The slot manager's row showed only once the run had trained chips and a
trigger. Without its fix both releases pulse ``trig_out`` for the T1 pulse and
the soft trigger, but every trigger is lost with an unknown loss flag:
IRQ_STATUS bit 6 (LOST) is unknown, so in release 1 84 words of IRQ_STATUS are
taken unknown from 156.7 us and ``bus_irq_n`` is unknown twice after the
interrupt is cleared (10.75 us in all), no word is written to the SDRAM and
both requests answer 0x5A01.

A scan of every register of the elaborated release-1 design at 234.5 us, after
both events were read, finds unknown values only in data that was never loaded
and that no valid flag passes on:

- the muon channel and histogram registers of PMT3, which saw no pulse, and
  the muon unit's copies of that channel's FIFO head,
- the read address and output registers of the slots that were never read,
- the trigger unit's register of the late shape stretch, which reads a queue
  entry not yet written,
- the skid registers of the read DMA, which hold released ``sdram_dq``, and
  the SDRAM input registers between reads.

Two plusargs plant an unknown, so that the check is seen to fail.
``+plant_unknown_refresh`` (both releases) makes the SDRAM refresh timer
unknown once both events have been read, as an unreset counter would be, and
``+plant_unknown_sample`` (release 2) makes the shape unit's input samples
unknown 10 us into the window.

.. table:: Four-state runs

   ===========================================  ==============================================================  ==========
   run                                          result                                                          run time
   ===========================================  ==============================================================  ==========
   release 1                                    21 passed, 0 failed, window 2.062 to 240.565 us, two events     3 min 54 s
                                                read (2 x 1,057 words), 2,376 words taken in all
   release 2                                    27 passed, 0 failed, window 2.062 to 241.239 us, two events     4 min 45 s
                                                read, 2 coefficient loads with 56 stream entries
   release 1, ``+plant_unknown_refresh``        13 passed, 9 failed: ``sdram_cs_n``, ``sdram_ras_n``,
                                                ``sdram_cas_n``, ``sdram_we_n`` and ``sdram_dqm`` unknown
                                                from 230.488 us, ``sdram_ba`` and ``sdram_a`` in 504
                                                commands, the STATUS word on ``bus_ad`` at 239.5 us, and the
                                                SDRAM model's error on unknown command pins
   release 2, ``+plant_unknown_refresh``        19 passed, 9 failed, the same outputs from 231.167 us
   release 2, ``+plant_unknown_sample``         26 passed, 1 failed: ``shape_hit`` unknown from 12.179 us
                                                to the end
   ===========================================  ==============================================================  ==========

The run times include the yosys elaboration and the Icarus build, with the two
releases run side by side. In both releases every pin is known from 0.037 to
0.048 us (``sample_clk_out`` and ``sdram_clk`` from 0), before any reset is
released, and STATUS shows the three chips trained and SDRAM_READY set at
128.6 us (release 1) and 129.3 us (release 2).

The run does not reset a domain after power-up (RESET_SYS, RESET_SDRAM, a bus
reset, a stopped ``aux_clk`` or ADC clock), so it does not show the outputs
across such a reset, and it fires no trigger of the time-over-threshold,
multiplicity, auxiliary or shape types and no PPS fault. The flash answers with
``flash_miso`` held low, and no muon FIFO entry is popped.

Gate-level models
-----------------

The gate-level smoke test (``tb/top/run.sh --gate JSON``) builds the
synthesized netlist with the yosys cell library for the logic cells and with
the project's own models for the cells that library leaves out or that
Verilator does not accept.

.. table:: Primitive models for the netlist

   ==============  ================================================================
   model           behaviour
   ==============  ================================================================
   DP16KD          two ports of widths 1, 2, 4, 9, 18 and 36, NOREGandOUTREG,
                   NORMAL (output held during a write), WRITETHROUGH (new data) and
                   READBEFOREWRITE (old data), byte enables on the low address pins
                   in the 18 and 36-bit widths, chip select against CSDECODE, clock
                   enable, output register enable, synchronous and asynchronous
                   output reset, INITVAL contents, clock and control inversion.
                   In the 36-bit width port A writes and port B reads.
   MULT18X18D      18 x 18 product with each operand signed when its SIGNEDpinis
                   high, SIGNEDP, shift inputs through SOURCEA and SOURCEB, optional
                   input, pipeline and output registers, each on one of four clocks,
                   clock enables and resets, synchronous or asynchronous reset
   TRELLIS_IO      pad buffer, read before the yosys library, whose check of T
                   against z Verilator rejects as a tristate port
   ``$_TBUF_``     tristate driver left by synthesis on ``bus_ad``
   ==============  ================================================================

Both models were written from the LatticeECP2/M Family Data Sheet (sysDSP
block, signed and unsigned operands and the clock, clock enable and reset of
each register) and the yosys memory library description of the ECP5 block RAM (read-during-write of the three write modes,
zero read data at start and after reset, byte enables and the 36-bit port
mapping). The ECP5 and ECP5-5G Memory Usage Guide and sysDSP Usage Guide
could not be consulted, so the points those alone settle are unchecked: the
bit layout of widths 1, 2 and 4 inside a row (the model leaves out bits 8 and
17), whether a synchronous reset needs the clock enable (the model resets
without it), the output of a deselected port (the model holds it), collisions
of the two ports on one address, and the MULT_BYPASS and SOURCEB_MODE options
other than the defaults, which the model rejects.

``tb/unit/prims/run.sh`` checks each model against an inferred RAM or
multiplier with the same settings, under random stimulus, and ends with
``N passed, M failed``.

.. table:: Model self-checks

   =================================================  ==================
   case                                               checks
   =================================================  ==================
   DP16KD 18 NORMAL, byte enables                     7,108
   DP16KD 9 READBEFOREWRITE, OUTREG                   7,108
   DP16KD 4 WRITETHROUGH                              7,108
   DP16KD 2 WRITETHROUGH and READBEFOREWRITE, OUTREG  7,108
   DP16KD 1 NORMAL, OUTREG                            7,108
   DP16KD 36 pseudo dual port                         4,109
   DP16KD 36 OUTREG, asynchronous reset               2,999
   DP16KD 18 and 9 mixed widths                       7,108
   DP16KD CSDECODE 0b101 and 0b010                    7,108
   DP16KD 18 READBEFOREWRITE, asynchronous reset      5,998
   MULT18X18D no registers                            3,999
   MULT18X18D input and output registers              3,999
   MULT18X18D all registers, own enables and resets   3,999
   MULT18X18D all registers, asynchronous reset       3,999
   total                                              14 passed, 0 failed
   =================================================  ==================

The checks were seen to fail on bad models. READBEFOREWRITE returning the new
data failed the two READBEFOREWRITE cases (955 and 733 errors), swapped halves
of the 36-bit word failed both 36-bit cases, and an operand B taken as signed
regardless of SIGNEDB failed all four multiplier cases. A 4-bit layout without
the parity bits was not caught, because no case mixes the 4-bit width with
another, which is the weakness noted above.

The smoke test was run on a netlist synthesized with ``flow/synth.tcl``
(92 DP16KD in the 4, 9, 18 and 36-bit widths, all NOREG, READBEFOREWRITE or
NORMAL, and 8 MULT18X18D with signed operands and no registers). It passes
with the same bring-up, events and counters as the RTL run.

.. table:: Gate-level smoke test

   ===========================  ==========================================
   step                         result
   ===========================  ==========================================
   synthesis                    about 2 min, 1 core
   Verilator build              17 to 19 min on 2 cores, 1.5 GB, most of
                                it in one compile of 26 MB of C++
   smoke                        PASS, 487 us simulated in 107 s
                                (4.6 us/s)
   whole script                 21 min 14 s, ``1 passed, 0 failed``
   ===========================  ==========================================

The build time makes the gate-level test a release check rather than a CI
step, while the run itself is at about half the speed of the RTL run
(8.4 us/s). The table is from the first netlist run. The test was run again
on the netlist of commit 84b8ef6, the RTL of the closing round r14 (build
880 s on 2 threads, smoke 397 us simulated in 67 s): it passes with 3 events
accepted, none lost, 0 SDRAM timing violations and the same counters as the
RTL run. On the netlist of commit 989277f, the RTL of r16, it passes again
(build about 15 minutes on 2 threads, 397 us simulated, 3 events accepted,
none lost, 0 SDRAM timing violations).

Crossing report
---------------

``scripts/crossings.py`` reads a routed run's detailed net timings and the
driver of every net, which the post-route step writes to ``drivers.tsv``. It
fails on a crossing that lands on anything but a synchronizer, an ``xfer_``
register (by its cell name or a net name of its output in the synthesized
netlist), a capture's elastic-buffer register, the capture sampler, a
delay-line control or an asynchronous reset input, on a routed delay above
the bound of the clock crossings section, and on a crossing net driven by
anything but a flop or a LUT whose function depends on one flop alone. A LUT
in front of an asynchronous reset input is listed as a reset gate. A missing
report section or driver file, a driver line that cannot be parsed, or a
synthesized netlist that is needed and missing or lacks a routed flop, is a
failure.

``tests/test_crossings.sh`` runs the script on the cases in
``tests/cases/crossings``, written by ``make_cases.py`` beside them, and
compares the exit status and the lines of each with its ``expect`` file. It
is a step of ``make test``.

.. table:: Crossing report cases

   =====================  =====================================================  ======
   case                   content                                                exit
   =====================  =====================================================  ======
   clean                  flop, one-flop inverter, reset OR, ``xfer_`` data      0
   two_input_lut          OR of two flops into a synchronizer                    1
   carry_driver           carry cell into a synchronizer                         1
   lut_of_lut             inverter of a LUT into a synchronizer                  1
   unsynchronized         flop of another clock into an ordinary register        1
   slow_route             routed delay above the bound                           1
   missing_driver         crossing net without a driver line                     1
   unparsed_driver        driver line of one field                               1
   no_drivers             no ``drivers.tsv``                                     1
   no_net_timings         report without detailed net timings                    1
   two_launch_lut         LUT of a clk_sys and a clk_sdram flop into clk_sdram   1
   launch_count           report gives fewer arrivals than the netlist walk      1
   unknown_clock          flop whose clock the report does not give              1
   slow_first_stage       ``sync_meta`` above the smaller period                 1
   fifo_word              FIFO word in distributed RAM into ``xfer_rdata``       0
   fifo_two_words         LUT selecting two FIFO words into ``xfer_rdata``       0
   buffer_word            RAM word into a register of no synchronizer name       1
   foreign_address        FIFO word read at an address in the source clock       1
   elastic_buffer         elastic buffer into ``align``, 6.717 ns                0
   elastic_slow           elastic buffer into ``align``, 8.417 ns                1
   elastic_other_capture  one chip's buffer into another chip's ``align``        1
   elastic_write_address  elastic buffer read at a ``clk_adc0`` address          1
   fifo_alias             FIFO word into a flop with an ``xfer_`` net name       0
   fifo_alias_other       FIFO word into a flop without an ``xfer_`` net name    1
   no_netlist             as ``fifo_alias`` without the synthesized netlist      1
   stale_netlist          netlist lacking a routed flop                          1
   =====================  =====================================================  ======

The script fails on each bad case above, and the harness was seen to fail
when the expected exit of ``two_input_lut`` was set to 0.

``make crossings-all`` runs the script on every routed run of both builds, and
the release run calls it for the eight runs of seeds 1 to 4.

Interface budget and hand-off checks
------------------------------------

``tests/test_io_budget.sh`` runs ``scripts/io_budget.py`` on a run folder cut
from a routed run by ``tests/cases/io_budget/make_cases.py`` and on five
faulty copies of it (a port left out of ``io_delays.tsv``, the pointer rows of
chip B left out, a truncated line, no ``report.json``, and chip A's pointer
reaching three of its sampler flops 1.5 ns late, in the rows, the timer's
report and the locked routes alike, which puts the margin of one
``ROUND_TRIP`` for all three chips below its floor), each of which must be
rejected with its message. It runs ``scripts/round_trip_budget.py`` on the same
folder with the design's ``ROUND_TRIP_CHIP`` reset value, which must pass, with
a wrong value and with none, on the late copy, and on a copy without the
pre-route step's record of the locked pointer routes (``sampler_routes.tsv``)
and on one whose record differs from a routed delay by 0.1 ns, each of which
must fail with its message.
``tests/test_handoff.sh`` runs ``scripts/handoff_pins.py --check`` on the
committed hand-off pin table and on five bad inputs in ``tests/cases/handoff``
(a port without a ball, without a standard, without a known bank voltage, with
a standard that its bank's VCCIO does not supply, and a hand-edited table).
Both are steps of ``make test``, and each harness was seen to fail on a wrong
expected line.

Design review
=============

The plan was reviewed twice before design work once more when the floorplan changed after the first full-device runs (rows F1 to F3), once more on the plan of the shape trigger upgrade and its second bank (rows G1 to G5), and once more on the second bank, the shared store port and a per-chip round-trip correction (rows H1 to H5), each time from the requirements and the plan alone, by working concrete cases through it. The table keeps every fault that held, in the project's terms, with the fix taken and the test or run that covers it. A case whose test does not exist yet says so.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - R1
     - Only the live slot recorded. A second trigger inside a 17 us trace found no slot, or a slot with up to 608 stale pre-trigger samples, so 1.7 % of events at 1,000 Poisson triggers a second were lost or corrupt.
     - high
     - Every free slot records at one shared write address. A trigger claims a free slot with its full history, and an overlapping trigger claims another at once.
     - Top-level tests r1_overlap (two triggers 1 us apart, one inside another's post-trigger time, traces compared sample for sample with the model) and slot_reuse; store unit test r1_overlap. Passing.
   * - R2
     - The loss bound assumed four slots draining in parallel (7.4e-5). One write DMA drains them in turn, which gives 1.5e-4 with a 0.2 ms copy.
     - medium
     - The loss is derived from the write DMA's real SDRAM share and measured in the full-length run.
     - Slot-loss derivation by Monte Carlo, scripts/slot_loss.py (worst case 4.6e-5, 8.82e-5 with the copy at 164 us). Full-length run r07 (make full-run, 400 ms at 1,000 Poisson triggers a second): 409 events, none lost, copies of 99.9 us mean and 120.5 us longest, within the derivation's 132.8 us; too few triggers to measure a rate near 1e-4, and the ring wrap was not reached.
   * - R3
     - The sample boundary came from the DCO phase alone, so two chips 0.4 ns apart across the boundary were captured a cycle apart, and drift tracking with a delay line shorter than a bit moved a chip's latency by a cycle.
     - high
     - Each chip's PLL follows its DCO. An elastic buffer per chip has a read offset fixed from the measured phase and the ROUND_TRIP register, so sample n leaves capture on cycle n + L_CAP on every chip and every training.
     - Top-level test r3_boundary (9.97, 10.03, 10.00 cycles against ROUND_TRIP 80, two chips drifting across the boundary, a retraining, and a chip outside the tolerance that must move its latency); capture unit tests straddle and drift. Passing.
   * - R4
     - A capture clock behind a plain asynchronous FIFO gives 2 or 3 cycles of latency depending on the lock phase, so photomultipliers shift against each other at each relock.
     - medium
     - As R3, with the buffer depth counted in L_CAP.
     - Top-level test r4_relock (chip B stopped and restarted while A and C trigger, L_CAP unchanged after relock). Passing.
   * - R5
     - Auxiliary samples cross to clk_sys with one cycle of varying delay, and a clk_sys stamp with the PPS synchronizer spans more than one 10 ns auxiliary sample.
     - medium
     - The PPS is synchronized into clk_aux and every auxiliary sample carries its own count. The auxiliary trigger latency is L_TRIG with one cycle of jitter.
     - Top-level test r5_aux_drift (auxiliary clock at +70 ppm with wander, auxiliary counts against the model, pin latency within one clk_sys cycle). Passing.
   * - R6
     - A PPS glitch 0.40 s into a second advanced the second and cleared the count, so every later stamp was a second ahead. A missing PPS left the second behind.
     - high
     - Edges are accepted only inside a window around the expected count. A missing PPS advances the second at the end of the window. Rejections and misses are counted and flagged.
     - Top-level tests r6_pps (glitch, early and late pulses, reacquisition) and pps_missing (one and two missing pulses); pps_window unit test in capture and the bus unit's cycle-by-cycle timestamp checks. Both pass.
   * - R7
     - A stopped clk_aux reset the FIFO write pointer but not the read pointer, so stale entries were read as new. The readout FIFO failed the same way on a clk_sdram reset in mid-burst, and the bus kept serving words from logic in reset.
     - high
     - Both sides of every asynchronous FIFO and handshake reset together, and the reader stays empty until the writer leaves reset. The event data port returns a status word while clk_sdram is in reset.
     - CDC unit tests (either side reset alone in mid-traffic, stopped clock, first-cycle transfers); top-level tests r7_aux_stop, r8_sdram_reset, reset_aux_clock and reset_sdram_command, each with a bus access in the first cycle after the reset. All pass.
   * - R8
     - A PLL0 relock reset clk_sys and clk_sdram but not clk_bus, so the working configuration went back to reset values while readback showed the programmed ones. A clk_sdram reset with a handover pending freed a slot that was never copied, uncounted.
     - high
     - A domain leaving reset requests a full configuration copy and keeps triggers off until it arrives. Both ends of each toggle pair reset together, and a dropped event is counted.
     - Murphi models of the event store with the one-sided reset and the lost-event rule's faults as broken variants; store unit tests sdram_reset_pending, free_in_flight, sys_reset_recording, sys_reset_handed, sdram_reset_states and pll_reset_states; top-level tests r8_sdram_reset, r8_sys_reset, reset_sys_command, reset_sys_pll and reset_sdram_command, which check the configuration in use and that every lost event is counted in the next header. All pass.
   * - R9
     - A 32-cycle reserve was too short for a 28-tap shape trigger, which decides about 39 cycles after its first tap.
     - medium
     - L_TRIG leaves 48 cycles for the shape trigger.
     - Top-level test r9_latency (every release-1 trigger type, two types in one cycle, a holdoff merge) and the trigger unit's latency checker, which also drives the reserved shape-trigger input. Passing. It is to be run again unchanged when the shape trigger lands.
   * - R10
     - A planted fault in the clk_sys frequency constraint or the speed grade passed lint, simulation, synthesis and packing.
     - medium
     - The constraints check compares every clock constraint, I/O standard, ball and nextpnr option with the specification's tables.
     - Constraints check with 16 bad copies, among them clk_sys at 100 MHz and --speed 6 (tests/test_constraints.sh), and planted faults 5 and 6 in the LPF, which the check catches.
   * - S1
     - After a missing PPS the count kept running from the last accepted edge, so a stamp at 11.5 s read 12.5 s. Restarting the count at the window end instead made stamps 12,000 samples early and rejected every edge after two misses.
     - high
     - On a missing pulse the second advances and one period is subtracted from the count, which keeps the window centred on the expected edge. First acquisition and reacquisition after three consistently spaced rejected edges are defined.
     - Top-level test pps_missing and the pps_window unit test (one and two missing pulses, reacquisition), and the pps_window_limit unit test (period plus window at the top of the count range, where a missing pulse is flagged only below 2^COUNT_W). Passing.
   * - S2
     - A slot freed by the DMA and claimed 2 us later held only 240 new samples, so 784 of a 1,024-sample pre-trigger history were left from the previous event.
     - high
     - A freed slot becomes claimable only after it has recorded PRETRIG_LEN + L_TRIG samples, and the loss derivation includes that time.
     - Top-level test slot_reuse and the store unit test refill. Passing.
   * - S3
     - A DELAYF sweep of 128 taps of about 25 ps covers 3.2 ns, less than a 4.17 ns bit, so both eye edges are not always in range and centring between the edges of two eyes samples in the transition.
     - medium
     - From one found edge the centre is inferred half a bit away, the reachable tap nearest an eye centre is taken, mid-range is used when no edge is found, and bit alignment may span adjacent samples.
     - Top-level test one_edge (lane skews that leave one eye edge or none in the delay range) and the capture unit test basic. Passing.
   * - S4
     - With one photomultiplier dead, a programmed three-fold coincidence could never be reached, and the trigger, the model and the controller could read the rule differently.
     - high
     - The required count of every coincidence and multiplicity trigger is the smaller of the programmed value and the number of live photomultipliers, and at least one.
     - Top-level test r4_relock (a threefold coincidence with PMT2 dead) and the trigger unit test of the dead-PMT rule. Passing.
   * - S5
     - A read of an auxiliary register with the sensor clock stopped waited forever for an acknowledge, so the bus and the event readout stopped.
     - high
     - Every access to a stopped or reset domain completes with 0xDEAD and ACCESS_ERROR within 64 clk_bus cycles, a pending one included, and the handshake is reset before its next use.
     - Bus unit test of the timeout with a stopped destination clock, pending and new requests; top-level test r7_aux_stop. Both pass.
   * - S6
     - The auxiliary channels at 100 MSps on the shared 120 MHz write address filled 341 of 2,048 locations with repeated or old values.
     - medium
     - The auxiliary channels have their own write address, trigger position and post-trigger count, and a slot is handed over when both groups are complete.
     - Top-level test aux_full_trace (a photomultiplier and an auxiliary trigger, each a full 2,048-sample event on all eight channels, compared with the model and each read within 1 ms) and the store unit tests of the separate auxiliary address. Passing; the test had failed until the read DMA's channel word count was widened to 11 bits.
   * - F1
     - A central block of 37% of the device leaves release 1 a top and a bottom band joined by narrow strips, so slot RAM to write DMA and ADC B and C to the trigger pin cross 45 rows, about 14 ns.
     - high
     - The area is derived from the built filter (1,554 LUTs, 1,780 FFs, 28 multipliers), which makes it 16% of the device: three bands of columns 40 to 104 around the multiplier rows, with release 1 in a ring of six parts. Every unit is assigned to a part, every crossing between parts has its registered stages, and replicated resets and configuration are kept apart per unit.
     - Floorplan section (derivation, parts, crossings); runs r09 to r14 (release 1 and the trial on seeds 1 to 4). r14 meets every clock with hold on all four seeds of both builds: clk_sys 134.83 to 149.10 MHz in release 1 and 126.73 to 139.45 MHz in the trial, after r11 showed the limit to be logic depth, not distance, and r12 cut it. r16 (commit 989277f) meets every clock with hold on all four release-1 seeds (clk_sys 137.46 to 141.92 MHz) and on trial seeds 1, 2 and 4 (132.14 to 145.45 MHz); trial seed 3 found no legal placement within the placer's attempt limit.
   * - F2
     - A 5% cost rule on an empty area cannot decide and tests the wrong build.
     - high
     - Sign-off on two builds, release 1 with the area reserved and a trial build with three real filters in the area, each on the committed seed and one of three others, with an unrouted seed a miss.
     - make release with scripts/release_summary.py; r14 (commit 84b8ef6): both builds route on all four seeds and meet every clock and hold, and both pass sign-off (committed seed and 3 of 3 others). r16 (commit 989277f): release 1 passes with 3 of 3 others, the trial with 2 of 3 others (seed 3 unplaced, a miss).
   * - F3
     - A centred block leaves the left strip 64 to 79% full with the capture and merge of 27 LVDS pairs.
     - medium
     - The left strip is 38 columns wide and the right one 20, with the bands shifted right of centre.
     - r14 seed 1: left strip 35% of its LUTs in release 1 and 44% in the trial, area 31% with all 84 multipliers in the trial. r16 seed 1: left strip 35% and 39%, area 31% (per-part tables in the run records, placement pictures of r16 in runs/).
   * - G1
     - A clk_sys reset alone clears the filters' working sets, while the configuration copy after it carries thresholds and baselines but not the coefficients, so every filter output is 0 and the shape trigger is silently off while the coefficient registers still read back the template.
     - high
     - The configuration copy after a clk_sys reset replays the coefficient stream and its load, and triggers stay off until both have arrived.
     - Top-level test r2_reset_sys (release-2 CI list): COMMAND.RESET_SYS during template-shaped pulses every 2,000 samples; LOAD_PENDING reads 1 from the fourth edge after the reset until the replay is confirmed, STATUS and CONFIG_STATUS never show ready before the replayed load, a soft trigger before the replay is dropped and one after it fires, and the pulses trigger again with y = 28,000,000, every event equal to the model. The trigger unit's testbench checks the rule l + 1 <= c_ref for every type after a reset.
   * - G2
     - With the first tap as reference and a first-sample rule, a boxcar template (c = 1,000, T = 2,188) and a pulse of 1,450 on all three photomultipliers at s0 give a shape condition at s0 - 27 and T1 at s0, two triggers 27 cycles apart, and a shape timestamp that walks with amplitude.
     - high
     - A shape hit is a local maximum of the filter output above threshold, stretched for the coincidence as T1's, so a template-shaped pulse is referenced at its own first sample at any amplitude.
     - Top-level tests r2_shape_amplitude (pulses of 100, 1,000 and 10,000 under a boxcar template, each filter's y equal to the worked figures, one hit at the pulse's first sample and one trigger each; a 4-sample pulse under a threshold between the two correlations gives none) and r2_shape_t1 (both worked examples of a shape and a T1 candidate on one pulse: one trigger with type mask 0x21, and the later T1 candidate merged with word 4 bit 13 and HOLDOFF_COUNT), release-2 CI list, against the model.
   * - G3
     - The live rule looked only at sample n while the filter output uses n to n + 27, so a bipolar template (+2,000 then -2,000, b = 50, 256 T = 256,000) fires on every retrain of a chip, and a retrain of all three chips meets the twofold coincidence.
     - medium
     - A photomultiplier counts in the shape coincidence only when it was live over all 28 samples of its window.
     - Top-level tests r2_shape_retrain (TRAIN_A, then TRAIN_A, TRAIN_B and TRAIN_C in one COMMAND write, under the bipolar template: the dead window's y follows the worked formula and the filter hits at D - 14, but no shape trigger, while a control pulse triggers) and r2_shape_dead (chip B stopped: PMT1 and PMT3 still trigger with word 25 = 0x5, PMT1 alone does not), release-2 CI list. The trigger unit's testbench places dead flags at every offset of the 28-cycle window.
   * - G4
     - A coefficient store in bus-side RAM keeps a written value across a bus reset, against the reset value of 0, and a coefficient write during the 28-cycle stream is taken into the set being loaded or gives undefined data from a dual-clock EBR.
     - medium
     - A valid flag per coefficient word in flip-flops, cleared by a clk_bus reset, so an invalid word reads and streams as 0, and a write waits with the bus wait until the stream has ended.
     - Top-level tests r2_coefficient_wait (a write whose address phase is on the edge after SHAPE_LOAD waits from d + 2, is taken at f + 3 and is not in the loaded set; a read of 0x204A with its address phase on the first edge after a bus reset gives 0, the filters keep their set, and a SHAPE_LOAD then loads zeros) and r2_coefficient_traffic (six sets written and loaded during pulses), release-2 CI list, every load's stream entries compared with a mirror of the store.
   * - G5
     - nextpnr limits the legaliser's attempts per cell to the square of the cell count over 8, computed in 32 bits, which wraps above 46,341 cells, so the trial build (and release 2) got 10,000 attempts and trial seed 3 of r16 stopped in placement, while release 1 sits 49 cells under the edge.
     - medium
     - The options file gives ``--placer-heap-cell-placement-timeout 0`` (no attempt limit) for every build, with the reason in the clocks section's option table, and the flow stops a run that has not finished after three hours.
     - The constraints check compares the option with the table. r18: trial seed 3, which stopped in r16, placed and met every clock in two rounds. Release run of release 1.0 (commit 35521b5): release 1 and the trial build on seeds 1 to 4 with the committed options, every seed placed and routed, every clock met with hold. Release 2 on seeds 1 to 4 (working tree after commit fe73e8c, build/release2/pnr): every seed placed and routed with every clock and hold met. Release runs of ae2d8b7 (r21) and of release 2.0, commit 489c6e1 (r23): both releases on seeds 1 to 4, every seed placed and routed, every clock met with hold.
   * - H1
     - Chip A's round trip was taken to be 0.78 to 0.85 cycle longer than those of chips B and C, because DCO A reaches PLL1 over general routing, against a tolerance window at most 0.75 cycle wide, so that releases 1.0 and 2.0 would capture chip A one sample away from B and C at the board's ROUND_TRIP, and a trigger referenced on chip A would move by 8.33 ns between those images and corrected ones.
     - high
     - Each chip has its own signed correction in eighths of a cycle (ROUND_TRIP_CHIP), added to ROUND_TRIP at its training, and VERSION's revision (1 and above) tells the corrected images from releases 1.0 and 2.0. The test showed that training takes chip A's lanes one cycle early, so chip A's round trip in the capture's terms is a quarter of a cycle shorter than the others', not 0.8 longer: releases 1.0 and 2.0 align chip A at the board figures' middle but not at their ends (-0.55 ns in the round-trip budget with the write pointer's routes to the sampler flops counted, release run of 7dfb7cb), and chip A's correction is -2 eighths, not the +6 first derived. The capture section states the rule and the offset of releases 1.0 and 2.0.
     - Top-level test round_trip_chips (CI lists of both releases): chip A's capture clock 6.3 ns late in the board model, ROUND_TRIP written for chips B and C; one pulse on all three photomultipliers gives every chip's sample on the same cycle, merged samples and coincidences equal to the model, a retrain of chip A alone keeps L_CAP, and photomultiplier 1 alone triggers at L_TRIG; passing, also at 6.26 and 6.75 ns. It passes on the design of 489c6e1 at a 6.8 ns route and fails with a correction of +6 (run record r25).
   * - H2
     - The header took the bank latched at the load, while y(n) is computed when sample n + 27 reaches the multipliers, so a load between a reference and its window's end gives y(n) under one bank and a header naming the other, and a peak compare across a load can form a hit that neither set forms.
     - medium
     - Every filter output carries the tag of the load that computed it (its bank and a load count bit), the header takes the bank of the deciding outputs, and a compare over outputs of different tags gives no hit.
     - Specified and in the reference model (shape trigger section, cases shape_bank and shape_bank_store). The release-3 design and its top-level test of a load and a bank switch at every offset of the window do not exist yet.
   * - H3
     - The capture paragraph allowed half a cycle while the built capture allows 3/8 cycle less d. One correction for every image leaves chip A a residual of the eighth-cycle rounding, the route's spread between images (6.5 to 7.1 ns) and the board's difference between chips, which a half-cycle check would pass while the real tolerance does not.
     - medium
     - The tolerance is stated once, as 3/8 cycle less d, in the capture section. Chip A's residual is budgeted line by line over every routed seed of both images (``scripts/round_trip_budget.py``). The router's own route spread by 0.78 ns between the images and, with the correction then derived, left chip A 0.11 ns outside the tolerance, so DCO A now takes a route that is locked before routing and does not depend on the placement.
     - ``make round-trip-budget`` on every routed run of both releases, a step of ``make release``; run record r26.
   * - H4
     - "About 600 LUTs" let a growth of 598 LUTs pass against under a tenth of 5,965, and the baseline was named two ways.
     - low
     - The bars are at most 596 LUTs, 662 flip-flops and 0 EBRs over release 2.0 as built, and under a tenth against release 2 rebuilt from the same commit.
     - Resource record of the release-3 release run, which does not exist yet.
   * - H5
     - The pin section said DCO A reaches PLL1 on the primary clock network, while the built design routes it over 6.5 to 7.1 ns of general routing, so a correction derived from the pin plan would assume a short route.
     - low
     - The pin and clocks sections state the built route, now locked before routing (6.26 to 6.75 ns).
     - ``round_trip_budget.py`` reports DCO A's route on every routed seed of both releases and fails a run whose routed delay differs from the locked path (run record r26).

Capture
-------

Each ADC chip sends its two channels on 12 LVDS lanes at 240 Mb/s, with one output clock (DCO) at 120 MHz. The chip's DCO drives its own PLL, whose output ``clk_adc[k]`` is phase-locked to the DCO. Every lane passes through a DELAYF and an IDDRX1F clocked by ``clk_adc[k]``, and the IDDRX1F output pairs of all 12 lanes are written, one entry per ``clk_adc`` cycle, into an 8-entry elastic buffer. The buffer is read in ``clk_sys`` at a fixed offset. Bit alignment, training, phase measurement and dead detection all run in ``clk_sys`` and observe the lanes through the buffer, so the ``clk_adc`` domain holds only the input cells, the write pointer and a divided clock for the rate monitor.

The unit is ``adc_capture`` (three chips, the serial control port) and ``aux_capture`` (the auxiliary channels). ``pps_window`` is shared with the timestamp unit.

Lane format
~~~~~~~~~~~

Lane ``lane_in[12k + 6g + j]`` carries bits 2j+1 and 2j of channel g (0 high gain, 1 low gain) of chip k. Bit 2j+1 is sent in the DCO high phase and bit 2j in the low phase, edge-aligned with the DCO (assumed ADC output timing). One bit lasts 4.167 ns. The IDDRX1F gives Q0 (the earlier bit, taken on the rising ``clk_adc`` edge) and Q1 (taken on the falling edge) on the next rising edge.

Round trip
~~~~~~~~~~

Sample n is the one taken on the forwarded clock edge launched by ``clk_sys`` rising edge n. The round trip R is the time from ``clk_sys`` edge n to the DCO edge starting the first bit of sample n at the FPGA ball, plus the lag of the chip's ``clk_adc`` behind that edge less any cycle that training takes off it (below), in ``clk_sys`` periods. It contains the forwarded clock output, the ADC pipeline (9 cycles, assumed), the ADC output delay, both trace lengths and the capture clock's path inside the device. The register ``ROUND_TRIP`` holds R in 1/8 cycles for chips B and C, whose DCOs reach their PLLs on dedicated clock input paths. Its reset value 76 (9.5 cycles) is a board estimate and is assumed.

DCO A enters on a PCLK ball whose dedicated PLL input belongs to PLL0, so it reaches PLL1 over general routing. The router's own path took 6.3 to 7.1 ns and changed with the placement, so a step before routing locks the fastest path of the device graph from ball N6 to PLL1 (clocks section), which takes 6.26 to 6.75 ns in every build. ``clk_adc[0]`` therefore lags chip A's lanes by about 6.3 ns more than ``clk_adc[1]`` and ``clk_adc[2]`` lag theirs (6.05 to 7.05 ns after the DCO ball against 0.04 to 0.56 ns, interface timing budgets).

Training centres every lane within the delay range and then fixes the slips (below), so a capture clock that lags its lanes by L takes the chip's bits on the ``clk_adc`` edges that follow them, not on those that L alone would give. For L from 4.0 to 8.0 ns the lanes are taken one cycle early, and the chip behaves as one whose round trip is R + L - T with its capture clock on time. For L up to 2.5 ns they are taken on their own cycle. The rule was found in the top-level testbench, not derived: one cycle early at L of 2.9, 4.0, 5.0, 5.5, 6.0, 6.26, 6.3, 6.5, 6.75, 6.8, 7.1, 7.5 and 8.0 ns, on their own cycle at 1.0, 2.0 and 2.5 ns. Between 2.5 and 4.0 ns the specification gives no rule, and the budgets and the testbench refuse such a lag. Chip A's round trip in the capture's terms is therefore about 2.1 ns (a quarter of a cycle) shorter than those of chips B and C for equal board delays, not 0.75 cycle longer.

Each chip k has its own correction, field k of ``ROUND_TRIP_CHIP``, a signed count of 1/8 cycles, and chip k is trained with

  RT_k = ROUND_TRIP + correction k,

held at 0 below and 255 above. One ``ROUND_TRIP`` written for the board then puts all three chips on the same sample with the tolerance below for each. The reset values (chip A -2, chips B and C 0) are the difference of each chip's measured phase (its capture clock with the middle of its pointer delay, see the tolerance below) from the middle of those of chips B and C, less the cycle taken by training, rounded to 1/8 cycle, over every routed seed of both images (round-trip budget of the interface timing budgets, ``make round-trip-budget``, which fails when the routed runs give another value). A correction acts at the chip's next training, as ``ROUND_TRIP`` does. Releases 1.0 and 2.0 have no correction, so chip A's round trip sits a quarter of a cycle below those of B and C at every ``ROUND_TRIP`` value. With the assumed board figures that leaves chip A within the tolerance on a board at their middle, but not at their ends, where releases 1.0 and 2.0 can capture chip A one sample away from chips B and C (-0.43 ns of margin, round-trip budget of the release run of c786970). Release 1.1 and later correct it, and ``VERSION`` bits 7:0 (revision 1 and above for releases 1 and 2) tell these images from the earlier ones.

Training sequence
~~~~~~~~~~~~~~~~~

A training of chip k runs these steps, with the chip's channels dead throughout:

#. The phase of ``clk_adc[k]`` against ``clk_sys`` is measured over 64 cycles and the read offset is set (see below). A fill outside 2 to 6 fails the training, because the round trip is then outside the usable range.
#. Register 0x0D is written with 0x04 (checkerboard) and 0xFF with 0x01, and 512 cycles are allowed for the pattern to appear.
#. All 12 delays are loaded to tap 0 and swept to tap 127 together. Each tap is held for 24 cycles, then observed for 32 cycles on all lanes at once, then moved with a 4-cycle MOVE pulse.
#. Each lane's eye centre is computed (below) and the lane is stepped from tap 0 to it.
#. Each lane in turn is observed for 32 cycles and its slip is chosen from the pattern rotation (below).
#. All 24 bits of both channels are checked for 32 cycles to alternate between 0xAAA and 0x555 and to agree between the channels. A failure here fails the training.
#. Register 0x0D is written with 0x00 and 0xFF with 0x01, and after 512 cycles the chip's channels rejoin.

A training of one chip takes 11,698 ``clk_sys`` cycles (97.5 us) in the testbench. When three chips start together they share the serial port, and the last one is trained after 13,402 cycles (111.7 us). A failed training sets ``train_failed`` and is repeated after ``STABLE_TIME``, or at once on command.

Only the delay controls, the IDDRX1F inputs, the buffer write and the slip multiplexer are built once per lane. The training logic is built once per chip and visits the lanes one at a time. The sweep record of every lane (open run, run start, edge count, the first two edge centres, and the last stable rotation) is kept in distributed RAM. After each tap it is updated one lane a cycle while the next tap is moved and settles, so the record adds no time to the sweep. The eye centres are computed one lane a cycle, and the slip observation runs on one lane at a time with its results kept in distributed RAM. The lane-by-lane slip observation adds 352 cycles to a training, and the record of the last tap, the centre pipeline and the slip write add 25.

Delay range
~~~~~~~~~~~

The DELAYF has 128 taps of 25 ps (assumed nominal figure), so the range is 3.175 ns, shorter than one bit. A lane transition lies within +-1 ns of the DCO edge (assumed skew), so for a lane whose transitions are t after the DCO edge the eye edges lie at delays -t and 4.167 ns - t. For t between -1 ns and 0 only the first edge is in range, for small positive t neither is, and both can be in range only when the real tap delay is above 32.6 ps. The eye centre is always reachable, at 2.083 ns - t (1.08 ns to 3.08 ns).

Eye-centre rule
~~~~~~~~~~~~~~~

At each tap a lane is stable when all 32 IDDRX1F pairs repeat the checkerboard rotation (the odd-cycle pair is the complement of the even-cycle pair). An edge is a run of unstable taps, with its centre at the middle of the run, or a change of rotation between two stable taps, with its centre between them. Positions are kept in half taps.

* Two edges in range: the lane is set to their midpoint.
* One edge at e: the candidates are e + 83 and e - 83 taps (half a bit at the nominal tap delay). The reachable candidate is taken, or, when neither is reachable, the end of the range nearer to a candidate.
* No edge: tap 64.

A lane with no stable tap at all fails the training.

Slip
~~~~

After the delays are set each lane in turn is observed for 32 cycles with each slip s of 0 to 3 half cycles. Every window starts on an even cycle, so the word phase of every lane is taken against the same reference. Slip 0 takes (Q0, Q1) of one buffer entry, slip 1 takes Q1 of the previous entry and Q0 of the current one, slip 2 the previous entry, and slip 3 Q1 of the entry before it and Q0 of the previous one. For each slip the observation gives whether the bits form a checkerboard word and whether that word is 0xAAA on even cycles. Two assignments of slips make all 12 lanes show the same word, one for each word phase, and they differ by a whole sample on some lanes. The assignment with the smaller spread of slips across the lanes is taken, and with equal spread the one with the smaller total. This keeps the chip's lanes within one sample of each other and puts the word boundary at the same DCO edge in every training. The nominal slip is 1. The rule assumes that every lane samples within the bit that follows its transition nearest the DCO edge, which holds for skews within +-1 ns and tap delays between 20 ps and 33 ps.

Elastic buffer and read offset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The write pointer (Gray code) is sampled at 0, 1/4, 1/2 and 3/4 of each ``clk_sys`` period by flops on the rising and falling edges of ``clk_sys`` and ``clk_sys90``. The quarter q in which the pointer changes is the phase of ``clk_adc``, taken as the most frequent quarter over 64 cycles. The phase estimate is q/4 + 1/8. The pointer is then read on the sample (q + 2) mod 4, which lies between 1/4 and 1/2 of a period after the ``clk_adc`` edge, and e is 1 for q of 2 or 3 and 0 otherwise.

The integer part of the round trip is

  I = floor((RT_k + 3 - 2q) / 8),

which is round(R/8 - q/4 - 1/8) without ties. The safe pointer sample is registered once more as P, four cycles after the instant it was taken, and the read address is loaded with P + I + e (mod 8) and then advances by one every cycle. Sample n is then on ``cap_sample`` in the ``clk_sys`` cycle after rising edge n + 16, for every chip and every training.

Derivation. The pair that completes sample n is written at the ``clk_adc`` edge 3 cycles after the DCO edge of sample n (one cycle for each IDDRX1F bit and one for the write), at R + 3 cycles after ``clk_sys`` edge n. The read address for sample n is presented in the cycle before edge n + L_CAP and the output register takes the buffer through the slip multiplexer at edge n + L_CAP. The entry must be written before that edge and must not be overwritten by the write 8 cycles later, so

  L_CAP - 11 < R < L_CAP - 3,

less the write-to-read delay on the upper side and the hold time on the lower side. L_CAP = 16 gives the window 5 < R < 13 centred on 9, next to the 9.5-cycle board estimate.

Tolerance. The training gives the right latency whenever ``|R - RT_k/8 - (phi - phi_est)| < 1/2`` cycle, where phi is the true phase and phi_est = q/4 + 1/8. The error of phi_est is at most 1/8 cycle plus the sampler uncertainty d, so RT_k must lie within 3/8 cycle - d of chip k's real round trip. At 120 MHz this is 3.125 ns - d, the tolerance of every round-trip budget. Note that this is narrower than the half cycle that a phase measurement without quantization would allow.

The quarter is taken where the pointer changes at the 12 first-stage sampler flops (3 bits at 4 phases), which is the capture clock at the pointer flops plus their clock to output and the route to each sampler flop. This pointer delay differs from flop to flop. Its middle over the 12 flops delays the measured phase, so it counts in R as the budgets give it and in the derivation of the ``ROUND_TRIP_CHIP`` reset values. Half its spread counts in d, which is therefore the assumed aperture and skew of the four sampling clocks (0.2 ns) plus that half spread, chip by chip and taken from each routed run. The sampler flops are placed within four tiles of the pointer flop that drives them, on the sites whose fastest paths from it spread least, and the pointer's routes to them are locked on those paths before routing (floorplan section).

.. list-table:: Pointer delay at the sampler flops in ns, seed 1 of both releases in the release run of c786970 (round-trip budget, clock to output of 0.33 to 0.40 ns included, fast to slow corner)
   :header-rows: 1

   * - run
     - chip
     - route
     - middle
     - half spread
     - d
   * - release 1, seed 1
     - A, B, C
     - 0.44 to 0.60, 0.44 to 0.58, 0.44 to 0.56
     - 0.82 to 0.99, 0.81 to 0.98, 0.81 to 0.97
     - 0.04, 0.03, 0.02
     - 0.24, 0.23, 0.22
   * - release 2, seed 1
     - A, B, C
     - 0.44 to 0.58, 0.44 to 0.66, 0.44 to 0.58
     - 0.82 to 0.98, 0.84 to 1.02, 0.81 to 0.98
     - 0.03, 0.07, 0.03
     - 0.23, 0.27, 0.23

Fill. The fill F = P - read address + e + 4 (mod 8, 0 meaning 8) is 13 - I right after training and steps by one whenever the real round trip moves by a cycle. Training accepts F of 2 to 6, so the usable round trip at training is 7 <= R < 12 cycles (RT_k 56 to 95 within the tolerance). The upper side of the window then has one cycle of room (R < 12 against R < 13), so the routed delay from the ``clk_adc`` write edge through the buffer (its write clock to output), the slip multiplexer and into the ``clk_sys`` register must stay within one ``clk_sys`` period (8.33 ns), which the crossing report bounds; the lower side has two cycles (R >= 7 against R > 5), which no routed delay uses up. This covers every accepted training and any later drift that keeps R below 12. It does not cover a round trip that drifts later while the fill still reads 2: the fill steps only when the pointer change passes the sampling instant, so a chip trained in quarter 3 reaches about R = 12.25 before ``fill_warning``, where the window needs the delay below 3/4 of a period (6.25 ns), nor a chip running with ``fill_warning`` set. A drift earlier reaches no lower than about R = 6.5 before the warning. ``fill_warning`` is set for F of 7, 0 or 1, which happens when the round trip has moved by more than 2 cycles from its training value. With ``AUTO_RETRAIN`` set the chip is then retrained. Note that a retrain keeps L_CAP only when RT_k is still within the tolerance, so a warning in the field means that the registers no longer match the board.

Drift. The read offset never moves while a chip runs. The PLL follows the ADC's clock drift, so a round trip drifting across a cycle boundary moves only the instant at which the buffer is written, and the latency stays n + 16 as long as the fill stays in 2 to 6.

Dead detection
~~~~~~~~~~~~~~

A chip is dead while it trains, while it waits for its clock, and after a failed training. Its two channels then read 0 and ``cap_dead[k]`` is 1, registered together with the samples. The clock is bad when the synchronized PLL LOCK is low, when the count of rising edges of ``clk_adc/16`` in a window of 256 ``clk_sys`` cycles is outside 15 to 17, or when no such edge has come for 48 cycles. The monitor's verdict is registered once more before it reaches the training logic, which adds one cycle to every bound below. The registered verdict is kept in one copy for each group of flops that it restarts.

.. list-table:: Dead detection times, in ``clk_sys`` cycles
   :header-rows: 1

   * - cause
     - bound
     - testbench
   * - LOCK falls
     - 5 after LOCK
     - 18 after the DCO stopped (the PLL model drops LOCK after 2.5 reference periods)
   * - clock stops with LOCK held high
     - 56 after the last rising edge of ``clk_adc/16``
     - 49 after the last ``clk_adc`` edge (61 after the model stopped, because the edges already launched over the round trip still arrive)
   * - rate error above 2/16
     - 512 + 4
     - not run

A returning clock must be good for ``STABLE_TIME`` cycles, then the chip is trained and rejoins at a sample boundary with the same L_CAP. The wait is counted down from ``stable_time``, which is loaded while the chip trains, runs or sees a bad clock, and again whenever ``stable_time`` changes, so a new setting, such as the first configuration copy after reset, restarts a wait in progress with the new value.

Note that a LOCK loss resets the chip's write pointer asynchronously, so up to 4 cycles of repeated buffer entries can leave before ``cap_dead[k]`` is set.

Training command
~~~~~~~~~~~~~~~~

``train_cmd[k]`` on a running chip starts a training at once. The command wins over capture, chip k is dead for the training time and the other chips are not disturbed. A command for a chip that is training is ignored. A command for a waiting or failed chip whose clock is good starts the training without waiting for ``STABLE_TIME``. ``retrain_count`` counts the trainings started since ``rst_sys``, saturating at 255.

Auxiliary path
~~~~~~~~~~~~~~

``aux_data0`` and ``aux_data1`` are registered on every ``clk_aux`` edge. The PPS pin passes a two-flop synchronizer into ``clk_aux`` and its rising edge drives a ``pps_window`` with the period and window of the aux registers (reset 100,000,000 and 10,000), copied into ``clk_aux`` by a request/acknowledge handshake after every aux reset and on every change. Each entry, both channels and the ``pps_window`` count of the cycle in which the input registers hold the sample, crosses into ``clk_sys`` through a 16-entry ``cdc_async_fifo`` and leaves as one ``aux_valid`` cycle, at the 100 MSps rate. The FIFO drops writes until its reset handshake has ended, so the ``pps_window`` is held in reset until the FIFO takes its first write, and that entry has count 0. ``aux_locked`` is the synchronized ``locked`` of the aux ``pps_window``, held low from a clk_sys reset until the first sample after it leaves the FIFO. A stopped ``clk_aux`` keeps the window's ``locked`` through its reset, and that sample was written after the window had been reset.

A free-running ``clk_aux/16`` is monitored from ``clk_sys`` in the same way as a chip clock, with 12 to 15 edges per window of 256 cycles. While it is bad, and for ``STABLE_TIME`` cycles after it is good again, the aux domain is held in reset and the FIFO's read side is held with it, so both FIFO ends reset together. ``aux_dead`` is set at once and cleared by the first sample after the release, which is fresh. In the testbench ``aux_dead`` was set 48 cycles after the aux clock stopped.

PPS window
~~~~~~~~~~

``pps_window`` counts cycles and seconds and accepts an edge in a window around the expected count. After reset it is unlocked and takes the first edge. When locked, an edge with ``|count - period|`` <= window is accepted, the count at the edge goes to ``latch``, the count is 0 in the next cycle and the second advances (or is loaded from ``second_set`` if armed by ``second_set_valid``). Other edges are rejected and the count runs on. When the count reaches period + window without an accepted edge, ``missing`` is pulsed, the second advances and the count continues as count + 1 - period, so that it counts from where the missing edge should have been. An edge exactly one period after the previous accepted edge is therefore still accepted, with the same ``latch``, after any number of missing pulses. Three consecutive rejected edges each spaced period +- window from the previous one make the third a new first edge, with ``reacquire`` and ``accept`` pulsed.

Resets of one domain
~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - reset
     - effect on data in flight
   * - ``clk_adc[k]`` alone (PLL k LOCK low)
     - The write pointer and divider of chip k restart. The entries of chip k in the buffer are lost and at most 4 stale cycles can leave before the dead flag. Chip k is dead until its clock is good for ``STABLE_TIME`` and a training has passed. The other chips are not affected.
   * - ``clk_aux`` alone (aux clock absent)
     - The aux domain and both ends of the aux FIFO are reset together. Entries in the FIFO are dropped, ``aux_valid`` stays low and ``aux_dead`` is 1. No stale entry is read after the release.
   * - ``rst_sys``
     - All chips restart from waiting for their clocks, and a serial frame in progress is cut (the ADC ignores an incomplete frame). The aux domain is held as well. The chip states, the clock monitors and the restart terms take ``rst_sys`` itself. The other training registers, the status outputs and the serial port take registered copies of it, so they are reset and released one cycle later, which a chip never sees because it waits for its clock monitor's first window after the release.

Ports
~~~~~

.. list-table:: ``adc_capture``
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - description
   * - ``clk_sys``, ``clk_sys90``, ``rst_sys``
     - in
     - 1 each
     - 
     - system clock, its 90 degree copy, system reset
   * - ``clk_adc``, ``adc_lock``
     - in
     - 3, 3
     - 
     - PLL 1 to 3 outputs and LOCK
   * - ``lane_in``
     - in
     - 36
     - ``clk_adc``
     - buffered LVDS lanes, index 12k + 6g + j
   * - ``round_trip``
     - in
     - 8
     - sys
     - ``ROUND_TRIP`` in 1/8 cycles
   * - ``round_trip_chip``
     - in
     - 3 x 5
     - sys
     - ``ROUND_TRIP_CHIP``, signed correction of chip k in 1/8 cycles
   * - ``stable_time``
     - in
     - 24
     - sys
     - cycles a returning clock must be good
   * - ``auto_retrain``
     - in
     - 1
     - sys
     - retrain on a fill warning
   * - ``train_cmd``
     - in
     - 3
     - sys
     - one-cycle training commands
   * - ``cap_sample``
     - out
     - 6 x 12
     - sys
     - channels 0 to 5 (PMT 1 HG, PMT 1 LG, ... PMT 3 LG), sample n in the cycle after edge n + 16
   * - ``cap_dead``
     - out
     - 3
     - sys
     - chip dead, aligned with ``cap_sample``
   * - ``cap_trained``, ``cap_training``, ``cap_train_failed``
     - out
     - 3 each
     - sys
     - chip state
   * - ``cap_phase``
     - out
     - 3 x 2
     - sys
     - measured quarter q
   * - ``cap_read_offset``
     - out
     - 3 x 5
     - sys
     - integer round trip I
   * - ``cap_fill``, ``cap_fill_warning``
     - out
     - 3 x 3, 3
     - sys
     - buffer fill (0 means 8) and its warning
   * - ``cap_retrain_count``
     - out
     - 3 x 8
     - sys
     - trainings started
   * - ``cap_lane_tap``, ``cap_lane_slip``
     - out
     - 36 x 7, 36 x 2
     - sys
     - per-lane tap and slip
   * - ``adc_sclk``, ``adc_sdata``, ``adc_csb``
     - out
     - 1, 1, 3
     - sys
     - ADC serial control, ``clk_sys``/16

.. list-table:: ``aux_capture``
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - description
   * - ``clk_sys``, ``rst_sys``
     - in
     - 1 each
     - 
     - 
   * - ``clk_aux``, ``aux_data0``, ``aux_data1``, ``gps_pps``
     - in
     - 1, 12, 12, 1
     - aux
     - aux clock and data pins, PPS pin
   * - ``aux_period``, ``aux_window``, ``stable_time``
     - in
     - 27, 16, 24
     - sys
     - held registers
   * - ``aux_valid``, ``aux_sample``, ``aux_count``
     - out
     - 1, 2 x 12, 27
     - sys
     - one sample with its count since the PPS
   * - ``aux_dead``, ``aux_locked``
     - out
     - 1, 1
     - sys
     - aux clock absent, aux PPS locked

Logic depth
~~~~~~~~~~~

Every ``clk_sys`` register input of the unit is at most 5 LUT levels deep, because each level costs about 0.85 ns with its route in the full device. The state register is one-hot, and each state flop takes its next value from a few single flops: its own state, the exit flag, the state before it and, for a training start, the command and configuration flops. The step compares and the exit flag are registered from the step before, with the exit flag in two copies, one for the state and one for the other registers. The restart of a chip (reset or clock lost) is a register of its own, in one copy for each half of the state register, the step timer, the step flags, the delay controls and the rest, and the chip reset is registered again beside each group of about 25 flops. The record and centre passes, the slip observation and the slip set each count lanes on a counter of their own, and the last-lane flags of the two slip passes are registered beside their counters. The slip observation and the verify check run one cycle behind the state on registered lane picks and word compares, the eye centre is picked from registered candidates, and the fill check is registered, so the fill step decides on the fill of its second cycle, which equals that of its third while the write pointer advances once a cycle. In the serial port the frame start and the shift enable are registered a cycle ahead, in one copy for each half of the shift register.

.. list-table:: LUT levels of the worst ``clk_sys`` input of each group (``scripts/logic_depth.py`` on the unit synthesized alone, worst of the three chips)
   :header-rows: 1

   * - group
     - before
     - after
   * - ``align.state`` (with ``trained``)
     - 8
     - 4
   * - ``align.lane_select``, now ``lane_record``, ``lane_observe``, ``lane_slip``
     - 7
     - 4
   * - ``align.train_failed``
     - 6
     - 4
   * - ``align.step``, ``step_exit`` and the step flags
     - 6
     - 4
   * - ``align.words_good``
     - 6
     - 2
   * - ``align.slip_good``, ``slip_phase``
     - 5
     - 4
   * - ``align.centre_result``
     - 5.1
     - 2
   * - ``serial.adc_sdata``
     - 6
     - 4
   * - ``serial.shift``
     - 5
     - 4
   * - ``aux_valid``
     - 5
     - 4
   * - worst input of the unit
     - 8
     - 4.2

In the full design synthesis maps a wide decode deeper than in the unit alone, because it builds one term from another that it needs anyway. The alignment exit decode, the state OR behind ``training`` and ``state_none`` and the compare behind ``stable_changed`` are therefore cut into kept nets of at most four inputs, and the state groups of the exit decode are disjoint. The auxiliary crossing's empty flag is registered (crossings section). The auxiliary crossing holds its 51 data bits in two groups of 26 and 25, each with its own pointer copies, so no read enable reaches more than 26 flops. The serial port keeps the end of its gap as a flag beside the gap counter. None of these changes moves a sample, ``aux_valid`` or any status output by a cycle.

.. list-table:: LUT levels of the worst ``clk_sys`` input of each group in the full design (``scripts/logic_depth.py`` on the synthesized top, worst of the three chips)
   :header-rows: 1

   * - group
     - before
     - after
   * - ``align.step_exit``, ``step_exit_state``
     - 6
     - 5
   * - ``align.state_none``
     - 6
     - 4
   * - ``cap_training``
     - 6
     - 3
   * - ``align.stable_changed``
     - 5
     - 3
   * - ``aux_valid``
     - 6
     - 3
   * - ``sample_crossing.u_pair.follow_hold``
     - 6
     - 4
   * - ``sample_crossing`` data enables
     - 5
     - 3
   * - ``serial.state``
     - 5
     - 4
   * - ``serial.adc_sdata``
     - 5
     - 3
   * - inputs of the unit at 6 levels
     - 11
     - 0
   * - inputs of the unit at 5 levels
     - 200
     - 78

Out-of-context figures
~~~~~~~~~~~~~~~~~~~~~~

``tb/unit/capture/timing.sh`` synthesizes both units once and places and routes them out of context for every seed given, with fabric flops in place of the IDDRX1F. ``clk_sys`` is constrained to 160 MHz, a third above its 120 MHz, because the unit's paths become about a third slower in the full device. ``clk_aux`` is constrained to 133 MHz for the same reason.

.. list-table:: Resources after packing (nextpnr)
   :header-rows: 1

   * - unit
     - LUT4 and carry cells
     - flip-flops
     - distributed RAM
     - EBR
   * - ``adc_capture``
     - 4,697
     - 3,726
     - 45 x 16x4
     - 0
   * - ``aux_capture``
     - 867
     - 427
     - 13 x 16x4
     - 0

.. list-table:: Fmax in MHz, seeds 1 to 4
   :header-rows: 1

   * - clock
     - target
     - seed 1
     - seed 2
     - seed 3
     - seed 4
   * - ``clk_sys`` (``adc_capture``)
     - 160
     - 209.6
     - 201.0
     - 183.8
     - 214.5
   * - ``clk_adc[0..2]``
     - 160
     - 354.4
     - 368.5
     - 359.7
     - 308.1
   * - ``clk_sys90``
     - 160
     - 486
     - 836
     - 613
     - 1271
   * - ``clk_aux``
     - 133
     - 186.5
     - 178.1
     - 184.5
     - 188.8
   * - ``clk_sys`` (``aux_capture``)
     - 160
     - 216.4
     - 248.5
     - 212.8
     - 239.9

The ``clk_adc`` row gives the slowest of the three clocks. Every clock meets its target on every seed. The worst ``clk_sys`` paths of ``adc_capture``, at 4.7 to 5.4 ns, run from the read address through the buffer and the slip multiplexer into the sample register, from a state flop into the clear of the step flags, and from the held slip options into the clear of their range registers, each of at most four LUT levels with about 4 ns in routing. In ``aux_capture`` the worst ``clk_sys`` path runs from the read pointer of the sample crossing through its empty compare into ``aux_valid``. The capture unit uses 5,564 LUT4 and carry cells together, against the estimate of 2,800 for capture and alignment.

Primitive models
~~~~~~~~~~~~~~~~

The models in ``sim/prims`` carry the ports and parameters that yosys and nextpnr use for the ECP5 cells, with their own timescale of 1 ps. They are never synthesized. The behaviour follows the ECP5 and ECP5-5G High-Speed I/O Interface technical note (sections on input and output delay, and on generic DDR interfaces) and the ECP5 and ECP5-5G sysCLOCK PLL/DLL Design and Usage Guide (sections on the PLL dividers, phase adjustment and lock). Where these documents leave a detail open, the model's choice is listed as assumed.

.. list-table::
   :header-rows: 1

   * - model
     - behaviour
   * - DELAYF, DELAYG
     - Transport delay of tap x ``SIM_TAP_PS`` (default 25 ps, assumed), taps 0 to 127, starting at ``DEL_VALUE`` in every ``DEL_MODE``. LOADN low holds ``DEL_VALUE``. A falling edge of MOVE steps one tap, up for DIRECTION 0 and down for 1. CFLAG is high at tap 127 moving up or at tap 0 moving down. ``+delayf_tap_ps=`` overrides the tap delay of every instance.
   * - IDDRX1F
     - D sampled on both SCLK edges, Q0 (rising, earlier) and Q1 (falling) on the next rising edge. A D change within ``SIM_SETUP_PS`` before or ``SIM_HOLD_PS`` after an edge (60 ps each, assumed) gives a random bit. RST clears.
   * - ODDRX1F
     - D0 and D1 taken on the rising edge, D0 driven in the high phase and D1 in the low phase.
   * - EHXPLLL
     - Output frequencies from CLKI / CLKI_DIV x CLKFB_DIV x the feedback divider. Each output is shifted by CPHASE + FPHASE/8 VCO periods from a common VCO phase, as the open toolchain's PLL calculator assumes, and the feedback output is aligned to CLKI with no phase error. The VCO phase is corrected at every reference edge within the next reference period, so the outputs follow CLKI drift. LOCK rises after ``SIM_LOCK_CYCLES`` (64) good reference periods and falls when a period differs by more than ``SIM_JUMP_TOLERANCE`` (1%) or the reference stays away for 2.5 periods, which also stops the outputs. USERCLOCK feedback is taken as CLKOP, the dynamic phase and output enable inputs are not modelled, RST acts with PLLRST_ENA and STDBY with STDBY_ENABLE.
   * - USRMCLK
     - The configuration clock ball is the internal net ``MCLK``, USRMCLKI unless USRMCLKTS is high.
   * - DCCA
     - CLKI gated by CE, with CE taken while CLKI is low.

Note that Verilator runs overlapping intra-assignment delays one after another, so the delay models and the testbench ADC model start one thread per edge under Verilator and use plain transport delays elsewhere.

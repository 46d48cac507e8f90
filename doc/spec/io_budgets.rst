Interface timing budgets
------------------------

The SDRAM and the configuration flash have their timing budgets in their own sections. This section gives the budget of every other external interface: the ADC lanes, the forwarded sample clock with the round trip that it starts, the auxiliary inputs, the PPS input, the host bus, the trigger output and the ADC serial control port.

Each budget combines three kinds of figure. Routed delays and clock insertion delays come from a routed run. The delays of the pad buffers, the IOLOGIC registers and the fabric flops come from the Project Trellis timing database for speed grade 8, whose fabric figures nextpnr-ecp5 also uses. nextpnr itself gives a pad no delay and every IOLOGIC register fixed figures (0.1 ns setup, no hold, 0.5 ns clock to output), so its figures for these cells are not used. Board and external-part figures are assumed. They are listed with their meaning in ``scripts/io_budget_assumed.tsv``, none of them is taken from a data sheet, and each must be checked against the fitted parts and the board layout. In the tables a range runs from the fast to the slow figure, and the source column marks every figure as taken from the run, from the database, derived or assumed.

Routed delays
~~~~~~~~~~~~~

The post-route step of the flow (``flow/post_route.py``) writes ``io_delays.tsv`` into the run folder. Each row is one routed connection, with the fast and the slow delay summed over the pips of its route, because the nextpnr bindings give only the slow one.

.. list-table:: Rows of ``io_delays.tsv``
   :header-rows: 1

   * - kind
     - connection
   * - ``input``
     - from a pad's input to each cell that it drives, and on through up to one LUT (``hop`` 2)
   * - ``output``, ``enable``
     - from the cell that drives a pad's data or tri-state input, and back through up to one LUT
   * - ``clock``
     - from the PLL output or clock pin through the global buffers to the clock pin of every register in the rows above, and from the reference ball to each PLL's CLKI and from its output to its CLKFB
   * - ``pointer``
     - from the write pointer flops of chip k to each first-stage flop of its phase sampler, and back through up to one LUT, under port ``adc_dco[k]``

The row also names the port, its ball and I/O standard, the net, both cells with their types and ports, and the IOLOGIC mode. ``scripts/io_budget.py`` reads the run folder (``io_delays.tsv``, ``pnr.log`` and ``report.json``), the database and the assumed figures, and prints the tables of this section in reStructuredText and the worst margin of each budget. It compares every connection that the timer also reports with ``report.json`` and fails on a missing file, a missing port or pointer row, a line that it cannot parse or a delay that differs from the report, and on a margin of one ``ROUND_TRIP`` for all three chips below -0.00 ns as printed (the figure that the committed seed kept before the pointer routes to the sampler flops were locked, release runs of 7dfb7cb and 93abffe). ``tests/test_io_budget.sh`` runs it on a case cut from a routed run by ``tests/cases/io_budget/make_cases.py`` and on five faulty copies of it (a port left out, the pointer rows of one chip left out, a truncated line, no report, chip A's pointer reaching three sampler flops 1.5 ns late), each of which must be rejected, and runs the round-trip budget on the case, on two wrong reset values of ``ROUND_TRIP_CHIP``, on the late copy, on a copy without the record of the locked pointer routes (``sampler_routes.tsv``) and on one whose record differs from a routed delay, each of which must fail.

The tables below were printed by ``make io-budget`` (``python3 scripts/io_budget.py build/pnr/seed1``) in the release run of release 1.0 (commit 35521b5, seed 1, the committed seed) and pasted. Every clock met its target in that run. One seed and the release-1 netlist were budgeted. The trial and release-2 builds were not, and their routes of the same ports can differ, chip A's DCO route among them.

PLL compensation
~~~~~~~~~~~~~~~~

nextpnr does not model the feedback compensation of a PLL. The budgets assume that every PLL holds its CLKFB pin in phase with its CLKI pin, within a static phase offset and jitter of 0.2 ns either way. A clock then reaches its registers after the edge at its reference ball by the input buffer, the route from the ball to CLKI and the route from the PLL output to the registers, less the route from the PLL output to CLKFB. In the run every CLKFB is fed from the PLL output ahead of its global buffer through general routing (0.58 to 0.77 ns), so the compensation removes that route and not the insertion delay of the clock tree (0.25 to 0.37 ns), as the clocks section states. clk_bus therefore reaches the bus flops 0.48 to 1.02 ns after the edge at the ``bus_clk`` ball.

ADC lanes
~~~~~~~~~

Every lane passes its LVDS buffer and DELAYF to an IDDRX1F clocked by ``clk_adc[k]``, which PLL k+1 locks to the chip's DCO. DCO B and DCO C reach their PLL reference pins on dedicated paths (0.25 ns). DCO A enters on a PCLK ball of bank 7 and reaches PLL1 at the upper right corner through general routing across the device (6.52 to 7.06 ns), so the capture clock of chip A follows its DCO edge by 6.31 to 7.36 ns, against at most 0.56 ns on chips B and C.

The lane delays are trained, so the budget follows the eye-centre rule of the capture section over the whole range of lane skew, capture clock phase and tap delay, and takes the largest distance between the delay that the rule chooses and the nearest eye centre. At the nominal tap of 25 ps the centre lies beyond the last tap for some skews on chip A, and the rule then takes a candidate half a bit from the edge that it saw. The largest distances come from the rule's fixed choices at the ends of the tap delay range: tap 64 when no edge is seen and 83 taps from a single edge. Each margin is half a bit less that distance, the IDDRX1F setup or hold and half the assumed eye closure.

.. list-table:: ADC lanes at the IDDRX1F, per chip
   :header-rows: 1
   :widths: 50 18 32

   * - figure
     - ns
     - source
   * - chip A: DCO ball to PLL reference pin
     - 6.52 to 7.06
     - run
   * - chip A: PLL output to the IDDRX1F clocks
     - 0.25
     - run
   * - chip A: PLL output to its feedback pin
     - 0.59 to 0.70
     - run
   * - chip A: capture clock after the DCO edge at the ball
     - 6.31 to 7.36
     - derived, with LVDS input buffer and PLL phase error
   * - chip A: lane ball to IDDRX1F route
     - 0.05
     - run
   * - chip A: farthest sample from the eye centre
     - 0.82
     - derived, eye-centre rule
   * - chip B: DCO ball to PLL reference pin
     - 0.25
     - run
   * - chip B: PLL output to the IDDRX1F clocks
     - 0.25
     - run
   * - chip B: PLL output to its feedback pin
     - 0.66 to 0.70
     - run
   * - chip B: capture clock after the DCO edge at the ball
     - 0.04 to 0.48
     - derived, with LVDS input buffer and PLL phase error
   * - chip B: lane ball to IDDRX1F route
     - 0.05
     - run
   * - chip B: farthest sample from the eye centre
     - 0.80
     - derived, eye-centre rule
   * - chip C: DCO ball to PLL reference pin
     - 0.25
     - run
   * - chip C: PLL output to the IDDRX1F clocks
     - 0.25
     - run
   * - chip C: PLL output to its feedback pin
     - 0.58 to 0.65
     - run
   * - chip C: capture clock after the DCO edge at the ball
     - 0.09 to 0.56
     - derived, with LVDS input buffer and PLL phase error
   * - chip C: lane ball to IDDRX1F route
     - 0.05
     - run
   * - chip C: farthest sample from the eye centre
     - 0.80
     - derived, eye-centre rule
   * - LVDS input buffer
     - 0.44
     - database
   * - IDDRX1F setup, hold
     - 0.30, 0.20
     - database
   * - lane transition against the DCO edge
     - -1.00 to 1.00
     - assumed: lane transition against the DCO edge at the FPGA balls, ADC output skew and trace difference together (capture section)
   * - eye closure at the balls
     - 0.60
     - assumed: closure of each lane's eye at the balls by jitter, duty cycle error of the DCO and intersymbol interference, taken half from each side
   * - DELAYF tap delay
     - 0.02 to 0.03
     - assumed: DELAYF tap delay over process, voltage and temperature (capture section, nominal 0.025)
   * - PLL phase error
     - -0.20 to 0.20
     - assumed: static phase offset and jitter of a PLL output at its registers against its reference pin, beyond the routed delays
   * - eye centre at the nominal tap
     - out of range for some skews on chip A
     - derived, eye-centre rule
   * - margin: setup, worst lane
     - 0.66
     - half bit less offset, setup and half the eye loss
   * - margin: hold, worst lane
     - 0.76
     - half bit less offset, hold and half the eye loss

Forwarded sample clock and round trip
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``sample_clk_out`` leaves an ODDRX1F on ``clk_sys`` through a true LVDS driver, 1.76 to 1.78 ns after ``clk_sys`` at the fabric flops. It starts the round trip R of each chip, which runs through the board splitter, the ADC's pipeline and DCO output and back to the capture clock at the IDDRX1F. The capture section gives the right L_CAP only while RT_k, ``ROUND_TRIP`` plus the chip's own correction, lies within 3/8 cycle less d of chip k's R, with the cycle that training takes off chip A's long capture-clock lag (capture section). The device's share of R is the forwarded clock output, the capture clock phase of the lane budget and the middle of the pointer delay at the phase sampler flops, whose half spread adds to d chip by chip (capture section). The sampler flops are placed near the pointer and the pointer's routes to them locked before routing (floorplan section). The table is of release 1, seed 1, in the release run of c786970 (r31).

.. list-table:: Forwarded sample clock and the round trip of each chip
   :header-rows: 1
   :widths: 50 18 32

   * - figure
     - ns
     - source
   * - clk_sys to the ODDRX1F
     - 0.25
     - run
   * - ODDRX1F clock to output
     - 0.74
     - database
   * - ODDRX1F to the ball
     - 0.10
     - run
   * - LVDS output buffer
     - 0.96
     - database
   * - clk_sys at a fabric flop (trig_out register)
     - 0.27 to 0.28
     - run
   * - sample_clk_out edge after clk_sys at the flops
     - 1.76 to 1.78
     - derived
   * - ADC pipeline
     - 75.00
     - assumed: ADC pipeline from the sampling clock edge to the DCO edge that starts the sample (capture section)
   * - splitter delay
     - 0.80 to 1.60
     - assumed: board clock splitter from its input to the ADC's clock output
   * - sample clock trace
     - 0.60 to 1.00
     - assumed: forwarded clock traces from the FPGA ball through the splitter to the ADC clock input
   * - adc clock to dco
     - 2.00 to 4.00
     - assumed: ADC clock input edge to its DCO output edge
   * - dco trace
     - 0.30 to 0.50
     - assumed: DCO trace from the ADC to the FPGA ball
   * - sampler uncertainty
     - 0.20
     - assumed: part of d of the capture section, aperture and skew of the four phase sampling clocks, to which each chip's pointer spread from the run is added
   * - pointer flop clock to output
     - 0.33 to 0.40
     - database
   * - chip A: write pointer to the 12 phase sampler flops, route
     - 0.44 to 0.60
     - run
   * - chip A: pointer change at the sampler flops after the capture clock at the IDDRX1F, middle
     - 0.82 to 0.99
     - run and database, clock to output, route and the clocks of both flops
   * - chip A: half the spread of the pointer change over the sampler flops
     - 0.04
     - run, the larger of the fast and the slow corner
   * - round trip R, chip A, less 1 cycle taken by training and its correction of -2/8 cycle
     - 81.09 to 85.67
     - derived, with the capture clock of the lane budget, the pointer's middle and the ROUND_TRIP_CHIP reset value
   * - chip B: write pointer to the 12 phase sampler flops, route
     - 0.44 to 0.58
     - run
   * - chip B: pointer change at the sampler flops after the capture clock at the IDDRX1F, middle
     - 0.81 to 0.98
     - run and database, clock to output, route and the clocks of both flops
   * - chip B: half the spread of the pointer change over the sampler flops
     - 0.03
     - run, the larger of the fast and the slow corner
   * - round trip R, chip B, less 0 cycle taken by training and its correction of 0/8 cycle
     - 81.31 to 85.33
     - derived, with the capture clock of the lane budget, the pointer's middle and the ROUND_TRIP_CHIP reset value
   * - chip C: write pointer to the 12 phase sampler flops, route
     - 0.44 to 0.56
     - run
   * - chip C: pointer change at the sampler flops after the capture clock at the IDDRX1F, middle
     - 0.81 to 0.97
     - run and database, clock to output, route and the clocks of both flops
   * - chip C: half the spread of the pointer change over the sampler flops
     - 0.02
     - run, the larger of the fast and the slow corner
   * - round trip R, chip C, less 0 cycle taken by training and its correction of 0/8 cycle
     - 81.36 to 85.41
     - derived, with the capture clock of the lane budget, the pointer's middle and the ROUND_TRIP_CHIP reset value
   * - ROUND_TRIP reset value 76
     - 79.17
     - capture section
   * - margin: chip A against ROUND_TRIP 76
     - -3.62
     - 3/8 cycle less d and the chip's pointer spread, less the farther end of R from 9.5 cycles
   * - margin: chip B against ROUND_TRIP 76
     - -3.27
     - 3/8 cycle less d and the chip's pointer spread, less the farther end of R from 9.5 cycles
   * - margin: chip C against ROUND_TRIP 76
     - -3.34
     - 3/8 cycle less d and the chip's pointer spread, less the farther end of R from 9.5 cycles
   * - margin: one ROUND_TRIP for all three chips
     - 0.07
     - the smallest margin of the three chips at the best setting, less half an eighth

The margins against the reset value of ``ROUND_TRIP`` are negative because the assumed board figures put R 1.9 to 6.5 ns above 9.5 cycles (79.17 ns); a ``ROUND_TRIP`` written for the board covers that. The margin of one ``ROUND_TRIP`` for all three chips with their corrections is the smallest chip margin at the best common setting less half an eighth for the setting's own rounding, 0.07 ns here. In the release run of c786970 (r31) it is 0.07, 0.07, 0.06 and 0.08 ns on release 1's seeds 1 to 4 and 0.08, 0.03, -0.01 and -0.03 ns on release 2's; on release 2's seeds 3 and 4 two of chip A's sampler flops of the binary pointer bit find no free site near their pointer, so chip A's half spread is 0.12 and 0.14 ns there against 0.01 to 0.07 ns for every other chip and run. ``scripts/io_budget.py`` fails a run whose margin prints below -0.00 ns, the figure that the committed seed kept before the pointer routes were locked (release runs of 7dfb7cb and 93abffe). At ``ROUND_TRIP`` 80, the setting that the round-trip budget derives from the runs, the chips' margins are 0.55, 0.88 and 0.83 ns on release 1, seed 1 (release 2, seed 1: 0.56, 0.82 and 0.81 ns), and 0.31 ns or more for every chip of the eight runs. ``scripts/round_trip_budget.py`` (``make round-trip-budget``) computes the same budget over every routed run of both releases, with chip A's residual line by line (the correction's rounding, the spread of DCO A's route and pointer delay over the runs, chip A's capture clock, pointer delay and forwarded clock within a run, the board difference between chips) against its own tolerance, every chip's margin on every run against the best common setting, and the margin without corrections that releases 1.0 and 2.0 have. DCO A's route is locked before routing (clocks section), so its delay is the same 6.26 to 6.75 ns in every run, and the script fails a run in which it is not.

Auxiliary inputs
~~~~~~~~~~~~~~~~

``aux_clk`` is taken from its PCLKT2 ball through a DCC onto the primary clock network without a PLL, so the input flops see the clock at the ball delayed by its buffer and the clock tree (0.37 to 0.38 ns). The 24 data inputs go through their buffers and general routing to fabric flops on the rising edge. The sensor is assumed to change its data 2 to 6 ns after the rising edge of its clock, and each bit is taken on the next rising edge.

.. list-table:: Auxiliary inputs against aux_clk
   :header-rows: 1
   :widths: 50 18 32

   * - figure
     - ns
     - source
   * - LVCMOS33 input buffer
     - 0.92 to 0.97
     - database
   * - aux_clk ball through the primary clock network to the input flops
     - 0.37 to 0.38
     - run
   * - aux_data ball to its input flop
     - 0.93 to 2.06
     - run
   * - input flop setup, hold
     - 0.00, 0.23
     - database
   * - sensor data change after its clock edge
     - 2.00 to 6.00
     - assumed: sensor ADC data change after the rising edge of its clock, both at its pins
   * - data trace less clock trace
     - -0.30 to 0.30
     - assumed: auxiliary data trace delay less the aux_clk trace delay
   * - margin: setup, worst aux_data1[11]
     - 1.97
     - 10 ns less data arrival, plus clock arrival
   * - margin: hold, worst aux_data0[6]
     - 1.97
     - data arrival less clock arrival and hold

PPS input
~~~~~~~~~

``gps_pps`` is asynchronous. It reaches the first flop of a two-flop synchronizer in ``clk_sys`` (timestamp) and one in ``clk_aux`` (auxiliary capture). Setup and hold do not apply, and the metastability failure rate is not computed. The budget checks that the pulse is seen by both synchronizers and that the spread of the pin delay over the corners and both paths stays well inside one sample, so the stamp resolves the PPS to a sample as the timestamp section states. The constant part of the delay is a fixed latency.

.. list-table:: PPS input
   :header-rows: 1
   :widths: 50 18 32

   * - figure
     - ns
     - source
   * - LVCMOS33 input buffer
     - 0.92 to 0.97
     - database
   * - ball to the first synchronizer flop in clk_sys
     - 1.13 to 1.31
     - run
   * - ball to the first synchronizer flop in clk_aux
     - 1.39 to 1.62
     - run
   * - PPS high time
     - 1000.00
     - assumed: shortest high time of the GPS receiver's pulse at the ball
   * - margin: pulse width against two periods of clk_aux
     - 980.00
     - high time less two 10 ns periods
   * - margin: spread of the pin delay against one sample
     - 7.79
     - 8.33 ns less the spread over corners and both synchronizers

Host bus
~~~~~~~~

The controller is assumed to launch its outputs 2 to 8 ns after its clock edge and to sample the FPGA's outputs with 3 ns setup and 1 ns hold. The FPGA takes every bus input in a fabric flop on ``clk_bus``, and ``bus_cs_n`` also reaches the ``bus_ad_oe`` flop through one LUT. ``bus_ad_out``, ``bus_wait_n`` and ``bus_ad_oe`` are fabric flops. nextpnr places an inverting LUT between ``bus_ad_oe`` and each pad's tri-state input, which the enable path includes. The first word of a read is taken at edge k + 2, so its output setup uses the later of the data and the enable, both launched at edge k + 1. The two turn-around margins are the gaps between one driver's release and the other's start, at the start of a read (the controller releases after edge k, the FPGA drives after edge k + 1) and at its end (the FPGA releases after edge j, the controller drives after edge j + 1). The pad's enable figure of the database is used for both turning on and releasing.

.. list-table:: Host bus against bus_clk
   :header-rows: 1
   :widths: 50 18 32

   * - figure
     - ns
     - source
   * - LVCMOS33 input buffer
     - 0.92 to 0.97
     - database
   * - bus_clk ball to the PLL0 reference pin
     - 0.25
     - run
   * - PLL0 output to the bus flops
     - 0.27 to 0.28
     - run
   * - PLL0 output to its feedback pin
     - 0.69 to 0.77
     - run
   * - clk_bus at the flops after the edge at the bus_clk ball
     - 0.48 to 1.02
     - derived, PLL0 aligning CLKFB to CLKI
   * - input ball to flop, with a LUT on the bus_cs_n enable path
     - 0.70 to 2.45
     - run and database
   * - flop clock to output
     - 0.33 to 0.40
     - database
   * - output flop to ball
     - 0.81 to 2.56
     - run
   * - LVCMOS33 output buffer
     - 1.82 to 2.19
     - database
   * - enable flop to ball through the inverting LUT
     - 1.22 to 2.81
     - run and database
   * - LVCMOS33 output enable and release
     - 2.11 to 2.54
     - database
   * - data and wait at the ball after the edge at the bus_clk ball
     - 3.44 to 6.17
     - derived
   * - bus_ad driven or released at the ball after the edge at the bus_clk ball
     - 4.14 to 6.77
     - derived
   * - bus clock trace
     - 0.50 to 1.00
     - assumed: bus clock trace from the controller's clock pin to the bus_clk ball
   * - bus trace
     - 0.50 to 1.00
     - assumed: trace of each bus signal between the controller and the FPGA
   * - controller output delay
     - 2.00 to 8.00
     - assumed: controller output valid after its clock edge
   * - controller setup
     - 3.00
     - assumed: controller input setup before its clock edge
   * - controller hold
     - 1.00
     - assumed: controller input hold after its clock edge
   * - controller release
     - 1.00 to 8.00
     - assumed: controller bus_ad outputs high impedance after its clock edge
   * - controller drive
     - 2.00 to 8.00
     - assumed: controller bus_ad outputs driving again after its clock edge
   * - margin: input setup, worst bus_ad[0]
     - 13.56
     - 25 ns plus clock arrival less controller output, trace, buffer and route
   * - margin: input hold, worst bus_ad[12]
     - 1.88
     - controller output, trace, buffer and route less clock arrival and hold
   * - margin: output setup at the controller, worst bus_ad[13]
     - 13.23
     - 25 ns less the later of data and enable at the controller, less its setup
   * - margin: output hold at the controller
     - 3.44
     - earliest data change at the controller less its hold
   * - margin: turn-around into a read, controller off to FPGA on
     - 20.64
     - FPGA drives after edge k + 1, controller released after edge k
   * - margin: turn-around after a read, FPGA off to controller on
     - 18.23
     - FPGA releases after edge j, controller drives after edge j + 1

Trigger output
~~~~~~~~~~~~~~

``trig_out`` comes from a fabric flop on ``clk_sys``. ``clk_sys`` and ``clk_bus`` leave PLL0 with coincident edges, so the pin is referred to the edge at the ``bus_clk`` ball in the same way as the bus. A trigger is a pulse of four ``clk_sys`` cycles, and the receiver is assumed to sample it on the 40 MHz bus clock.

.. list-table:: Trigger output
   :header-rows: 1
   :widths: 50 18 32

   * - figure
     - ns
     - source
   * - PLL0 output to the trig_out flop
     - 0.27 to 0.28
     - run
   * - clk_sys at the flop after the edge at the bus_clk ball
     - 0.48 to 1.02
     - derived, as for the host bus
   * - flop clock to output
     - 0.33 to 0.40
     - database
   * - flop to ball
     - 0.77 to 0.96
     - run
   * - LVCMOS33 output buffer
     - 1.82 to 2.19
     - database
   * - trig_out edge after the clk_sys edge at the bus_clk ball
     - 3.40 to 4.56
     - derived
   * - output width distortion
     - 0.50
     - assumed: rising against falling delay of a 3.3 V output with its trace, which narrows a pulse
   * - trigger receiver period
     - 25.00
     - assumed: trig_out sampled by a receiver on the 40 MHz bus clock
   * - trigger receiver setup
     - 3.00
     - assumed: setup of the trig_out receiver
   * - trigger receiver hold
     - 1.00
     - assumed: hold of the trig_out receiver
   * - margin: pin delay spread against one cycle of fixed latency
     - 7.17
     - 8.33 ns less the spread of the pin delay
   * - margin: shortest pulse seen by a 40 MHz receiver
     - 3.83
     - 4 cycles less distortion, one receiver period, setup and hold

ADC serial control port
~~~~~~~~~~~~~~~~~~~~~~~

``adc_sclk``, ``adc_sdata`` and ``adc_csb`` are fabric flops on ``clk_sys``, and ``adc_sclk`` runs at ``clk_sys``/16. Data and select change with the falling ``adc_sclk``, eight cycles before the next rise, and ``adc_csb`` rises one cycle after the last fall, so the margins are large.

.. list-table:: ADC serial control port
   :header-rows: 1
   :widths: 50 18 32

   * - figure
     - ns
     - source
   * - adc_sclk at the ball after clk_sys at the PLL output
     - 4.83 to 5.65
     - run and database
   * - adc_sdata at the ball after clk_sys at the PLL output
     - 5.30 to 6.19
     - run and database
   * - adc_csb[0] at the ball after clk_sys at the PLL output
     - 3.81 to 4.51
     - run and database
   * - adc_csb[1] at the ball after clk_sys at the PLL output
     - 4.05 to 4.83
     - run and database
   * - adc_csb[2] at the ball after clk_sys at the PLL output
     - 4.01 to 4.73
     - run and database
   * - serial trace skew
     - -0.30 to 0.30
     - assumed: adc_sdata or adc_csb trace delay less the adc_sclk trace delay
   * - adc serial setup
     - 2.00
     - assumed: ADC serial port data setup before the rising adc_sclk
   * - adc serial hold
     - 2.00
     - assumed: ADC serial port data hold after the rising adc_sclk
   * - adc select setup
     - 2.00
     - assumed: adc_csb low before the first rising adc_sclk
   * - adc select hold
     - 2.00
     - assumed: adc_csb held low after the last rising adc_sclk
   * - margin: adc_sdata setup
     - 63.01
     - 8 cycles from the falling to the rising adc_sclk
   * - margin: adc_sdata hold
     - 64.02
     - 8 cycles from the rising to the falling adc_sclk
   * - margin: adc_csb setup
     - 64.37
     - 8 cycles from adc_csb low to the first rising adc_sclk
   * - margin: adc_csb hold
     - 70.86
     - 9 cycles from the last rising adc_sclk to adc_csb high

Negative margins
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - budget
     - margin
     - what covers it
   * - chips A, B and C against ``ROUND_TRIP`` 76
     - -3.62, -3.27 and -3.34 ns (release 1, seed 1, release run of c786970)
     - ``ROUND_TRIP`` written for the board, with the reset corrections
   * - one ``ROUND_TRIP`` for all three chips, with the corrections, at the best setting less half an eighth
     - -0.01 and -0.03 ns on release 2's seeds 3 and 4 of the release run of c786970; 0.07 ns on release 1's committed seed, 0.08 ns on release 2's, 0.03 to 0.08 ns on the other five runs
     - not covered on those two runs for a board whose figures put the best setting half an eighth from the grid; at ``ROUND_TRIP`` 80, the setting for the assumed board figures, every chip keeps 0.31 ns or more on all eight runs (``make round-trip-budget``)
   * - one ``ROUND_TRIP`` for all three chips, without corrections (releases 1.0 and 2.0)
     - -0.43 ns (``make round-trip-budget``, release run of c786970)
     - not covered; chip A can be captured a sample away from B and C on a board at the ends of the assumed figures

Floorplan
=========

The shape trigger of release 2 takes one reserved area of three bands, one around each multiplier row, and release 1 places every one of its cells in the ring of parts around and between the bands. Coordinates are nextpnr tile coordinates of the LFE5U-85F, column x counted from the left edge and row y from the top edge. ``flow/floorplan_derive.py`` derives the area, the parts and the unit assignment from the template filter's out-of-context cell counts and writes them into ``flow/floorplan_regions.py``, which the place-and-route script reads.

Device grid
-----------

Logic tiles of 8 LUTs and 8 flip-flops fill columns 2 to 124 of 85 rows. Rows 10, 34 and 58 hold 52 MULT18X18D each, in 13 groups of nine columns starting at columns 4, 13, 22, 31, 40, 49, 58, 69, 78, 87, 96, 105 and 114, with the multipliers at the first, second, fifth and sixth column of a group. Rows 22, 46, 70 and 82 hold 52 EBRs each in the same groups, at the first, third, fifth and seventh column. A pin's PIO site names its place on the edge: PL and PR sites are rows of the left and right edge, PT and PB sites columns of the top and bottom edge.

Sizing the area
---------------

The area must hold three template filters and the second template bank's tenth at 70% occupancy, with 84 multipliers and 12 EBRs. The filter's packed counts come from the template filter's out-of-context run record (resources table, the filter alone): 1,554 LUTs, 1,780 flip-flops, no EBR and 28 multipliers. Flip-flops are the larger count, so the area needs

.. code-block:: text

   3 x 1.1 x 1,780 / 0.70 / 8 = 1,049 logic tiles

Each band spans the seven multiplier groups of columns 40 to 104 and grows a row at a time, below and above its multiplier row in turn, until it holds a third of the need. Bands of 7 rows (rows 7 to 13 and 55 to 61) hold 390 logic tiles each, 63% of their flip-flops for one filter and its tenth. The bands hold no EBR at that height, so the middle band reaches down to EBR row 46 and holds 910 tiles. The area is therefore 1,690 tiles, and the filters fill 43.4% of its flip-flops and 37.9% of its LUTs. The architecture's estimate of 6,500 LUTs a filter is four times the built filter, which shrinks the area from the architecture's 37% of the device to 16%.

Choice of shape
---------------

.. list-table:: Shapes at the filter's counts
   :header-rows: 1

   * -
     - three rows of 28 (chosen)
     - two rows of 42
   * - area
     - columns 40 to 104, rows 7 to 13, 31 to 46 and 55 to 61
     - columns 22 to 115, rows 34 to 58
   * - logic tiles, flip-flop and LUT occupancy
     - 1,690, 43.4%, 37.9%
     - 2,068, 35.5%, 31.0% (set by the two multiplier rows)
   * - EBRs in the area
     - 28, all in the middle band
     - 41
   * - filter split
     - none, 28 multipliers in one row over 65 columns
     - every filter, 14 multipliers in each row
   * - release-1 parts
     - strips of 38 and 20 columns down to row 61, full-width bottom band, three inner strips
     - full-height strips of 20 and 9 columns, top band of rows 2 to 33, bottom band of rows 59 to 93
   * - fullest part, estimated
     - right strip, 62%
     - right strip, 48%
   * - longest release-1 crossing
     - 173 tiles
     - 173 tiles
   * - longest detour around the area
     - 2 tiles
     - 38 tiles
   * - top-edge pins above the area
     - none
     - none

The three bands are chosen for release 1. Release 1 crosses the device between the bands, and no crossing goes more than 2 tiles out of its way, while the block sends every crossing between its top and bottom band through the edge strips, up to 38 tiles out of its way. On seed 1 the block's release-1 build reached a higher clk_sys than the bands' (106.17 against 100.35 MHz, within the seed spread of about 5% seen in earlier runs), but it needed 1,331 s of routing against 158 s, the congestion that kept seeds of earlier floorplans from finishing routing. The longest crossings in either shape run from chip C's lanes to the register file beside bank 0, and the pins, not the area, set their length. Every top-edge pin keeps logic beside it, because the top band stays below row 6.

The price is the filter's shape. The filter was built as two rows of 14 taps and timed out of context split over rows 34 and 58. In a band it lies in one row of 28 multipliers over 65 columns. Timed out of context in band 2 it reached 159.21 and 163.56 MHz on seeds 1 and 2 (run r06), so seed 1 missed the unit rule of 160 MHz by 0.5%, in the last row level of its adder tree. With that level cut to three operands it reaches 214.73 and 225.07 MHz in band 2 and at least 161.94 MHz in every shape (run r15). The rebuilt filter is 1,455 LUTs and 1,624 flip-flops, 9% fewer flip-flops than the counts above, and the area stays derived from r06's counts, so the filters fill a little less of it than this section gives. Bands 0 and 2 leave 3 and 4 logic rows on either side of their multiplier row for the delay line and the adder levels.

Area
----

.. list-table:: Reserved area and the filters' shares in the trial build
   :header-rows: 1

   * - region
     - columns
     - rows
     - logic tiles
     - MULT18X18D
     - EBR
   * - band 0, photomultiplier 0
     - 40 to 104
     - 7 to 13
     - 390
     - 28
     - 0
   * - band 1, photomultiplier 1
     - 40 to 104
     - 31 to 46
     - 910
     - 28
     - 28
   * - band 2, photomultiplier 2
     - 40 to 104
     - 55 to 61
     - 390
     - 28
     - 0

The bands are given to the photomultipliers so that the longest distance from a merge to its band is shortest.

Ring
----

.. list-table:: Parts of the ring
   :header-rows: 1

   * - part
     - columns
     - rows
     - LUTs
     - EBRs
     - MULT18X18D
     - estimated load
   * - left strip
     - 2 to 39
     - 2 to 61
     - 16,720
     - 32
     - 48
     - 7,094 LUTs (42%)
   * - right strip
     - 105 to 124
     - 2 to 61
     - 8,800
     - 16
     - 24
     - 5,463 LUTs (62%)
   * - bottom band
     - 2 to 124
     - 62 to 93
     - 29,520
     - 104
     - 0
     - 8,643 LUTs (29%)
   * - top strip
     - 40 to 104
     - 2 to 6
     - 2,600
     - 0
     - 0
     - none assigned
   * - upper inner strip
     - 40 to 104
     - 14 to 30
     - 8,320
     - 28
     - 0
     - none assigned
   * - lower inner strip
     - 40 to 104
     - 47 to 54
     - 4,160
     - 0
     - 0
     - none assigned

The estimated load takes the architecture's unit estimates scaled to the release-1 build's 21,200 LUTs and puts each unit where its pins or EBR rows are. The inner strips and the top strip take no unit of their own; the placer fills them with the logic of the units beside them and with the registered stages of the crossings. The measured load of a routed run is printed by ``scripts/ring_utilisation.py``.

.. list-table:: Release-1 units and their parts
   :header-rows: 1

   * - unit
     - hierarchy
     - part
     - reason
   * - capture, chip A
     - ``u_capture.chip_capture[0]``
     - left strip
     - lanes on PL20 to PL53
   * - capture, chips B and C
     - ``u_capture.chip_capture[1]``, ``[2]``
     - bottom band
     - lanes on PL47 to PL86 and PR50 to PR92, most of them below row 61
   * - auxiliary capture
     - ``u_capture_aux``
     - right strip
     - inputs on PR35 to PR44 and PB107 to PB119
   * - merge, photomultipliers 0 and 1
     - ``u_dsp_merge.pmt[0]``, ``[1]``
     - left strip
     - the multipliers of rows 34 and 58 nearest their capture
   * - merge, photomultiplier 2 and auxiliary channels
     - ``u_dsp_merge.pmt[2]``, ``u_dsp_merge.aux``
     - right strip
     - the multipliers of rows 34 and 58 at columns 118 and 119
   * - triggers
     - ``u_dsp_trigger``
     - bottom band
     - beside the slots that take its accepts
   * - trace slots, write and read DMA
     - ``u_store``
     - bottom band
     - 64 slot EBRs in rows 70 and 82
   * - muon buffer and histograms
     - ``u_muon``
     - left strip
     - 20 EBRs in rows 22 and 46, read by the register file
   * - SDRAM controller
     - ``u_sdram``
     - right strip
     - pins on PT69 to PT121 and PR11 to PR35
   * - bus, registers, timestamps, flash bridge
     - ``u_bus`` and ``u_bus_*``
     - left strip
     - bank 0 pins on PT4 to PT63, with the PPS input

Crossings
---------

A crossing is a signal group between units, measured as the shortest path in tiles that keeps out of the area, from the unit's pins or EBR rows. At 0.31 ns a tile and about 2.1 ns of clock-to-output, setup and one LUT on every stage, a register-to-register hop reaches 20 tiles in clk_sys, 25 in clk_sdram and 73 in clk_bus. A crossing of ``d`` tiles therefore needs ``ceil(d / reach) - 1`` registered stages between its launching and its capturing register.

.. list-table:: Crossings between parts
   :header-rows: 1

   * - signal group
     - from
     - to
     - clock
     - bits
     - tiles
     - stages
   * - merged samples, photomultiplier 0, to the triggers
     - left strip
     - bottom band
     - clk_sys
     - 18
     - 76
     - 3
   * - merged samples, photomultiplier 1, to the triggers
     - left strip
     - bottom band
     - clk_sys
     - 18
     - 52
     - 2
   * - merged samples, photomultiplier 2, to the triggers
     - right strip
     - bottom band
     - clk_sys
     - 18
     - 95
     - 4
   * - calibrated auxiliary samples to the triggers
     - right strip
     - bottom band
     - clk_sys
     - 28
     - 119
     - 5
   * - merged samples, photomultiplier 2, to the muon buffer
     - right strip
     - left strip
     - clk_sys
     - 18
     - 143
     - 7
   * - raw samples, chip A, to the slots
     - left strip
     - bottom band
     - clk_sys
     - 25
     - 83
     - 4
   * - auxiliary samples to the slots
     - right strip
     - bottom band
     - clk_sys
     - 52
     - 110
     - 5
   * - trigger line to its pin
     - bottom band
     - top strip
     - clk_sys
     - 1
     - 92
     - 4
   * - trigger accept to the timestamp
     - bottom band
     - left strip
     - clk_sys
     - 1
     - 86
     - 4
   * - reference timestamp to the slots
     - left strip
     - bottom band
     - clk_sys
     - 70
     - 98
     - 4
   * - configuration to capture, chips A and B
     - left strip
     - bottom band
     - clk_sys
     - 64
     - 94
     - 4
   * - configuration to capture, chip C
     - left strip
     - bottom band
     - clk_sys
     - 64
     - 173
     - 8
   * - configuration to merge and triggers
     - left strip
     - bottom band
     - clk_sys
     - 400
     - 86
     - 4
   * - configuration to merge, photomultiplier 2
     - left strip
     - right strip
     - clk_sys
     - 90
     - 149
     - 7
   * - chip status, chip C, to the status registers
     - bottom band
     - left strip
     - clk_sys
     - 40
     - 173
     - 8
   * - ADC serial port, chip C, to its pins
     - bottom band
     - top strip
     - clk_sys
     - 3
     - 138
     - 6
   * - slot read data to the write DMA and SDRAM controller
     - bottom band
     - right strip
     - clk_sdram
     - 40
     - 126
     - 4
   * - SDRAM read data to the readout FIFO
     - right strip
     - left strip
     - clk_sdram
     - 34
     - 82
     - 3
   * - flash bridge to its pins
     - left strip
     - bottom band
     - clk_bus
     - 3
     - 105
     - 1

Some groups stay inside one part but are long: the merged samples of photomultiplier 1 to the muon buffer (44 tiles, 2 stages), the raw samples of chips B and C to the slots (52 and 75 tiles, 2 and 3 stages) and the muon reads to the register file (34 tiles, 1 stage). The stages on the merged samples and on the trigger line count in ``L_TRIG`` and come out of the trigger unit's padding, so no trigger latency changes. The PPS input is asynchronous and reaches each synchronizer without registered stages.

Release-2 placement
-------------------

Release 2 places the whole shape unit, ``release2.u_shape_trigger`` with its
coefficient transport, banks and filters, in the area, and every other cell
of the image in the ring. The place-and-route script pins each filter's 28
multipliers on the multiplier row of its own band, at the columns and tile
positions that the filter took when it was placed alone in one band
(``flow/multiplier_sites.py``, written by ``flow/make_multiplier_sites.py``
from the out-of-context band run of seed 2 made for r09), and the filters' other
cells share the whole area.

The pinning is needed because the area holds exactly 84 multiplier sites.
With every site in use and every multiplier free to move, the placer's
annealing refinement made no progress for more than 12 minutes after the
analytic placement in the trial build of release 1, which carried three
filters in the area as timing stimulus (r09 to r18), and the runs were
stopped. With the multipliers pinned, the refinement finishes.

Cells that nextpnr keeps in one slice stay in one region: the cells of a
carry chain, a flop with the LUT that feeds its data input, and a distributed
RAM with its write port. The coefficient store in the bus unit feeds two flops
of photomultiplier 2's coefficient transport from LUTs, and with the LUT in
the ring and the flop in the area the placer retried the pair without end in
its first pass (more than 25 minutes, against 27 s for the trial). A pair
that is split evenly goes to the ring. The release-2 runs of the working tree
after commit fe73e8c place on all four seeds, with 11,310 cells in the area
and two transport flops in the ring (``build/release2/pnr``).

Place and route
---------------

``flow/floorplan.py`` runs before placement. It builds a region of every placeable bel outside the area and holds every release-1 cell in it. Carry chains lose their hierarchy when nextpnr packs them, so a packed carry cell takes the name of its output net, and every cell of one chain goes to the region that most of the chain's cells belong to. ``FLOORPLAN_RELEASE`` names the build. With 2 the shape unit is held in the area and its multipliers are pinned as described above, and the script stops when a multiplier has no site, when fewer or more than 84 are pinned, or when the netlist is of the other release. The script writes the region of every cell to ``floorplan_cells.tsv`` beside the run. After placement ``flow/place_copies.py`` moves each replicated reset flop to the middle of its loads (resets section), on its own side of the area's edge, so the shape unit's copies stay in the area and release 1's outside it. Then, with DCO A's route locked (clocks section), ``flow/place_samplers.py`` moves each of the 12 first-stage phase-sampler flops of every chip to a free flop site within four tiles of the write pointer flop that drives it, passing over sites whose slice or tile does not accept the flop's clock, clock edge, enable or reset (capture section). nextpnr places a flop in a logic tile only where every flop of the tile shares its clock net, clock edge and reset, so the pointer's own tile takes no sampler flop and each of the four sampling phases needs tiles of its own. Each site is ranked by the fastest path from the pointer's output over the wires that DCO A's route leaves free. For every delay that one of the chip's flops can reach, the step assigns the chip's 12 flops, the flop with the fewest legal sites left first, each to its legal site nearest that delay, and the chip takes the assignment whose fastest paths spread least, then the one whose slowest path is fastest, because half the spread of the pointer's arrival counts in the sampling uncertainty d. The step keeps to the flop's side of the area's edge and writes ``samplers.tsv`` beside the run. When no assignment places all 12 flops of a chip, they keep the placer's sites, which were legal. Then ``flow/sampler_routes.py`` routes the three pointer nets of every chip, the sampler flops of all nine nets first and then every other sink, each on the fastest free path from the part of its net already routed, and locks them; where a sampler's route lies more than 30 ps from the middle of its chip's twelve (two nets can need one fast wire), the step tries the flop on up to six other valid sites nearest that middle, up to six times a chip, and keeps the site that gives the chip the smallest spread, writing each move to ``sampler_moves.tsv``; so the router leaves them as they are and the routed delays are the ones the step chose; it writes ``sampler_routes.tsv`` beside the run, and the round-trip budget fails a run whose pointer rows differ from it. The pointer flops stay where the placer put them, because each is packed with the LUT that feeds it and the top pointer bit also addresses the elastic buffer's writes.

The units are not held in their parts. An option that held every unit in the part the derivation gives it never found a legal placement (r14, seeds 1 and 2, a write DMA cell in the bottom band's share), and the routed runs show why: in r16 the placer put most of the muon unit and the event store in the two inner strips and spread the triggers over the left strip and the bottom band, so the parts hold the load that the derivation expects only in sum. The option was removed, and each run record gives the occupancy of every part as placed.

.. list-table:: Commands
   :header-rows: 1

   * - command
     - result
   * - ``python3 flow/floorplan_derive.py --record RECORD --write flow/floorplan_regions.py``
     - derives both shapes, prints the comparison, parts and crossings, writes the chosen shape
   * - ``python3 flow/floorplan_derive.py --check flow/floorplan_regions.py``
     - fails when the regions file differs from a fresh derivation from its own inputs
   * - ``make pnr-release2 SEED=n``, ``make pnr-release2-seeds``
     - synthesizes release 2 into ``build/release2/synth``, routes it into ``build/release2/pnr/seedn`` with the options of ``flow/pnr_options.txt`` and prints its utilisation
   * - ``python3 scripts/ring_utilisation.py --release 1|2 RUN``
     - prints the use of every part, of the area and of each band, and the fmax of every clock, and fails when a release-1 cell lies in the area, a shape-unit cell outside it, or the run is of the other release
   * - ``python3 scripts/placement_png.py RUN/placement.tsv PNG``
     - draws the placement with the area, the parts and the bands outlined

The constraints test runs the regions check and the utilisation check on ``tests/cases/floorplan``, where the placements of release 1 and release 2 must pass, and a release-1 cell in the area, a shape-unit cell outside it, a run judged as the other release and a run without its region record must fail.

Sign-off builds
---------------

The floorplan is judged by sign-off on two builds, release 1 with the area reserved and release 2 with the shape unit in it, each on the committed seed and at least one of three others, with every clock and hold met and every seed placed. ``make release`` runs both and ``scripts/release_summary.py`` judges them. Until release 2 was built, the second build was the trial build named above, and the rounds below judged it. Both builds sign off in r12 and again in r14, on all four seeds, after the logic-depth round cut every clk_sys register input of the named groups to five LUT levels or fewer; in r14 no clk_sys input of the full netlist is deeper than five. The figures and the worst paths of each round are in the run records: r09 (the first round with the bands), r10 (the replicated copies kept apart), r11 (the round that showed depth, not distance, as the limit), r12 (the logic-depth round), r14 and r16 (the closing rounds). In r16 release 1 signs off on all four seeds and the trial on the committed seed and two of three others, its seed 3 stopping at the placer's legalisation attempt limit. The first runs of this shape, made before the filter's out-of-context record existed, compared the two shapes on seed 1 only: release 1 reached 100.35 MHz with bands one row taller than these and 106.17 MHz with the block (columns 22 to 115, rows 34 to 58), and the block needed 1,331 s of routing against 158 s.

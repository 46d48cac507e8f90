Resets
------

Every clock domain has its own reset, asserted asynchronously and released synchronously to its clock by a three-flop synchronizer. A reset of one domain alone never corrupts data in another domain. Both ends of every asynchronous FIFO, toggle pair and request/acknowledge handshake are reset together, so a crossing never holds a half-transferred item after either side resets, and its reader stays empty until the writer has left reset.

.. list-table:: Reset sources
   :header-rows: 1

   * - Domain
     - Asserted by
     - Released
   * - clk_bus
     - bus_reset_n low, or PLL0 out of lock
     - three clk_bus edges after both are inactive
   * - clk_sys
     - PLL0 out of lock, or COMMAND.RESET_SYS
     - three clk_sys edges after both are inactive
   * - clk_sdram
     - PLL0 out of lock, or COMMAND.RESET_SDRAM
     - three clk_sdram edges after both are inactive
   * - clk_aux
     - clk_aux absent, as seen by the clock monitor in clk_sys, or clk_sys in reset
     - after clk_aux has been present for STABLE_TIME clk_sys cycles and clk_sys is out of reset
   * - clk_adc[k]
     - PLL k+1 out of lock. The frequency window does not reset clk_adc[k], because it is watched in clk_sys.
     - three clk_adc[k] edges after PLL k+1 locks. The chip stays dead in clk_sys until lock and frequency have been good for STABLE_TIME clk_sys cycles, and it is then trained.

COMMAND.RESET_SYS and COMMAND.RESET_SDRAM hold their domain in reset for 16 clk_bus cycles.

Reset distribution
~~~~~~~~~~~~~~~~~~

The synchronizer of clk_sys, clk_sdram and clk_bus keeps its first flop once, replicates its second flop for each of four parts of the device and its third flop for each unit, so every unit has a registered copy of its domain's reset of its own. All copies assert together with the asynchronous source and release on the same edge, three edges after it, so the release order of the units is that of the domain. The auxiliary reset is built the same way inside the auxiliary capture, with one copy for the crossing's write side, one for the PPS window logic and one for the bus side. The clk_adc resets stay inside each chip's capture.

The placer puts a flop that drives a whole unit from one input beside that input, which is the shared flop it copies, so a copy's route to a distant unit took 4 to 6 ns in r16. Before routing, ``flow/place_copies.py`` moves every copy to the free flop site nearest the centre of its loads' bounding box, outside the reserved area, and then every second-stage flop to the centre of its copies. The path from a second-stage flop to a copy is a single route between two flops, with the whole period for it. The script writes every move to ``copies.tsv`` beside the run.

.. list-table:: Reset of one domain alone
   :header-rows: 1

   * - Domain
     - Data in flight
     - Ports meanwhile
     - On release
   * - clk_bus
     - A bus access in progress is abandoned. The configuration registers return to their reset values, and clk_sys and clk_aux keep the copies they hold until the next APPLY.
     - bus_ad released, bus_wait_n high, bus_irq_n high, flash_cs_n high.
     - The first access after release is served normally.
   * - clk_sys
     - Samples in the capture elastic buffers, the merge and trigger pipelines and the trace slots are discarded. A copy that the write DMA has begun completes and its event is written. Every other claimed event is dropped, counted in DROPPED_BY_RESET and in the lost field of the next event header, with the link reset flag, by the rule of the event store section (Lost events). The auxiliary samples that left the FIFO before the reset or during it are discarded as well, and none of them is the auxiliary reference or a trace sample of a later event. TRIGGER_COUNT, LOST_COUNT, HOLDOFF_COUNT and SHAPE_COUNT are cleared to 0, as are the PPS counters and DROPPED_BY_RESET.
     - trig_out low. A status read of 0x1xx returns 0xDEAD with ACCESS_ERROR within 64 clk_bus cycles.
     - clk_sys requests a full configuration copy and keeps every trigger off until it has arrived. The chips are retrained, because the elastic buffer offsets were lost. The auxiliary domain, whose only consumer is clk_sys, is reset with it and its PPS window starts unlocked, and clk_sys sees it unlocked (AUX_STATUS bit 0 clear) until the first auxiliary sample after the reset, even while clk_aux is stopped. An event whose reference cycle comes before the first auxiliary sample after the reset has no auxiliary sample, as the trigger section states (Event fields set by the trigger). The four trigger counters read 0 from the first access after the release until their first count after it.
   * - clk_sdram
     - The write DMA and read DMA stop, and a copy in progress is abandoned. Every claimed event that is not written is dropped and counted in DROPPED_BY_RESET and in the lost field of the next event header by the same rule. The ring is empty after release and event numbering restarts at 0. The readout FIFO is emptied with both its sides.
     - Every read of the event data port returns STREAM_SDRAM_RESET (0x5A02) without wait. A status read of 0x2xx returns 0xDEAD with ACCESS_ERROR.
     - The controller closes every row with PRECHARGE all and repeats the refreshes and the mode register load without the power-up wait, as the SDRAM controller section states, then event copying resumes.
   * - clk_aux
     - The auxiliary FIFO is emptied on both sides. The auxiliary channels are marked dead, read as 0 with the dead bit, and leave every trigger.
     - A status read of 0x3xx returns 0xDEAD with ACCESS_ERROR.
     - The auxiliary PPS window starts unlocked. The window counter is held until the FIFO's reset handshake has ended and one write edge more, and the first sample written after it carries count 0. Samples rejoin when the FIFO delivers its first word.
   * - clk_adc[k]
     - The chip's elastic buffer is abandoned and its two channels are dead.
     - The other chips' channels keep triggering.
     - The chip is retrained and rejoins at a sample boundary with the same L_CAP.

An auxiliary sample from before a clk_sys reset is never the auxiliary reference of an event taken after it. The reset restarts the auxiliary window unlocked with its count at 0, and the auxiliary domain leaves reset 256 + STABLE_TIME clk_sys cycles or more after clk_sys does. A sample from before the reset would therefore carry a count of the old window and lie the whole reset, and up to that time again, before the trigger. The clk_sys counters restart with their domain, as DROPPED_BY_RESET does, so that no count mixes triggers from before and after a reset. The first event after the reset carries the link reset flag (word 4 bit 14).

  `define CROSS_FIFO dut_store.u_stream
  `define CROSS_WRITER_RESET `CROSS_FIFO.stopped
  `define CROSS_FULL `CROSS_FIFO.full
  `define CROSS_PULSE_SEEN dut_store.u_load.pulse_dst
  `define CROSS_READY_SYNC dut_store.u_ready_sync.q
  `define CROSS_FIFO_WRITE (`CROSS_FIFO.wen && !`CROSS_FIFO.full)
  `define CROSS_FIFO_LAST `CROSS_FIFO.wdata[54]
  `define CROSS_FIFO_ENTRY(p) `CROSS_FIFO.wdata[18 * (p) +: 18]

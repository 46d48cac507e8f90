# r13: full-length run at 1,000 events a second, ring wrapped

Commit 1e48131 (the RTL of r12). `tb/top/run.sh rate` (`TBTOP_THREADS=1`), the list's `rate_run +rate_ms=2150 +timeout_us=2400000`, in the rate build described in r07 and in the verification section: the ADC capture is replaced by a stub and its outputs forced with the forwarded-edge samples, everything from the capture outputs on is the real RTL, the auxiliary channels are real, and the model takes each slot's release from the design. Poisson triggers average 1,000 a second, 80% photomultiplier coincidences and 20% auxiliary pulses, TRACE_LEN 2,048 and PRETRIG_LEN 640 on all eight channels. The controller model reads every event in order over the bus in bursts, requests an event between 2 and 1,000 behind the last written after every eighth event and one more than 1,100 behind after every sixteenth once 1,200 are written, and compares every stream word for word with the reference model; `trig_out` is compared with the model in every cycle.

The run took 10,527 s of wall time (2 h 55 min, 205.7 us simulated a second, one thread), with synthesis, place-and-route rounds, a coverage run and the CI list running beside it for part of the time.

## Results

```
rate result: window 2150.053 ms, triggers planned 2161 (443 auxiliary), accepted 2161, holdoff 0
rate result: events written 2161, ring wraps 1, lost 0 (model 0), loss ratio 0.00e+00
rate result: sequential reads 2161 complete, 0 failed; inside requests 270 of 270 complete; outside requests 61 of 61 refused
rate result: events compared 2431, failed 0, port words 39912219
rate result: write 33.00 MB/s, read 37.13 MB/s, bus selected 48.5% of 86002138 cycles
rate result: capture view 200000 cycles compared, 0 differ
rate result: free slots at accept 0:0 1:1 2:22 3:252 4:1886
rate result: copies 2161, mean 99.7 us, longest 120.9 us; sdram copy 10.0%, read 46.3% of cycles
rate result: data port time-outs 1
rate result: longest request to first word 0.47 us, to first header word 1.82 us (event 500)
PASS rate_run
```

| figure | value |
|---|---|
| simulated window, wall time | 2,150.05 ms, 10,527 s |
| triggers planned (auxiliary), accepted, events written | 2,161 (443), 2,161, 2,161 |
| ring wraps (2,044 records) | 1 |
| slot losses (LOST_COUNT, model) | 0, 0, against the specification's 1e-4 a trigger |
| free slots at each accept: 0, 1, 2, 3, 4 | 0, 1, 22, 252, 1,886 |
| write DMA copies, mean and longest | 2,161, 99.7 us, 120.9 us |
| write rate, read rate | 33.00 MB/s, 37.13 MB/s |
| bus selected (cs_n low) | 48.5% of 86,002,138 clk_bus cycles |
| SDRAM cycles in copies, in reads | 10.0%, 46.3% |
| events read in order | 2,161 complete, 0 failed |
| requests inside the latest 1,024 | 270 of 270 complete |
| requests outside the latest 1,024 | 61 of 61 refused |
| streams compared with the model | 2,431, 0 failed |
| longest request to first word, to first header word | 0.47 us, 1.82 us (event 500) |
| data port time-outs | 1, the bring-up drain of the empty port |
| capture view against the forwarded-edge samples | 200,000 cycles, 0 differ |

r07's one disagreement (event 235, header word 24) does not recur: the model now claims with the design's offsets and releases each slot when the design does. No trigger was lost and one trigger found a single free slot. About 2,000 triggers cannot measure a loss rate near the specification's 1e-4 (0.1 losses expected at the derived 4.6e-5), so the figure that counts stays the event-store derivation, and the run shows its inputs: the copy time, within the derivation's 132.8 us, and the free slots at each accept.

## Not checked

- The RTL after 1e48131: the capture changes, the slot manager's registered fill room and the staging RAM's `no_rw_check` of r14 were not run at this length. Of these only the last two are in the rate build; on the RTL of r14 (commit dcd9e16) `run.sh rate_check` and the three slot-release tests of `run.sh rate_directed` pass, and the CI and full lists pass.
- Capture and training, which the rate build bypasses (covered by the CI list and the capture unit tests).
- A PPS period of one real second; the testbench's second is 12,000 cycles.

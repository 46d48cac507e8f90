# r17: the full-length run on the RTL of r16

Commit 989277f, the RTL of the closing place-and-route round r16. `make full-run` ran the rate check, the three slot-release tests of `rate_directed` and the list's `rate_run +rate_ms=2150 +timeout_us=2400000` in the rate build, with the same stimulus seed, build and checks as r13 (method and rate build described there and in the verification section). The run was started at the commit's build and ran on one thread, beside synthesis, place and route, the coverage and four-state runs, the gate-level build and a clean-clone CI run for its first hour.

## Results

```
PASS rate_run +rate_ms=0.4 +rate_hz=10000 +timeout_us=2000
PASS rate_run_claim_sweep_pmt +timeout_us=20000
PASS rate_run_claim_sweep_aux +timeout_us=40000
PASS rate_run_aux_history +timeout_us=4000
rate result: window 2150.053 ms, triggers planned 2161 (443 auxiliary), accepted 2161, holdoff 0
rate result: events written 2161, ring wraps 1, lost 0 (model 0), loss ratio 0.00e+00
rate result: sequential reads 2161 complete, 0 failed; inside requests 270 of 270 complete; outside requests 61 of 61 refused
rate result: events compared 2431, failed 0, port words 39912219
rate result: write 33.00 MB/s, read 37.13 MB/s, bus selected 48.5% of 86002138 cycles
rate result: free slots at accept 0:0 1:1 2:22 3:252 4:1886
rate result: copies 2161, mean 99.7 us, longest 120.9 us; sdram copy 10.0%, read 46.3% of cycles
rate result: longest request to first word 0.47 us, to first header word 1.82 us (event 500)
PASS rate_run
- Verilator: $finish at 2s; walltime 9607.416 s; speed 224.197 us/s
```

| figure | r13, commit 1e48131 | r17, commit 989277f |
|---|---|---|
| simulated window, wall time | 2,150.05 ms, 10,527 s | 2,150.05 ms, 9,607 s |
| triggers (auxiliary), events written, ring wraps | 2,161 (443), 2,161, 1 | 2,161 (443), 2,161, 1 |
| slot losses (LOST_COUNT, model) | 0, 0 | 0, 0 |
| write DMA copies, mean and longest | 99.7 us, 120.9 us | 99.7 us, 120.9 us |
| write rate, read rate, bus selected | 33.00 MB/s, 37.13 MB/s, 48.5% | the same |
| streams compared with the model | 2,431, 0 failed | 2,431, 0 failed |
| inside and outside requests | 270 of 270 complete, 61 of 61 refused | the same |
| longest request to first word, to first header word | 0.47 us, 1.82 us | 0.47 us, 1.82 us |

Every event-level figure equals r13's. The RTL changes between the two commits keep the cycles of every transfer outside a reset (the registered fill room and the staging RAM without collision logic of r14, the write DMA's look-ahead address from `wr_open` of r16), or act where this run does not go (the PPS window's limit at 2^27 and its latch on a first edge, the capture changes that the rate build bypasses), so an equal result on the same stimulus is what the design predicts. The data port time-out is the bring-up drain of the empty port, as in r13.

## Not checked

- Capture and training, which the rate build bypasses (covered by the CI list and the capture unit tests).
- A PPS period of one real second; the testbench's second is 12,000 cycles.
- A loss rate near the specification's 1e-4, which about 2,000 triggers cannot measure; the event-store derivation stays the figure.

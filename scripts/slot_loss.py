#!/usr/bin/env python3
"""Chance that a trigger finds no claimable trace slot, for Poisson triggers
and one write DMA that copies full slots in claim order.

A slot is busy from its claim for the post-trigger time, then waits for the
write DMA, is copied, and then refills its pre-trigger history before it can be
claimed again. The copy time follows from the DMA's own data rate and the
SDRAM time left to it after refresh and read bursts.
"""

import argparse
import math
import random


def sdram_copy_time(args):
    """Copy time of one event in seconds, and the write share used."""
    cycle = 1.0 / args.sdram_hz
    words = args.channels * args.trace_len // 2 + args.header_words
    bursts = math.ceil(words / args.burst_words)

    # one write burst, ACTIVE to the next ACTIVE: tRCD, the words, tWR after the last one, tRP
    burst_cycles = args.trcd + args.burst_words - 1 + args.twr + args.trp
    refresh_share = args.refresh_cycles / args.refresh_interval
    burst_throughput = 4 * args.sdram_hz * args.burst_words / burst_cycles * (1.0 - refresh_share)

    # the lower of the burst estimate and the usable figure, less the read DMA at the event rate
    throughput = min(burst_throughput, args.usable)
    read_load = args.rate * words * 4
    write_share = (throughput - read_load) / (4 * args.sdram_hz)
    controller_time = words * 4 / (throughput - read_load)

    # the DMA also cannot go faster than it reads samples out of the slot RAM
    source_time = words / args.source_words_per_cycle * cycle
    return max(controller_time, source_time), write_share, controller_time, source_time, burst_throughput


def simulate(args, copy_time, post_time, refill_time):
    rng = random.Random(args.seed)
    free_at = [0.0] * args.slots
    dma_free = 0.0
    t = 0.0
    lost = 0
    for _ in range(args.triggers):
        t += rng.expovariate(args.rate)
        best = None
        for i in range(args.slots):
            if free_at[i] <= t:
                best = i
                break
        if best is None:
            lost += 1
            continue
        handed = t + post_time
        start = handed if handed > dma_free else dma_free
        dma_free = start + copy_time
        free_at[best] = dma_free + refill_time
    return lost


def window_estimate(rate, busy, slots):
    """Chance of at least `slots` further arrivals within one busy time."""
    mean = rate * busy
    below = sum(math.exp(-mean) * mean ** k / math.factorial(k) for k in range(slots))
    return 1.0 - below


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--rate", type=float, default=1000.0, help="triggers per second")
    parser.add_argument("--slots", type=int, default=4)
    parser.add_argument("--channels", type=int, default=8)
    parser.add_argument("--trace-len", type=int, default=2048)
    parser.add_argument("--header-words", type=int, default=16, help="32-bit words")
    parser.add_argument("--post-pmt", type=float, default=2047 / 120e6, help="seconds")
    parser.add_argument("--post-aux", type=float, default=2047 / 100e6, help="seconds")
    parser.add_argument("--refill", type=float, default=2047 / 100e6,
                        help="seconds, PRETRIG_LEN + L_TRIG samples and PRETRIG_LEN aux samples")
    parser.add_argument("--sdram-hz", type=float, default=100e6)
    parser.add_argument("--burst-words", type=int, default=128)
    parser.add_argument("--usable", type=float, default=280e6, help="usable SDRAM bytes per second")
    parser.add_argument("--trcd", type=int, default=2)
    parser.add_argument("--twr", type=int, default=2)
    parser.add_argument("--trp", type=int, default=2)
    parser.add_argument("--refresh-cycles", type=int, default=8, help="cycles a refresh takes from the controller")
    parser.add_argument("--refresh-interval", type=int, default=750, help="cycles between refresh requests")
    parser.add_argument("--source-words-per-cycle", type=float, default=1.0,
                        help="32-bit words the DMA reads from the slot RAM per cycle")
    parser.add_argument("--triggers", type=int, default=20_000_000)
    parser.add_argument("--seed", type=int, default=12345)
    args = parser.parse_args()

    copy_time, write_share, controller_time, source_time, burst_throughput = sdram_copy_time(args)
    post_time = max(args.post_pmt, args.post_aux)
    busy = post_time + copy_time + args.refill

    print(f"burst throughput estimate     {burst_throughput / 1e6:.1f} MB/s")
    print(f"write share of the SDRAM      {write_share:.3f}")
    print(f"copy time at that share       {controller_time * 1e6:.1f} us")
    print(f"copy time at the slot read    {source_time * 1e6:.1f} us")
    print(f"copy time used                {copy_time * 1e6:.1f} us")
    print(f"post-trigger time             {post_time * 1e6:.2f} us")
    print(f"refill time                   {args.refill * 1e6:.2f} us")
    print(f"slot busy without waiting     {busy * 1e6:.1f} us")
    print(f"window estimate               {window_estimate(args.rate, busy, args.slots):.3e}")

    lost = simulate(args, copy_time, post_time, args.refill)
    p = lost / args.triggers
    sigma = math.sqrt(lost) / args.triggers
    print(f"monte carlo, seed {args.seed}       {lost} of {args.triggers} lost, "
          f"{p:.3e} +- {sigma:.1e}")


if __name__ == "__main__":
    main()

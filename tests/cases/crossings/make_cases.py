#!/usr/bin/env python3
"""Writes the crossings check's cases: a routed report, its drivers and the expected output."""
import json
import os


def end(cell, port, clock, delay=1.0):
    return {"cell": cell, "port": port, "event": f"posedge {clock}", "delay": [0.5, delay]}


def net(name, clock, ends):
    return {"net": name, "driver": name + "_drv", "port": "Q", "event": f"posedge {clock}", "endpoints": ends}


def flop(name):
    return f"{name}\t{name}_TRELLIS_FF_Q\tTRELLIS_FF\tQ"


def lut(name, initval, inputs):
    return "\t".join([name, name + "_LUT4_Z", "TRELLIS_COMB", "F", "LOGIC", initval] + inputs)


# INITVAL is written from row 15 down to row 0, a row being D C B A
INVERT_D = "0000000011111111"
OR_A_B = "1110111011101110"

clean_nets = [
    net("status_valid", "clk_sys", [end("bus.status_sync.sync_meta[0]", "M", "clk_bus")]),
    net("copy_ready_n", "clk_sys", [end("bus.copy_sync.sync_meta[0]", "M", "clk_bus")]),
    net("sys_arst", "clk_bus", [end("clock.sys_reset.sync_reset[0]", "LSR", "clk_sys")]),
    net("word", "clk_sys", [end("bus.event_xfer.xfer_data[3]", "M", "clk_bus", 3.0)]),
]
clean_drivers = [
    flop("status_valid"), flop("copy_ready"), flop("reset_request"), flop("word"),
    lut("copy_ready_n", INVERT_D, ["D=copy_ready", "A=$PACKER_VCC_NET"]),
    lut("sys_arst", OR_A_B, ["A=reset_request", "B=pll_locked_n"]),
]


def sync_net(name, source):
    return net(name, source, [end(f"bus.{name}_sync.sync_meta[0]", "M", "clk_bus")])


cases = {
    "clean": (clean_nets, clean_drivers,
              ["status 0", "reset gate: sys_arst, LUT of 2 inputs (reset_request pll_locked_n)"]),
    "two_input_lut": (clean_nets + [sync_net("either_valid", "clk_sys")],
                      clean_drivers + [flop("valid_a"), flop("valid_b"),
                                       lut("either_valid", OR_A_B, ["A=valid_a", "B=valid_b"])],
                      ["status 1", "glitch-prone driver: clk_sys -> clk_bus either_valid, LUT of 2 inputs (valid_a valid_b)"]),
    "carry_driver": (clean_nets + [sync_net("level_low", "clk_sys")],
                     clean_drivers + ["level_low\tlevel_low_CCU2C\tTRELLIS_COMB\tF\tCCU2\t0110011010101010\tA=level_0\tFCI=carry_in"],
                     ["status 1", "glitch-prone driver: clk_sys -> clk_bus level_low, driven by a carry or RAM cell"]),
    "lut_of_lut": (clean_nets + [sync_net("alive", "clk_aux")],
                   clean_drivers + [lut("alive", INVERT_D, ["D=dead_any"]),
                                    lut("dead_any", OR_A_B, ["A=dead_a", "B=dead_b"])],
                   ["status 1", "glitch-prone driver: clk_aux -> clk_bus alive, LUT of dead_any, which no flop drives"]),
    "unsynchronized": (clean_nets + [net("count_bit", "clk_sys", [end("bus.status_q[4]", "M", "clk_bus")])],
                       clean_drivers + [flop("count_bit")],
                       ["status 1", "unsynchronized: clk_sys -> clk_bus count_bit -> bus.status_q[4]"]),
    "slow_route": ([net("status_valid", "clk_sys", [end("bus.status_sync.sync_meta[0]", "M", "clk_bus", 26.0)])],
                   [flop("status_valid")], ["status 1", "EXCEEDS"]),
    "missing_driver": (clean_nets, clean_drivers[1:],
                       ["status 1", "glitch-prone driver: clk_sys -> clk_bus status_valid, no driver recorded"]),
    "unparsed_driver": (clean_nets, clean_drivers + ["broken line"], ["status 1", "cannot be parsed"]),
    "no_drivers": (clean_nets, None, ["status 1", "drivers.tsv is missing"]),
    "no_net_timings": (None, clean_drivers, ["status 1", "report has no detailed net timings"]),
}

os.chdir(os.path.dirname(os.path.abspath(__file__)))
for name, (nets, drivers, expect) in cases.items():
    os.makedirs(name, exist_ok=True)
    report = {"fmax": {}} if nets is None else {"fmax": {}, "detailed_net_timings": nets}
    with open(f"{name}/report.json", "w") as f:
        json.dump(report, f, indent=1)
        f.write("\n")
    if drivers is not None:
        with open(f"{name}/drivers.tsv", "w") as f:
            f.write("\n".join(drivers) + "\n")
    with open(f"{name}/expect", "w") as f:
        f.write("\n".join(expect) + "\n")

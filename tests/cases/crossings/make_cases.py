#!/usr/bin/env python3
"""Writes the crossings check's cases: a routed report, its drivers and the expected output."""
import json
import os


def end(cell, port, clock, delay=1.0, count=1):
    event = "<async>" if clock is None else f"posedge {clock}"
    return [{"cell": cell, "port": port, "event": event, "delay": [0.5, delay - 0.1 * index]} for index in range(count)]


def net(name, clock, ends):
    event = "<async>" if clock is None else f"posedge {clock}"
    return {"net": name, "driver": name + "_drv", "port": "Q", "event": event,
            "endpoints": [entry for group in ends for entry in group]}


def flop(name):
    return f"{name}\t{name}_TRELLIS_FF_Q\tTRELLIS_FF\tQ"


def lut(name, initval, inputs):
    return "\t".join([name, name + "_LUT4_Z", "TRELLIS_COMB", "F", "LOGIC", initval] + inputs)


# INITVAL is written from row 15 down to row 0, a row being D C B A
INVERT_D = "0000000011111111"
OR_A_B = "1110111011101110"
MUX_C = "1100101011001010"


def toggle(name, clock):
    """A flop that toggles, so that the report gives its clock."""
    return ([net(f"{name}_next", clock, [end(f"{name}_TRELLIS_FF_Q", "DI", clock)])],
            [flop(name), lut(f"{name}_next", INVERT_D, [f"D={name}"])])


def toggles(*pairs):
    nets, drivers = [], []
    for name, clock in pairs:
        more_nets, more_drivers = toggle(name, clock)
        nets += more_nets
        drivers += more_drivers
    return nets, drivers


def pll_lock(name):
    return [f"{name}\tpll0\tEHXPLLL\tLOCK"]


source_nets, source_drivers = toggles(("copy_ready", "clk_sys"), ("reset_request", "clk_bus"), ("read_select", "clk_sdram"))
clean_nets = source_nets + [
    net("status_valid", "clk_sys", [end("bus.status_sync.sync_meta[0]", "M", "clk_bus")]),
    net("copy_ready_n", "clk_sys", [end("bus.copy_sync.sync_meta[0]", "M", "clk_bus")]),
    net("sys_arst", "clk_bus", [end("clock.sys_reset.sync_reset[0]", "LSR", "clk_sys")]),
    net("word", "clk_sys", [end("bus.event_xfer.xfer_data[3]", "M", "clk_bus", 10.0)]),
    net("level", "clk_bus", [end("sys.level_sync.sync_meta[0]", "M", "clk_sys", 8.0)]),
    # a clk_sdram register that also takes a pad: no crossing
    net("read_gate", "clk_sdram", [end("store.read_data[0]", "DI", "clk_sdram", count=2)]),
]
clean_drivers = source_drivers + pll_lock("pll_locked") + [
    flop("status_valid"), flop("word"), flop("level"),
    lut("copy_ready_n", INVERT_D, ["D=copy_ready", "A=$PACKER_VCC_NET"]),
    lut("pll_locked_n", INVERT_D, ["D=pll_locked"]),
    lut("sys_arst", OR_A_B, ["A=reset_request", "B=pll_locked_n"]),
    "sdram_ready\tsdram_ready$tr_io\tTRELLIS_IO\tO",
    lut("read_gate", OR_A_B, ["A=read_select", "B=sdram_ready"]),
]


def sync_net(name, source):
    return net(name, source, [end(f"bus.{name}_sync.sync_meta[0]", "M", "clk_bus")])


# the torn read: a clk_sys count and clk_sdram logic meet in one LUT in front of a clk_sdram
# register, and nextpnr names the net after its clk_sdram launch
two_launch_nets, two_launch_drivers = toggles(("dropped_total[3]", "clk_sys"), ("status_word[3]", "clk_sdram"))
two_launch_nets += [net("read_mux[3]", "clk_sdram", [end("store.status.read_data[3]", "DI", "clk_sdram", 4.0, count=2)])]
two_launch_drivers += [lut("read_mux[3]", MUX_C, ["A=dropped_total[3]", "B=status_word[3]", "C=read_select"])]



def ram_read(name, address, write_clock):
    return "\t".join([name, name + "$DPRAM_COMB0", "TRELLIS_COMB", "F", "DPRAM", "0" * 16,
                      f"A={address}", f"WCK=$glbnet${write_clock}", f"WD={name}_write"])


# a FIFO word in distributed RAM, written in clk_sys and addressed in clk_bus; nextpnr
# times only its address
fifo_nets, fifo_drivers = toggles(("read_address", "clk_bus"), ("write_address", "clk_sys"))
fifo_word = net("fifo_word", "clk_bus", [end("bus.fifo.xfer_rdata[0]", "DI", "clk_bus", 3.0)])
buffer_word = net("fifo_word", "clk_bus", [end("capture.align.history[0]", "DI", "clk_bus", 3.0)])
foreign_address = net("fifo_word", "clk_sys", [end("bus.fifo.xfer_rdata[0]", "DI", "clk_bus", 3.0)])



def buffer_ram(name, chip, address, write_clock):
    return "\t".join([name, f"capture.chip[{chip}].front.buffer.0.0$DPRAM_COMB0", "TRELLIS_COMB", "F", "DPRAM", "0" * 16,
                      f"A={address}", f"WCK=$glbnet${write_clock}", "WD=buffer_write"])


# a capture's elastic buffer, written in clk_adc0 and read at a clk_sys address, into its history
# register and through the slip multiplexer into its sample register
def elastic(delay, chip=0, address="capture.read_address", destination=0):
    nets, drivers = toggles((address, "clk_adc0" if address == "capture.write_address" else "clk_sys"),
                            ("capture.slip", "clk_sys"), ("capture.history_1", "clk_sys"))
    align = f"capture.chip[{destination}].align"
    nets += [net("capture.read_data[0]", "clk_sys", [end(f"{align}.history_1_TRELLIS_FF_Q", "DI", "clk_sys", 2.0)]),
             net("capture.word[0]", "clk_sys", [end(f"{align}.sample_TRELLIS_FF_Q", "M", "clk_sys", delay,
                                                    count=2 if address == "capture.write_address" else 1)])]
    drivers += [buffer_ram("capture.read_data[0]", chip, address, "clk_adc0"),
                lut("capture.word[0]", MUX_C, ["A=capture.read_data[0]", "B=capture.history_1", "C=capture.slip"])]
    return clean_nets + nets, clean_drivers + drivers


def netlist(drivers, names):
    """A synthesized netlist with every flop of the drivers and the given names of shape_last's output."""
    cells = {fields.split("\t")[1]: {"type": "TRELLIS_FF", "connections": {"Q": [index + 10]}}
             for index, fields in enumerate(drivers) if fields.split("\t")[2] == "TRELLIS_FF"}
    cells["shape_last_TRELLIS_FF_Q"] = {"type": "TRELLIS_FF", "connections": {"Q": [5]}}
    return {"modules": {"top": {"attributes": {"top": "00000000000000000000000000000001"}, "cells": cells,
                                "netnames": {name: {"bits": [5]} for name in names}}}}


# a FIFO word whose register synthesis names after the port that the FIFO's output feeds
alias_nets = clean_nets + fifo_nets + [net("fifo_word", "clk_bus", [end("shape_last_TRELLIS_FF_Q", "DI", "clk_bus", 3.0)])]
alias_drivers = clean_drivers + fifo_drivers + [ram_read("fifo_word", "read_address", "clk_sys")]
alias_names = ["shape_last", "bus.shape.stream.g_group[0].xfer_rdata", "bus.shape.stream.rdata"]
netlists = {
    "fifo_alias": netlist(alias_drivers, alias_names),
    "fifo_alias_other": netlist(alias_drivers, ["shape_last", "bus.shape.stream.rdata"]),
    "stale_netlist": netlist(alias_drivers[1:], alias_names),
}

cases = {
    "elastic_buffer": (*elastic(6.0), ["status 0", "clk_adc0     clk_sys      elastic       2     6.717     8.333  "
                                       "capture.word[0] -> capture.chip[0].align.sample_TRELLIS_FF_Q.M"]),
    "elastic_slow": (*elastic(7.7), ["status 1", "clk_adc0     clk_sys      elastic       2     8.417     8.333  "
                                     "capture.word[0] -> capture.chip[0].align.sample_TRELLIS_FF_Q.M  EXCEEDS"]),
    "elastic_other_capture": (*elastic(6.0, destination=1),
                              ["status 1", "unsynchronized: clk_adc0 -> clk_sys capture.word[0] -> capture.chip[1].align.sample_TRELLIS_FF_Q"]),
    "elastic_write_address": (*elastic(6.0, address="capture.write_address"),
                              ["status 1", "unsynchronized: clk_adc0 -> clk_sys capture.read_data[0] -> capture.chip[0].align.history_1_TRELLIS_FF_Q"]),
    "fifo_alias": (alias_nets, alias_drivers,
                   ["status 0", "synchronizer by net name: shape_last_TRELLIS_FF_Q as bus.shape.stream.g_group[0].xfer_rdata"]),
    "fifo_alias_other": (alias_nets, alias_drivers,
                         ["status 1", "unsynchronized: clk_sys -> clk_bus fifo_word -> shape_last_TRELLIS_FF_Q"]),
    "no_netlist": (alias_nets, alias_drivers,
                   ["status 1", "is missing, so no net name of a flop was read",
                    "unsynchronized: clk_sys -> clk_bus fifo_word -> shape_last_TRELLIS_FF_Q"]),
    "stale_netlist": (alias_nets, alias_drivers, ["status 1", "lacks 1 routed flops (copy_ready_TRELLIS_FF_Q, ...)"]),
    "clean": (clean_nets, clean_drivers,
              ["status 0",
               "reset gate: sys_arst, LUT of 2 inputs (reset_request pll_locked_n)",
               "clk_sys      clk_bus      other         1    10.000    25.000  word -> bus.event_xfer.xfer_data[3].M",
               "clk_bus      clk_sys      sync_meta     1     8.000     8.333  level -> sys.level_sync.sync_meta[0].M"]),
    "two_input_lut": (clean_nets + [sync_net("either_valid", "clk_sys")] + toggles(("valid_a", "clk_sys"), ("valid_b", "clk_sys"))[0],
                      clean_drivers + toggles(("valid_a", "clk_sys"), ("valid_b", "clk_sys"))[1]
                      + [lut("either_valid", OR_A_B, ["A=valid_a", "B=valid_b"])],
                      ["status 1", "glitch-prone driver: clk_sys -> clk_bus either_valid, LUT of 2 inputs (valid_a valid_b)"]),
    "carry_driver": (clean_nets + [sync_net("level_low", "clk_sys")] + toggles(("level_0", "clk_sys"), ("carry_in", "clk_sys"))[0],
                     clean_drivers + toggles(("level_0", "clk_sys"), ("carry_in", "clk_sys"))[1]
                     + ["level_low\tlevel_low_CCU2C\tTRELLIS_COMB\tF\tCCU2\t0110011010101010\tA=level_0\tFCI=carry_in"],
                     ["status 1", "glitch-prone driver: clk_sys -> clk_bus level_low, driven by a carry, mux or RAM output"]),
    "lut_of_lut": (clean_nets + [sync_net("alive", "clk_aux")] + toggles(("dead_a", "clk_aux"), ("dead_b", "clk_aux"))[0],
                   clean_drivers + toggles(("dead_a", "clk_aux"), ("dead_b", "clk_aux"))[1]
                   + [lut("alive", INVERT_D, ["D=dead_any"]), lut("dead_any", OR_A_B, ["A=dead_a", "B=dead_b"])],
                   ["status 1", "glitch-prone driver: clk_aux -> clk_bus alive, LUT of dead_any, which no flop drives"]),
    "unsynchronized": (clean_nets + [net("count_bit", "clk_sys", [end("bus.status_q[4]", "M", "clk_bus")])],
                       clean_drivers + [flop("count_bit")],
                       ["status 1", "unsynchronized: clk_sys -> clk_bus count_bit -> bus.status_q[4]"]),
    "two_launch_lut": (clean_nets + two_launch_nets, clean_drivers + two_launch_drivers,
                       ["status 1",
                        "clk_sys      clk_sdram    other         1     4.000    10.000  read_mux[3] -> store.status.read_data[3].DI (longest of 2 arrivals)",
                        "unsynchronized: clk_sys -> clk_sdram read_mux[3] -> store.status.read_data[3]",
                        "glitch-prone driver: clk_sys -> clk_sdram read_mux[3], LUT of 3 inputs (dropped_total[3] status_word[3] read_select)"]),
    "launch_count": (clean_nets + [{**two_launch_nets[-1], "endpoints": two_launch_nets[-1]["endpoints"][:1]}]
                     + two_launch_nets[:-1], clean_drivers + two_launch_drivers,
                     ["status 1", "launch count differs: read_mux[3] -> store.status.read_data[3].DI: 1 in the report, "
                      "2 from the netlist (posedge clk_sdram posedge clk_sys)"]),
    "unknown_clock": (clean_nets + [net("total_or", "clk_sys", [end("bus.total_sync.sync_meta[0]", "M", "clk_bus")])],
                      clean_drivers + [flop("total_a"), lut("total_or", INVERT_D, ["D=total_a"])],
                      ["status 1", "launch not found: total_or, through total_a (TRELLIS_FF.Q, clock not found in the report)"]),
    "slow_first_stage": (clean_nets + [net("pointer[2]", "clk_sys", [end("bus.fifo.sync_meta[2]", "M", "clk_bus", 9.0)])],
                         clean_drivers + [flop("pointer[2]")],
                         ["status 1", "clk_sys      clk_bus      sync_meta     3     9.000     8.333  pointer[2] -> bus.fifo.sync_meta[2].M  EXCEEDS"]),
    "fifo_word": (clean_nets + fifo_nets + [fifo_word], clean_drivers + fifo_drivers + [ram_read("fifo_word", "read_address", "clk_sys")],
                  ["status 0", "clk_sys      clk_bus      other         2    10.000    25.000"]),
    "fifo_two_words": (clean_nets + fifo_nets + toggles(("read_high", "clk_bus"))[0]
                       + [net("fifo_pick", "clk_bus", [end("bus.fifo.xfer_rdata[1]", "DI", "clk_bus", 3.0, count=1)])],
                       clean_drivers + fifo_drivers + toggles(("read_high", "clk_bus"))[1]
                       + [ram_read("fifo_low", "read_address", "clk_sys"), ram_read("fifo_high", "read_address", "clk_sys"),
                          lut("fifo_pick", MUX_C, ["A=fifo_low", "B=fifo_high", "C=read_high"])],
                       ["status 0", "clk_sys      clk_bus      other         2    10.000    25.000"]),
    "buffer_word": (clean_nets + fifo_nets + [buffer_word], clean_drivers + fifo_drivers + [ram_read("fifo_word", "read_address", "clk_sys")],
                    ["status 1", "unsynchronized: clk_sys -> clk_bus fifo_word -> capture.align.history[0]",
                     "glitch-prone driver: clk_sys -> clk_bus fifo_word, driven by a carry, mux or RAM output"]),
    "foreign_address": (clean_nets + fifo_nets + [foreign_address], clean_drivers + fifo_drivers + [ram_read("fifo_word", "write_address", "clk_sys")],
                        ["status 1", "glitch-prone driver: clk_sys -> clk_bus fifo_word, driven by a carry, mux or RAM output"]),
    "slow_route": ([net("status_valid", "clk_sys", [end("bus.status_sync.sync_meta[0]", "M", "clk_bus", 26.0)])],
                   [flop("status_valid")], ["status 1", "EXCEEDS"]),
    "missing_driver": (clean_nets, [line for line in clean_drivers if not line.startswith("status_valid\t")],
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
    if name in netlists:
        with open(f"{name}/netlist.json", "w") as f:
            json.dump(netlists[name], f, indent=1)
            f.write("\n")
    with open(f"{name}/expect", "w") as f:
        f.write("\n".join(expect) + "\n")

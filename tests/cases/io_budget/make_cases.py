#!/usr/bin/env python3
import json
import os
import shutil
import sys

run = sys.argv[1]
here = os.path.dirname(os.path.abspath(__file__))
good = os.path.join(here, "good")
os.makedirs(good, exist_ok=True)

# the routed delays as written, and only the log lines and net timings that the budget reads
shutil.copy(os.path.join(run, "io_delays.tsv"), good)
shutil.copy(os.path.join(run, "dco_route.tsv"), good)
lines = open(os.path.join(run, "pnr.log")).read().splitlines()
after = lines[lines.index("Info: Routing complete."):]
kept = ["Info: Routing complete."] + [line for line in after if line.startswith("Info: Max frequency for clock")]
with open(os.path.join(good, "pnr.log"), "w") as f:
    f.write("\n".join(kept + ["Info: Program finished normally."]) + "\n")
nets = {line.split("\t")[5] for line in open(os.path.join(run, "io_delays.tsv")).read().splitlines()[1:]}
report = json.load(open(os.path.join(run, "report.json")))
timings = [net for net in report["detailed_net_timings"] if net["net"] in nets]
with open(os.path.join(good, "report.json"), "w") as f:
    json.dump({"detailed_net_timings": timings}, f, indent=0)
with open(os.path.join(good, "expect"), "w") as f:
    f.write("status 0\n.. list-table:: Host bus against bus_clk\nWorst margin of each budget\n")


def variant(name, expect, edit=None, drop=None, timing=None, status=1,
            files=("io_delays.tsv", "pnr.log", "report.json")):
    folder = os.path.join(here, name)
    os.makedirs(folder, exist_ok=True)
    for file in files:
        if file != drop:
            shutil.copy(os.path.join(good, file), folder)
    if edit is not None:
        path = os.path.join(folder, "io_delays.tsv")
        rows = open(path).read().splitlines()
        open(path, "w").write("\n".join(edit(rows)) + "\n")
    if timing is not None:
        path = os.path.join(folder, "report.json")
        report = json.load(open(path))
        timing(report["detailed_net_timings"])
        with open(path, "w") as f:
            json.dump(report, f, indent=0)
    with open(os.path.join(folder, "expect"), "w") as f:
        f.write(f"status {status}\n{expect}\n")


def without_lane(rows):
    return [row for row in rows if row.split("\t")[1] != "adc_lane[7]"]


def truncated(rows):
    return rows[:40] + ["\t".join(rows[40].split("\t")[:-1])] + rows[41:]


def without_pointer(rows):
    return [row for row in rows if not row.startswith("pointer\tadc_dco[1]\t")]


# chip A's pointer reaches its three clk_sys90 rising-edge sampler flops 1.5 ns later, in the
# rows and in the timer alike
LATE = 1.5


def late_rows(rows):
    changed = []
    for row in rows:
        fields = row.split("\t")
        if fields[:2] == ["pointer", "adc_dco[0]"] and ".sampler.sample_90_" in fields[9]:
            fields[13:15] = [f"{float(value) + LATE:.3f}" for value in fields[13:15]]
        changed.append("\t".join(fields))
    return changed


def late_timing(nets):
    for net in nets:
        for end in net["endpoints"]:
            if "chip_capture[0].align.sampler.sample_90_" in end["cell"] and end["port"] in ("M", "DI"):
                end["delay"] = [value + LATE for value in end["delay"]]


variant("missing_port", "no input row for port adc_lane[7]", edit=without_lane)
variant("missing_pointer", "no pointer row for port adc_dco[1]", edit=without_pointer)
variant("late_pointer", "Forwarded sample clock and the round trip of each chip", edit=late_rows, timing=late_timing,
        status=0, files=("io_delays.tsv", "pnr.log", "report.json", "dco_route.tsv"))
variant("unparsed_line", "io_delays.tsv:41 cannot be parsed", edit=truncated)
variant("missing_report", "report.json is missing", drop="report.json")

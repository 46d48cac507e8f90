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


def variant(name, expect, edit=None, drop=None):
    folder = os.path.join(here, name)
    os.makedirs(folder, exist_ok=True)
    for file in ("io_delays.tsv", "pnr.log", "report.json"):
        if file != drop:
            shutil.copy(os.path.join(good, file), folder)
    if edit is not None:
        path = os.path.join(folder, "io_delays.tsv")
        rows = open(path).read().splitlines()
        open(path, "w").write("\n".join(edit(rows)) + "\n")
    with open(os.path.join(folder, "expect"), "w") as f:
        f.write(f"status 1\n{expect}\n")


def without_lane(rows):
    return [row for row in rows if row.split("\t")[1] != "adc_lane[7]"]


def truncated(rows):
    return rows[:40] + ["\t".join(rows[40].split("\t")[:-1])] + rows[41:]


variant("missing_port", "no input row for port adc_lane[7]", edit=without_lane)
variant("unparsed_line", "io_delays.tsv:41 cannot be parsed", edit=truncated)
variant("missing_report", "report.json is missing", drop="report.json")

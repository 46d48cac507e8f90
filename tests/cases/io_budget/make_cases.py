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
shutil.copy(os.path.join(run, "sampler_routes.tsv"), good)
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
            files=("io_delays.tsv", "pnr.log", "report.json"), routes=None):
    folder = os.path.join(here, name)
    os.makedirs(folder, exist_ok=True)
    for file in files:
        if file != drop:
            shutil.copy(os.path.join(good, file), folder)
    if edit is not None:
        path = os.path.join(folder, "io_delays.tsv")
        rows = open(path).read().splitlines()
        open(path, "w").write("\n".join(edit(rows)) + "\n")
    if routes is not None:
        path = os.path.join(folder, "sampler_routes.tsv")
        rows = open(path).read().splitlines()
        open(path, "w").write("\n".join(rows[:1] + routes(rows[1:])) + "\n")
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


def late_routes(rows):
    changed = []
    for row in rows:
        fields = row.split("\t")
        if fields[0] == "0" and ".sampler.sample_90_" in fields[2]:
            fields[6] = f"{float(fields[6]) + LATE:.3f}"
        changed.append("\t".join(fields))
    return changed


def late_timing(nets):
    for net in nets:
        for end in net["endpoints"]:
            if "chip_capture[0].align.sampler.sample_90_" in end["cell"] and end["port"] in ("M", "DI"):
                end["delay"] = [value + LATE for value in end["delay"]]


variant("missing_port", "no input row for port adc_lane[7]", edit=without_lane)
variant("missing_pointer", "no pointer row for port adc_dco[1]", edit=without_pointer)
# the locked routes are late by the same 1.5 ns, so the round-trip budget takes the run; the
# interface budget rejects it on the margin of one ROUND_TRIP for all three chips
variant("late_pointer", "io_budget: one ROUND_TRIP for all three chips has a margin of", edit=late_rows,
        timing=late_timing, routes=late_routes,
        files=("io_delays.tsv", "pnr.log", "report.json", "dco_route.tsv", "sampler_routes.tsv"))
def moved_route(rows):
    fields = rows[0].split("\t")
    fields[6] = f"{float(fields[6]) + 0.1:.3f}"
    return ["\t".join(fields)] + rows[1:]


# the first locked route's record 0.1 ns off the routed delay, as if the router had moved it
variant("moved_route", "Forwarded sample clock and the round trip of each chip", status=0, routes=moved_route,
        files=("io_delays.tsv", "pnr.log", "report.json", "dco_route.tsv", "sampler_routes.tsv"))
# the pre-route step did not lock the pointer routes; only the round-trip budget reads them
variant("unlocked_pointer", "Forwarded sample clock and the round trip of each chip", status=0,
        files=("io_delays.tsv", "pnr.log", "report.json", "dco_route.tsv"))
variant("unparsed_line", "io_delays.tsv:41 cannot be parsed", edit=truncated)
variant("missing_report", "report.json is missing", drop="report.json")

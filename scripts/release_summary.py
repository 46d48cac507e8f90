#!/usr/bin/env python3
import argparse
import os
import re
import sys

sys.path.insert(0, "scripts")
from ring_utilisation import measure  # noqa: E402
from timing_summary import check_run, clock_targets, hold_figures  # noqa: E402

BUILDS = {"release1": "pnr", "release2": "release2/pnr"}
RELEASES = {"release1": 1, "release2": 2}
TITLES = {"release1": "release 1", "release2": "release 2"}
RESULT_LINE = re.compile(r"^(PASS|FAIL|KNOWN MISS|release:|flash:|last progress:) |^\d+ passed, \d+ failed|known misses")
PLACED_LINES = ("Info: SA placement time", "Info: Routing globals")
KINDS = ("lut", "ff", "ebr", "mult")


def seed_of(folder):
    match = re.search(r"seed(\d+)$", folder.rstrip("/"))
    if not match:
        sys.exit(f"release_summary: {folder} is not a seed folder (seedN)")
    return int(match.group(1))


def log_has(folder, starts):
    log = os.path.join(folder, "pnr.log")
    return os.path.isfile(log) and any(line.startswith(starts) for line in open(log, errors="replace"))


def placed(folder):
    return log_has(folder, PLACED_LINES)


def routed(folder):
    return log_has(folder, "Info: Program finished normally")


def judge_seed(build, folder, targets, holds):
    problems, result = check_run(folder, targets, holds)

    # the area is ring_utilisation's check, which tells the shape trigger's cells from release 1's
    inside = result.get("reserved_cells")
    problems = [p for p in problems if p != f"{folder}: {inside} cells placed inside the reserved regions"]
    try:
        area = measure(folder, RELEASES[build])
    except SystemExit as stop:
        problems.append(f"{folder}: area check could not run: {stop.code}")
        result["area"] = "no check"
    else:
        problems += [f"{folder}: {problem}" for problem, _ in area["problems"]]
        if area["problems"]:
            result["area"] = "FAIL"
        else:
            result["area"] = "shape trigger only" if build == "release2" else "empty"
        result["regions"] = area["rows"]

    if not placed(folder):
        problems.insert(0, f"{folder}: nextpnr did not finish placement")
    elif not routed(folder):
        problems.insert(0, f"{folder}: nextpnr did not finish normally (unrouted or stopped)")
    return problems, result


def utilisation_lines(rows):
    """One row a part or band, one column a seed, each cell the LUT, FF, EBR and multiplier use."""
    regions = []
    for _, _, result, _ in rows:
        for region, *_ in result.get("regions", []):
            if region not in regions:
                regions.append(region)
    if not regions:
        return ["No utilisation, the area check ran on no seed."]
    heads = [f"seed {seed}" for seed, *_ in rows]
    lines = ["Use of each part of the ring and each band of the area in percent (LUT / FF / EBR / MULT, "
             "'-' where the region has none of that kind).", "",
             "| region | " + " | ".join(heads) + " |", "|---|" + "---|" * len(rows)]
    for region in regions:
        cells = []
        for _, _, result, _ in rows:
            found = {name: (used, available) for name, used, available in result.get("regions", [])}
            if region not in found:
                cells.append("no check")
                continue
            used, available = found[region]
            cells.append(" / ".join(f"{100 * used[kind] / available[kind]:.0f}" if available[kind] else "-"
                                    for kind in KINDS))
        lines.append(f"| {region} | " + " | ".join(cells) + " |")
    return lines


def judge(build, committed, folders):
    targets = clock_targets()
    holds = hold_figures()
    seeds = {seed_of(folder): folder for folder in folders}
    others = [seed for seed in seeds if seed != committed]
    rows = []
    met = {}
    problems_all = []
    for seed, folder in seeds.items():
        problems, result = judge_seed(build, folder, targets, holds)
        met[seed] = not problems
        problems_all += problems
        rows.append((seed, folder, result, problems))

    # one column a seed, one row a clock
    names = sorted(targets)
    heads = [f"seed {seed} (committed)" if seed == committed else f"seed {seed}" for seed, *_ in rows]
    lines = ["| clock | target MHz | " + " | ".join(heads) + " |", "|---|---|" + "---|" * len(rows)]
    for name in names:
        cells = []
        for _, _, result, _ in rows:
            clocks = result.get("clocks", {})
            achieved = clocks.get(name, (None,))[0]
            if name not in clocks:
                cells.append("no report")
            elif achieved is None:
                cells.append("no register")
            else:
                cells.append(f"{achieved:.2f}" + ("" if achieved >= targets[name] else " (miss)"))
        lines.append(f"| {name} | {targets[name]:.2f} | " + " | ".join(cells) + " |")
    holds_row = [f"{r['hold_worst'][0]:+.3f}" if r.get("hold_worst") else "-" for _, _, r, _ in rows]
    lines.append("| worst hold slack ns | 0 | " + " | ".join(holds_row) + " |")
    lines.append("| shape-trigger area | | " + " | ".join(r.get("area", "-") for _, _, r, _ in rows) + " |")
    lines.append("| placed | | " + " | ".join("yes" if placed(f) else "no" for _, f, _, _ in rows) + " |")
    lines.append("| routed | | " + " | ".join("yes" if routed(f) else "no" for _, f, _, _ in rows) + " |")
    lines.append("| verdict | | " + " | ".join("met" if met[seed] else "MISS" for seed, *_ in rows) + " |")

    # the committed seed and one of three others meet everything, and every seed places
    rule = []
    if committed not in seeds:
        rule.append(f"the committed seed {committed} was not run")
    elif not met[committed]:
        rule.append(f"the committed seed {committed} misses")
    if len(others) != 3:
        rule.append(f"{len(others)} other seeds were run, 3 are needed")
    elif not any(met[seed] for seed in others):
        rule.append("none of the three other seeds meets every clock and hold")
    unplaced = [str(seed) for seed, folder in seeds.items() if not placed(folder)]
    if unplaced:
        rule.append(f"seed {', '.join(unplaced)} did not place")
    verdict = "PASS" if not rule else "FAIL"
    others_met = sum(met[seed] for seed in others)
    lines.append("")
    reason = f" ({'; '.join(rule)})" if rule else ""
    lines.append(f"{verdict} {build}: committed seed {committed} {'met' if met.get(committed) else 'missed'}, "
                 f"{others_met} of {len(others)} other seeds met, "
                 f"{len(seeds) - len(unplaced)} of {len(seeds)} seeds placed{reason}")
    lines.append("")
    lines += utilisation_lines(rows)
    return verdict == "PASS", lines, problems_all


def read(path):
    return open(path, errors="replace").read().splitlines() if os.path.isfile(path) else None


def step_table(steps_path):
    rows = []
    for line in read(steps_path) or []:
        name, status, seconds, code, command = line.split("\t", 4)
        rows.append((name, status, int(seconds), code, command))
    return rows


def result_lines(log):
    lines = read(log)
    if lines is None:
        return ["(no log)"]
    found = [line for line in lines if RESULT_LINE.search(line)]
    return found or ["(no result line in the log)"] + lines[-5:]


def write(args):
    steps = step_table(args.steps)
    if not steps:
        sys.exit(f"release_summary: {args.steps} lists no step")
    failed = [name for name, status, *_ in steps if status == "FAIL"]
    listed = [name for name, status, *_ in steps if status == "listed"]
    logs = args.logs
    build = args.build
    out = []
    out.append(f"Generated by scripts/release_summary.py from the logs of flow/release.sh (`make release`) "
               f"for commit {args.commit}. Do not edit.")
    out.append("")
    out.append(f"# Release run of {args.commit}")
    out.append("")
    if failed:
        verdict = f"The release fails on {', '.join(failed)}."
    elif listed:
        verdict = "The dry run found no failure, and the full-size steps were not run."
    else:
        verdict = "The release passes, every step passed."
    where = "listed its steps" if listed else "ran from a clean clone"
    out.append(f"{verdict} It {where} of commit {args.commit} on {args.date}, "
               f"and each step's log excerpt is in runs/release-{args.commit}/.")
    if args.note:
        out.append("")
        out.append(args.note.strip())
    out.append("")
    out.append("## Steps")
    out.append("")
    out.append("| step | command | result | exit | minutes |")
    out.append("|---|---|---|---|---|")
    for name, status, seconds, code, command in steps:
        out.append(f"| {name} | `{command}` | {status} | {code} | {seconds / 60:.1f} |")

    out.append("")
    out.append("## Synthesis")
    out.append("")
    counts = {}
    for key in BUILDS:
        folder = "synth" if key == "release1" else os.path.join("release2", "synth")
        for line in read(os.path.join(build, folder, "utilization.txt")) or []:
            match = re.match(r"\s+(\d+)\s+(LUT4|TRELLIS_FF|CCU2C|DP16KD|MULT18X18D|EHXPLLL)\s*$", line)
            if match:
                counts.setdefault(match.group(2), {})[key] = int(match.group(1))
    if not counts:
        out.append("No utilization report (build/synth/utilization.txt, build/release2/synth/utilization.txt).")
    else:
        out.append("| cell | release 1 | release 2 |")
        out.append("|---|---|---|")
        for cell in sorted(counts):
            figures = [f"{counts[cell][key]:,}" if key in counts[cell] else "no report" for key in BUILDS]
            out.append(f"| {cell} | " + " | ".join(figures) + " |")

    for key in BUILDS:
        out.append("")
        out.append(f"## Place and route, {TITLES[key]}")
        out.append("")
        folders = [os.path.join(build, BUILDS[key], f"seed{seed}") for seed in args.seeds]
        _, lines, problems = judge(key, args.committed, folders)
        out += lines
        if problems:
            out.append("")
            out += [f"- {problem.replace(build.rstrip('/') + '/', 'build/')}" for problem in problems]

    sections = (("crossings", "Clock crossings, every routed run"), ("flash", "Fallback image, release 1"),
                ("flash-release2", "Field image, release 2, with the release-1 fallback"),
                ("placement", "Placement pictures, committed seed"),
                ("release1.0-flash", "Flash image of release 1.0, built from its own commit"),
                ("flash-upgrade", "Field upgrade of the release-1.0 flash image to release 2 through the flash bridge"),
                ("pins", "Constraints and pin plan of release 2 against release 1.0"),
                ("resources", "Resources of release 2 against the estimates, committed seed"),
                ("ring", "Utilisation of the ring's parts and the shape bands, every seed"),
                ("gatesim", "Gate-level smoke test"), ("gatesim-release2", "Gate-level smoke test, release 2"),
                ("xcheck", "Four-state run"), ("xcheck-release2", "Four-state run, release 2"),
                ("cover", "Line coverage"), ("cover-release2", "Line coverage, release 2"),
                ("full-run", "Full-length run"),
                ("full-run-release2", "Full-length run, release 2 with shape triggers"),
                ("io-budget", "Interface timing budgets, committed seed"),
                ("round-trip", "Round trip of each chip, every routed run of both releases"))
    whole_round_trip = ("round-trip",)
    # steps whose whole log is the record: tables and the diff
    whole = ("pins", "resources", "ring") + whole_round_trip
    for name, title in sections:
        out.append("")
        out.append(f"## {title}")
        out.append("")
        log = os.path.join(logs, f"{name}.log")
        if name == "crossings":
            lines = read(log)
            body = [line for line in lines or [] if re.match(r"^(from|clk_|aux_|unsynchronized|crossings:)", line)]
            lines = body or ["(no crossing table in the log)"]
        elif name == "io-budget":
            lines = read(log) or []
            start = next((i for i, line in enumerate(lines) if line.startswith("Worst margin")), None)
            lines = lines[start:start + 10] if start is not None else ["(no worst-margin table in the log)"]
        elif name in whole:
            lines = read(log) or ["(no log)"]
            if name == "ring":
                lines = [line for line in lines if not line.startswith("Info")]
        elif name in ("cover", "cover-release2"):
            lines = [line for line in read(log) or ["(no log)"]
                     if re.match(r"^(total|PASS coverage|FAIL coverage|\d+ passed)", line)] or ["(no coverage figure in the log)"]
        else:
            lines = result_lines(log)
        if name.startswith("flash"):
            folder = "bit" if name == "flash" else os.path.join("release2", "bit")
            bit = os.path.join(build, folder, "digitizer_top.bit")
            size = f"{os.path.getsize(bit):,} bytes" if os.path.isfile(bit) else "missing"
            out.append(f"Bitstream build/{folder}/digitizer_top.bit: {size}.")
            out.append("")
        out.append("```")
        limit = 200 if name in whole else 60
        out += lines[:limit]
        if len(lines) > limit:
            out.append(f"... {len(lines) - limit} more lines in the log")
        out.append("```")

    text = "\n".join(out) + "\n"
    if args.output == "-":
        sys.stdout.write(text)
    else:
        with open(args.output, "w") as f:
            f.write(text)
    return 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    judging = commands.add_parser("judge", help="every clock and hold on the committed seed and one of three others")
    judging.add_argument("build", choices=sorted(BUILDS))
    judging.add_argument("--committed", type=int, required=True)
    judging.add_argument("folders", nargs="+")
    writing = commands.add_parser("write", help="release summary in markdown")
    writing.add_argument("--steps", required=True, help="tab-separated step list of the release run")
    writing.add_argument("--logs", required=True, help="folder of the steps' full logs")
    writing.add_argument("--build", required=True, help="build folder of the release clone")
    writing.add_argument("--commit", required=True)
    writing.add_argument("--date", required=True)
    writing.add_argument("--committed", type=int, required=True)
    writing.add_argument("--seeds", type=int, nargs="+", required=True)
    writing.add_argument("--note", default="")
    writing.add_argument("--output", default="-")
    args = parser.parse_args()
    if args.command == "judge":
        passed, lines, problems = judge(args.build, args.committed, args.folders)
        print("\n".join(lines))
        for problem in problems:
            print(f"problem: {problem}")
        return 0 if passed else 1
    return write(args)


if __name__ == "__main__":
    sys.exit(main())

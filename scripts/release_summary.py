#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys

sys.path.insert(0, "scripts")
from timing_summary import check_run, clock_targets, hold_figures  # noqa: E402

BUILDS = {"release1": "pnr", "trial": "trial"}
RESULT_LINE = re.compile(r"^(PASS|FAIL|KNOWN MISS|release:|flash:) |^\d+ passed, \d+ failed|known misses")


def seed_of(folder):
    match = re.search(r"seed(\d+)$", folder.rstrip("/"))
    if not match:
        sys.exit(f"release_summary: {folder} is not a seed folder (seedN)")
    return int(match.group(1))


def routed(folder):
    log = os.path.join(folder, "pnr.log")
    return os.path.isfile(log) and any(line.startswith("Info: Program finished normally") for line in open(log))


def judge_seed(build, folder, targets, holds):
    problems, result = check_run(folder, targets, holds)
    if build == "trial":
        # the filters sit in the area by design, the area check is ring_utilisation's
        inside = result.get("reserved_cells")
        problems = [p for p in problems if p != f"{folder}: {inside} cells placed inside the reserved regions"]
        area = subprocess.run([sys.executable, "scripts/ring_utilisation.py", "--trial", folder],
                              capture_output=True, text=True)
        if area.returncode != 0:
            lines = (area.stderr or area.stdout).strip().splitlines()
            problems.append(f"{folder}: area check failed: {lines[0] if lines else f'exit {area.returncode}'}")
        result["area"] = "no release-1 cell" if area.returncode == 0 else "FAIL"
    else:
        inside = result.get("reserved_cells")
        result["area"] = "-" if inside is None else f"{inside} cells"
    if not routed(folder):
        problems.insert(0, f"{folder}: nextpnr did not finish normally (unrouted or stopped)")
    return problems, result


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
    lines.append("| routed | | " + " | ".join("yes" if routed(f) else "no" for _, f, _, _ in rows) + " |")
    lines.append("| verdict | | " + " | ".join("met" if met[seed] else "MISS" for seed, *_ in rows) + " |")

    rule = []
    if committed not in seeds:
        rule.append(f"the committed seed {committed} was not run")
    elif not met[committed]:
        rule.append(f"the committed seed {committed} misses")
    if len(others) != 3:
        rule.append(f"{len(others)} other seeds were run, 3 are needed")
    elif not any(met[seed] for seed in others):
        rule.append("none of the three other seeds meets every clock and hold")
    verdict = "PASS" if not rule else "FAIL"
    others_met = sum(met[seed] for seed in others)
    lines.append("")
    lines.append(f"{verdict} {build}: committed seed {committed} {'met' if met.get(committed) else 'missed'}, "
                 f"{others_met} of {len(others)} other seeds met" + (f" ({'; '.join(rule)})" if rule else ""))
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
    stat = read(os.path.join(build, "synth", "utilization.txt"))
    if stat is None:
        out.append("No utilization report (build/synth/utilization.txt).")
    else:
        out.append("| cell | count |")
        out.append("|---|---|")
        for line in stat:
            match = re.match(r"\s+(\d+)\s+(LUT4|TRELLIS_FF|CCU2C|DP16KD|MULT18X18D|EHXPLLL)\s*$", line)
            if match:
                out.append(f"| {match.group(2)} | {int(match.group(1)):,} |")

    for key, title in (("release1", "Place and route, release 1"), ("trial", "Place and route, trial build")):
        out.append("")
        out.append(f"## {title}")
        out.append("")
        folders = [os.path.join(build, BUILDS[key], f"seed{seed}") for seed in args.seeds]
        _, lines, problems = judge(key, args.committed, folders)
        out += lines
        if problems:
            out.append("")
            out += [f"- {problem.replace(build.rstrip('/') + '/', 'build/')}" for problem in problems]

    sections = (("crossings", "Clock crossings, every routed run"), ("flash", "Bitstream and flash image"),
                ("gatesim", "Gate-level smoke test"), ("xcheck", "Four-state run"),
                ("cover", "Line coverage"), ("full-run", "Full-length run"),
                ("io-budget", "Interface timing budgets, committed seed"))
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
        elif name == "cover":
            lines = [line for line in read(log) or ["(no log)"]
                     if re.match(r"^(total|PASS coverage|FAIL coverage|\d+ passed)", line)] or ["(no coverage figure in the log)"]
        else:
            lines = result_lines(log)
        if name == "flash":
            bit = os.path.join(build, "bit", "digitizer_top.bit")
            size = f"{os.path.getsize(bit):,} bytes" if os.path.isfile(bit) else "missing"
            out.append(f"Bitstream build/bit/digitizer_top.bit: {size}.")
            out.append("")
        out.append("```")
        out += lines[:60]
        if len(lines) > 60:
            out.append(f"... {len(lines) - 60} more lines in the log")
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

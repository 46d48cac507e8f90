#!/usr/bin/env python3
"""Plants faults drawn from a fixed list of operators and checks that the project catches each one."""
import argparse
import concurrent.futures
import os
import random
import re
import shutil
import signal
import subprocess
import sys
import tempfile

TABLE = "tests/planted_bugs.tsv"
# rows shown equivalent to the design, with the reasoning; they stay in the table and are not run
EQUIVALENT = "tests/planted_equivalent.tsv"
FIELDS = ["id", "file", "occurrence", "line", "operator", "before", "after", "check"]

# fixed list of fault operators: name, pattern, replacement, files it applies to
OPERATORS = [
    ("equality", r"==", "!=", "rtl"),
    ("inequality", r"!=", "==", "rtl"),
    ("less_equal", r"(?<![<=])<=(?!=)", "<", "rtl_cond"),
    ("less", r"(?<![<=])<(?![<=])", "<=", "rtl_cond"),
    ("greater_equal", r">=", ">", "rtl_cond"),
    ("greater", r"(?<![->=])>(?![>=])", ">=", "rtl_cond"),
    ("and_or", r"&&", "||", "rtl"),
    ("or_and", r"\|\|", "&&", "rtl"),
    ("plus_minus", r"(?<=[\w)\]]) \+ (?=[\w(])", " - ", "rtl"),
    ("constant", r"(?<![\w'.])([1-9]\d*)(?![\w'.])", None, "rtl"),
    ("negate", r"\bif \(", "if (!", "rtl"),
    ("frequency", r"(\d+(?:\.\d+)?) MHz", None, "lpf"),
    ("io_type", r"IO_TYPE=LVCMOS33", "IO_TYPE=LVCMOS25", "lpf"),
    ("speed", r"--speed 8", "--speed 6", "options"),
]

CHECKS = {
    "rtl/capture/": "bash tb/unit/capture/run.sh",
    "rtl/dsp/": "bash tb/unit/dsp/run.sh",
    "rtl/store/": "bash tb/unit/store/run.sh",
    "rtl/sdram/": "bash tb/unit/sdram/run.sh",
    "rtl/bus/": "bash tb/unit/bus/run.sh",
    "rtl/common/cdc": "bash tb/unit/cdc/run.sh",
    "rtl/shape/shape_": "bash tb/unit/shape_unit/run.sh",
    "constraints/": "python3 scripts/check_constraints.py",
    "flow/pnr_options.txt": "python3 scripts/check_constraints.py",
}


def read_table():
    if not os.path.isfile(TABLE):
        return []
    rows = []
    for line in open(TABLE):
        if line.startswith("#") or not line.strip():
            continue
        values = line.rstrip("\n").split("\t")
        if len(values) != len(FIELDS):
            sys.exit(f"planted: malformed row in {TABLE}: {line!r}")
        rows.append(dict(zip(FIELDS, values)))
    return rows


def kind_of(path):
    if path.endswith(".lpf"):
        return "lpf"
    if path.endswith("pnr_options.txt"):
        return "options"
    return "rtl"


def check_for(path):
    for prefix, command in CHECKS.items():
        if path.startswith(prefix):
            return command
    return None


def candidates(path):
    kind = kind_of(path)
    found = []
    seen = {}
    for line in open(path):
        text = line.rstrip("\n")
        stripped = text.strip()
        seen[stripped] = seen.get(stripped, 0) + 1
        if not stripped or stripped.startswith("//") or stripped.startswith("#"):
            continue
        if kind == "rtl" and re.match(r"(module|input|output|inout|logic|localparam|parameter|import|typedef|end|begin|`)", stripped):
            continue
        for name, pattern, replacement, scope in OPERATORS:
            if scope.startswith("rtl") and kind != "rtl" or not scope.startswith("rtl") and scope != kind:
                continue
            if scope == "rtl_cond" and not re.search(r"\b(if|assign|\?)\b|\?", stripped):
                continue
            m = re.search(pattern, text)
            if not m:
                continue
            before = m.group(0)
            if name == "constant":
                after = str(int(before) + 1)
            elif name == "frequency":
                after = f"{float(m.group(1)) * 5 / 6:g} MHz"
            else:
                after = replacement
            found.append((stripped, seen[stripped], name, before, after))
    return found


def draw(count, seed, files):
    rows = read_table()
    rng = random.Random(seed)
    pool = []
    for path in files:
        for item in candidates(path):
            pool.append((path,) + item)
    taken = {(r["file"], r["line"], r["occurrence"]) for r in rows}
    pool = [p for p in pool if (p[0], p[1], str(p[2])) not in taken and check_for(p[0])]
    if len(pool) < count:
        sys.exit("planted: not enough candidate lines")
    next_id = max([int(r["id"]) for r in rows] + [0]) + 1
    with open(TABLE, "a") as f:
        if not rows:
            f.write("#" + "\t".join(FIELDS) + "\n")
        for path, line, occurrence, name, before, after in rng.sample(pool, count):
            f.write("\t".join([str(next_id), path, str(occurrence), line, name, before, after, check_for(path)]) + "\n")
            next_id += 1


def apply(root, row):
    path = os.path.join(root, row["file"])
    if not os.path.isfile(path):
        sys.exit(f"planted: row {row['id']}: {row['file']} is gone")
    lines = open(path).read().split("\n")
    hits = [i for i, text in enumerate(lines) if text.strip() == row["line"]]
    occurrence = int(row["occurrence"])
    if len(hits) < occurrence:
        sys.exit(f"planted: row {row['id']}: line not found in {row['file']}: {row['line']}")
    index = hits[occurrence - 1]
    if row["before"] not in lines[index]:
        sys.exit(f"planted: row {row['id']}: fragment {row['before']!r} not in line")
    lines[index] = lines[index].replace(row["before"], row["after"], 1)
    open(path, "w").write("\n".join(lines))


def run_row(row, files):
    with tempfile.TemporaryDirectory(prefix="planted_") as root:
        for name in files:
            os.makedirs(os.path.join(root, os.path.dirname(name)), exist_ok=True)
            shutil.copy2(name, os.path.join(root, name))
        os.makedirs(os.path.join(root, "build"), exist_ok=True)
        apply(root, row)
        # the check runs in its own process group, so a time-out ends its simulators too
        process = subprocess.Popen(row["check"], shell=True, cwd=root, stdout=subprocess.DEVNULL,
                                   stderr=subprocess.DEVNULL, start_new_session=True)
        try:
            return process.wait(timeout=600)
        except subprocess.TimeoutExpired:
            # a check that hangs on the fault has not passed it
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            return "time-out"


def read_equivalent(rows):
    equivalent = {}
    if not os.path.isfile(EQUIVALENT):
        return equivalent
    ids = {row["id"] for row in rows}
    for number, line in enumerate(open(EQUIVALENT), 1):
        if line.startswith("#") or not line.strip():
            continue
        values = line.rstrip("\n").split("\t")
        if len(values) != 2 or values[0] not in ids or not values[1].strip():
            sys.exit(f"planted: malformed line {number} in {EQUIVALENT}: {line!r}")
        equivalent[values[0]] = values[1]
    return equivalent


def check(selected, jobs):
    rows = read_table()
    if not rows:
        sys.exit(f"planted: {TABLE} has no rows")
    equivalent = read_equivalent(rows)
    for row in rows:
        if row["id"] in equivalent and (not selected or row["id"] in selected):
            print(f"planted {row['id']}: equivalent, not run ({row['operator']} in {row['file']}: "
                  f"{row['line'][:60]}; {equivalent[row['id']]})", flush=True)
    files = subprocess.run(["git", "ls-files"], capture_output=True, text=True, check=True).stdout.split()
    rows = [row for row in rows if (not selected or row["id"] in selected) and row["id"] not in equivalent]

    # rows run side by side, the first row of every check ahead of the second,
    # and their lines keep the order of the table
    seen = {}
    rank = []
    for row in rows:
        seen[row["check"]] = seen.get(row["check"], 0) + 1
        rank.append(seen[row["check"]])
    order = sorted(range(len(rows)), key=lambda i: rank[i])
    with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, jobs)) as pool:
        submitted = {i: pool.submit(run_row, rows[i], files) for i in order}
        statuses = [submitted[i] for i in range(len(rows))]
        caught = missed = 0
        for row, future in zip(rows, statuses):
            status = future.result()
            if status != 0:
                caught += 1
                print(f"planted {row['id']}: caught, check exit {status} ({row['operator']} in {row['file']}: {row['line'][:60]})",
                      flush=True)
            else:
                missed += 1
                print(f"planted {row['id']}: MISSED ({row['operator']} in {row['file']}: {row['line'][:60]})", flush=True)
    print(f"{caught} passed, {missed} failed, {len([i for i in equivalent if not selected or i in selected])} equivalent")
    return 1 if missed else 0


def main():
    parser = argparse.ArgumentParser()
    sub = parser.add_subparsers(dest="command", required=True)
    d = sub.add_parser("draw")
    d.add_argument("--count", type=int, required=True)
    d.add_argument("--seed", type=int, required=True)
    d.add_argument("files", nargs="+")
    c = sub.add_parser("check")
    c.add_argument("--jobs", type=int, default=int(os.environ.get("PLANTED_JOBS", "1")))
    c.add_argument("ids", nargs="*")
    args = parser.parse_args()
    if args.command == "draw":
        draw(args.count, args.seed, args.files)
        return 0
    return check(set(args.ids), args.jobs)


if __name__ == "__main__":
    sys.exit(main())

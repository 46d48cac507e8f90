#!/usr/bin/env python3
import argparse
import os
import sys

TARGET = 90.0
UNITS = ["rtl/capture", "rtl/dsp", "rtl/store", "rtl/sdram", "rtl/bus", "rtl/muon", "rtl/common", "rtl/top"]
RELEASE2_UNITS = ["rtl/shape"]
HERE = os.path.dirname(os.path.abspath(__file__))

# the first list holds for both images, the second for the field image alone
EXCLUSIONS = {1: ["coverage_exclusions.txt"], 2: ["coverage_exclusions.txt", "coverage_exclusions_r2.txt"]}

# lcov records that verilator_coverage writes and this script reads or skips
SKIPPED = ("TN:", "BRDA:", "BRF:", "BRH:", "LF:", "LH:", "FN:", "FNDA:", "FNF:", "FNH:")


class Malformed(Exception):
    pass


def read_info(path, root):
    lines = {}
    source = None
    records = 0
    for number, text in enumerate(open(path, errors="strict"), 1):
        text = text.strip()
        if not text:
            continue
        if text.startswith("SF:"):
            if source is not None:
                raise Malformed(f"{path}:{number}: SF inside an open record")
            name = text[3:]
            if not name:
                raise Malformed(f"{path}:{number}: empty SF")
            if not os.path.isabs(name):
                name = os.path.join(root, name)
            source = os.path.relpath(os.path.realpath(name), os.path.realpath(root))
        elif text.startswith("DA:"):
            if source is None:
                raise Malformed(f"{path}:{number}: DA outside a record")
            fields = text[3:].split(",")
            if len(fields) < 2 or not fields[0].isdigit() or not fields[1].lstrip("-").isdigit():
                raise Malformed(f"{path}:{number}: unparsed line: {text}")
            key = (source, int(fields[0]))
            lines[key] = max(lines.get(key, 0), int(fields[1]))
        elif text == "end_of_record":
            if source is None:
                raise Malformed(f"{path}:{number}: end_of_record without SF")
            source = None
            records += 1
        elif text.startswith(SKIPPED):
            if not text.startswith("TN:") and source is None:
                raise Malformed(f"{path}:{number}: {text.split(':')[0]} outside a record")
        else:
            raise Malformed(f"{path}:{number}: unparsed line: {text[:60]}")
    if source is not None:
        raise Malformed(f"{path}: last record has no end_of_record")
    if records == 0:
        raise Malformed(f"{path}: no record")
    return lines


# one exclusion a line: path:line<TAB>source text of that line<TAB>reason
def read_exclusions(path, root, lines, excluded):
    if not os.path.exists(path):
        raise Malformed(f"{path} is missing")
    for number, text in enumerate(open(path), 1):
        text = text.rstrip("\n")
        if not text.strip() or text.startswith("#"):
            continue
        fields = text.split("\t")
        if len(fields) != 3 or ":" not in fields[0] or not fields[2].strip():
            raise Malformed(f"{path}:{number}: needs path:line, source text and reason, tab separated")
        source, line = fields[0].rsplit(":", 1)
        if not line.isdigit():
            raise Malformed(f"{path}:{number}: bad line number {line}")
        key = (source, int(line))
        try:
            actual = open(os.path.join(root, source)).read().splitlines()[key[1] - 1].strip()
        except (OSError, IndexError):
            raise Malformed(f"{path}:{number}: {fields[0]} does not exist")
        if actual != fields[1].strip():
            raise Malformed(f"{path}:{number}: {fields[0]} reads '{actual}', not '{fields[1].strip()}'")
        if key not in lines:
            raise Malformed(f"{path}:{number}: {fields[0]} is not a line of the coverage data")
        if lines[key]:
            raise Malformed(f"{path}:{number}: {fields[0]} is covered, so its exclusion is wrong")
        if key in excluded:
            raise Malformed(f"{path}:{number}: {fields[0]} is listed twice")
        excluded[key] = fields[2].strip()


def uncovered_blocks(lines):
    blocks = []
    for (source, number), count in sorted(lines.items()):
        if count:
            continue
        last = blocks[-1] if blocks else None
        if last and last[0] == source and number - last[2] <= 3:
            last[2] = number
            last[3] += 1
        else:
            blocks.append([source, number, number, 1])
    return sorted(blocks, key=lambda block: -block[3])


def file_table(lines, excluded):
    files = {}
    for (source, _), count in lines.items():
        hit, total = files.get(source, (0, 0))
        files[source] = (hit + (count > 0), total + 1)
    rows = [f"{'file':40} {'lines':>7} {'covered':>8} {'percent':>8} {'excluded':>9}"]
    for source in sorted(files):
        hit, total = files[source]
        count = sum(1 for name, _ in excluded if name == source)
        rows.append(f"{source:40} {total:7d} {hit:8d} {100.0 * hit / total:7.1f}% {count:9d}")
    return rows


def main(info, root, release, uncovered_out, files_out):
    if not os.path.isfile(info):
        print(f"FAIL coverage: {info} is missing, release {release}")
        return 1
    required = UNITS + (RELEASE2_UNITS if release == 2 else [])
    excluded = {}
    try:
        lines = {key: count for key, count in read_info(info, root).items() if key[0].startswith("rtl/")}
        if not lines:
            raise Malformed("no line of rtl/ in the coverage data")
        for name in EXCLUSIONS[release]:
            read_exclusions(os.path.join(HERE, name), root, lines, excluded)
    except (Malformed, UnicodeDecodeError) as problem:
        print(f"FAIL coverage: {problem}, release {release}")
        return 1
    for key in excluded:
        del lines[key]

    units = {}
    for (source, _), count in lines.items():
        unit = os.path.dirname(source)
        hit, total = units.get(unit, (0, 0))
        units[unit] = (hit + (count > 0), total + 1)
    missing = [unit for unit in required if unit not in units]
    others = sorted(unit for unit in units if unit not in required)

    print(f"release {release}")
    print(f"{'unit':16} {'lines':>7} {'covered':>8} {'percent':>8} {'excluded':>9}")
    for unit in required + others:
        if unit not in units:
            continue
        hit, total = units[unit]
        count = sum(1 for source, _ in excluded if os.path.dirname(source) == unit)
        print(f"{unit:16} {total:7d} {hit:8d} {100.0 * hit / total:7.1f}% {count:9d}")
    hit = sum(h for h, _ in units.values())
    total = sum(t for _, t in units.values())
    percent = 100.0 * hit / total
    print(f"{'total':16} {total:7d} {hit:8d} {percent:7.1f}% {len(excluded):9d}")

    print("\nlargest uncovered blocks (lines, gaps of up to 2 covered or blank lines joined)")
    for source, first, last, count in uncovered_blocks(lines)[:15]:
        print(f"  {count:4d}  {source}:{first}-{last}")
    if uncovered_out:
        with open(uncovered_out, "w") as out:
            for source, number in sorted(key for key, count in lines.items() if not count):
                out.write(f"{source}:{number}\n")
    if files_out:
        with open(files_out, "w") as out:
            out.write("\n".join(file_table(lines, excluded)) + "\n")

    if missing:
        print(f"\nFAIL coverage: no line of {', '.join(missing)} in the coverage data of release {release}")
        return 1
    if percent < TARGET:
        print(f"\nFAIL coverage: {percent:.1f}% of rtl/ lines in release {release}, below the {TARGET:.0f}% target")
        return 1
    print(f"\nPASS coverage: {percent:.1f}% of rtl/ lines in release {release}")
    return 0


# the exclusions' line texts against the sources alone, without coverage data, so that an
# edit that moves an excluded line fails before a coverage run
def check_texts(root):
    status = 0
    for names in EXCLUSIONS.values():
        for name in names:
            path = os.path.join(HERE, name)
            if not os.path.exists(path):
                print(f"FAIL exclusions: {path} is missing")
                return 1
    for name in sorted({name for names in EXCLUSIONS.values() for name in names}):
        path = os.path.join(HERE, name)
        count = 0
        before = status
        for number, text in enumerate(open(path), 1):
            text = text.rstrip("\n")
            if not text.strip() or text.startswith("#"):
                continue
            fields = text.split("\t")
            if len(fields) != 3 or ":" not in fields[0] or not fields[0].rsplit(":", 1)[1].isdigit():
                print(f"FAIL exclusions: {path}:{number}: needs path:line, source text and reason, tab separated")
                status = 1
                continue
            source, line = fields[0].rsplit(":", 1)
            try:
                actual = open(os.path.join(root, source)).read().splitlines()[int(line) - 1].strip()
            except (OSError, IndexError):
                print(f"FAIL exclusions: {path}:{number}: {fields[0]} does not exist")
                status = 1
                continue
            if actual != fields[1].strip():
                print(f"FAIL exclusions: {path}:{number}: {fields[0]} reads '{actual}', not '{fields[1].strip()}'")
                status = 1
            count += 1
        print(f"{'FAIL' if status != before else 'PASS'} exclusions: {name}, {count} lines")
    return status


if __name__ == "__main__":
    if len(sys.argv) == 3 and sys.argv[1] == "--texts":
        sys.exit(check_texts(sys.argv[2]))
    parser = argparse.ArgumentParser()
    parser.add_argument("info", metavar="MERGED.info")
    parser.add_argument("root", metavar="ROOT")
    parser.add_argument("--release", type=int, choices=sorted(EXCLUSIONS), default=1)
    parser.add_argument("--uncovered", metavar="FILE", help="every uncovered line, path:line")
    parser.add_argument("--files", metavar="FILE", help="lines, covered lines and exclusions of every file")
    options = parser.parse_args()
    sys.exit(main(options.info, options.root, options.release, options.uncovered, options.files))

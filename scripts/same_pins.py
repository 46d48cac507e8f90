#!/usr/bin/env python3
"""Release 2 keeps release 1.0's constraints and pin plan.

Checks that constraints/ is unchanged since the release-1.0 commit (an empty
git diff, printed) and that the routed runs of both releases put every pin on
the same bel, read from the lines "Info: pin 'NAME' constrained to Bel 'BEL'."
of nextpnr's log. A missing log, a log without pin lines or any difference
fails.
"""
import argparse
import os
import re
import subprocess
import sys

PIN = re.compile(r"^Info: pin '([^']+)' constrained to Bel '([^']+)'\.$")


def pins(log):
    found = {}
    with open(log) as f:
        for line in f:
            match = PIN.match(line.rstrip("\n"))
            if match:
                if match.group(1) in found and found[match.group(1)] != match.group(2):
                    raise ValueError(f"{log}: pin {match.group(1)} constrained twice")
                found[match.group(1)] = match.group(2)
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--base", required=True, help="commit of release 1.0")
    parser.add_argument("release1", help="nextpnr log of a routed release-1 run")
    parser.add_argument("release2", help="nextpnr log of a routed release-2 run")
    args = parser.parse_args()
    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    failed = False

    command = ["git", "-C", root, "diff", "--no-color", args.base, "HEAD", "--", "constraints/"]
    result = subprocess.run(command, capture_output=True, text=True)
    print("$ git diff " + args.base + " HEAD -- constraints/")
    if result.returncode != 0:
        print(result.stderr.strip())
        print(f"FAIL constraints: git diff could not compare against {args.base}")
        failed = True
    elif result.stdout:
        print(result.stdout.rstrip())
        print(f"FAIL constraints: constraints/ differs from release 1.0 ({args.base})")
        failed = True
    else:
        print("(empty)")
        print(f"PASS constraints: constraints/ is that of release 1.0 ({args.base}), empty diff")

    try:
        first, second = pins(args.release1), pins(args.release2)
    except (OSError, ValueError) as problem:
        print(f"FAIL pins: {problem}")
        return 1
    if not first or not second:
        print(f"FAIL pins: no pin placement in {args.release1 if not first else args.release2}")
        return 1
    differ = sorted(name for name in set(first) | set(second) if first.get(name) != second.get(name))
    for name in differ[:20]:
        print(f"  {name}: release 1 {first.get(name, 'absent')}, release 2 {second.get(name, 'absent')}")
    if differ:
        print(f"FAIL pins: {len(differ)} of {len(set(first) | set(second))} pins differ between the releases")
        failed = True
    else:
        print(f"PASS pins: all {len(first)} pins on the same bels in both routed releases")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/.."
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
failures=0

report() {
    echo "FAIL: $1"
    failures=$((failures + 1))
}

# committed files agree
if python3 scripts/check_constraints.py > "$work/real.log" 2>&1; then
    echo "pass: committed clocks, pin table, LPF and options agree"
else
    cat "$work/real.log"
    report "committed files disagree"
fi

# every bad copy is caught with its message
count=0
for expect in tests/cases/constraints/*.expect; do
    [ -e "$expect" ] || continue
    base="${expect%.expect}"
    arguments=()
    [ -f "$base.lpf" ] && arguments+=(--lpf "$base.lpf")
    [ -f "$base.pnr_options" ] && arguments+=(--pnr-options "$base.pnr_options")
    [ -f "$base.clocks.rst" ] && arguments+=(--clocks "$base.clocks.rst")
    [ -f "$base.pin_table.rst" ] && arguments+=(--pins "$base.pin_table.rst")
    if [ ${#arguments[@]} -ne 2 ]; then
        report "$expect needs exactly one bad copy beside it"
        continue
    fi
    count=$((count + 1))
    python3 scripts/check_constraints.py "${arguments[@]}" > "$work/case.log" 2>&1
    status=$?
    if [ $status -ne 1 ]; then
        cat "$work/case.log"
        report "$base: exit status $status, expected 1"
        continue
    fi
    missing=0
    while IFS= read -r line; do
        grep -qF -- "$line" "$work/case.log" || { report "$base: message not reported: $line"; missing=1; }
    done < "$expect"
    [ $missing -eq 0 ] && echo "pass: $base rejected"
done
[ $count -ge 4 ] || report "only $count bad copies in tests/cases/constraints"

# floorplan: regions as derived, and every cell on its own side of the area edge
if python3 flow/floorplan_derive.py --check flow/floorplan_regions.py > "$work/derive.log" 2>&1; then
    echo "pass: floorplan regions match their derivation"
else
    cat "$work/derive.log"
    report "floorplan regions differ from their derivation"
fi
for release in 1 2; do
    if python3 scripts/ring_utilisation.py --release $release tests/cases/floorplan/release$release > "$work/ring.log" 2>&1; then
        echo "pass: clean release-$release placement accepted"
    else
        cat "$work/ring.log"
        report "clean release-$release placement rejected"
    fi
done

# bad placements: release, case, expected message
while IFS='|' read -r release case expected; do
    python3 scripts/ring_utilisation.py --release "$release" "tests/cases/floorplan/$case" > "$work/ring.log" 2>&1
    status=$?
    if [ $status -eq 1 ] && grep -qF "$expected" "$work/ring.log"; then
        echo "pass: $case as release $release rejected: $expected"
    else
        cat "$work/ring.log"
        report "$case as release $release: exit status $status, expected 1 with: $expected"
    fi
done <<'CASES'
2|inside|1 release-1 cells inside the shape-trigger area
2|outside|1 shape-trigger cells outside the shape-trigger area
2|unrecorded|1 placed cells are missing from floorplan_cells.tsv
2|release1|no shape-trigger cell in a release-2 run
1|release2|2 shape-trigger cells in a release-1 run
CASES

if [ $failures -ne 0 ]; then
    echo "test_constraints: $failures failures"
    exit 1
fi
echo "test_constraints: all passed"

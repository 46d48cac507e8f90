#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/.."
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
failures=0
count=0

# every case gives its exit status and lines
for folder in tests/cases/io_budget/*/; do
    name=$(basename "$folder")
    count=$((count + 1))
    python3 scripts/io_budget.py "$folder" > "$work/$name.log" 2>&1
    status=$?
    expected=$(sed -n '1s/^status //p' "$folder/expect")
    problem=""
    [ "$status" = "$expected" ] || problem="exit status $status, expected $expected"
    while IFS= read -r line; do
        grep -qF -- "$line" "$work/$name.log" || problem="$problem; missing line: $line"
    done < <(tail -n +2 "$folder/expect")
    if [ -n "$problem" ] || [ -z "$expected" ]; then
        cat "$work/$name.log"
        echo "FAIL: $name: ${problem:-no status in expect}"
        failures=$((failures + 1))
    else
        echo "pass: $name"
    fi
done

# the per-chip round-trip budget on the good run, with the design's corrections and two bad ones,
# on the run whose chip A pointer reaches three of its sampler flops 1.5 ns late, and on the run
# whose pointer routes to the sampler flops were not locked or differ from the locked record
good=tests/cases/io_budget/good
late=tests/cases/io_budget/late_pointer
unlocked=tests/cases/io_budget/unlocked_pointer
moved=tests/cases/io_budget/moved_route
sed "s/ROUND_TRIP_CHIP_RESET = {5'd0, 5'd0, 5'd30}/ROUND_TRIP_CHIP_RESET = {5'd0, 5'd0, 5'd31}/" rtl/bus/bus_pkg.sv > "$work/seven.sv"
sed "s/ROUND_TRIP_CHIP_RESET/ROUND_TRIP_OTHER/" rtl/bus/bus_pkg.sv > "$work/none.sv"
for case in "design $good rtl/bus/bus_pkg.sv 0 PASS" "seven $good $work/seven.sv 1 the runs give corrections [-2, 0, 0]" \
            "none $good $work/none.sv 1 has no ROUND_TRIP_CHIP_RESET" \
            "late $late rtl/bus/bus_pkg.sv 1 chip A's residual 3.05 ns exceeds 2.17 ns" \
            "unlocked $unlocked rtl/bus/bus_pkg.sv 1 sampler_routes.tsv is missing, so the pointer routes" \
            "moved $moved rtl/bus/bus_pkg.sv 1 its locked route gives"; do
    set -- $case
    name=round_trip_$1 run=$2 package=$3 expected=$4
    shift 4
    count=$((count + 1))
    python3 scripts/round_trip_budget.py --package "$package" "$run" > "$work/$name.log" 2>&1
    status=$?
    if [ "$status" != "$expected" ] || ! grep -qF -- "$*" "$work/$name.log"; then
        cat "$work/$name.log"
        echo "FAIL: $name: exit status $status, expected $expected with '$*'"
        failures=$((failures + 1))
    else
        echo "pass: $name"
    fi
done

[ $count -gt 0 ] || { echo "FAIL: no io_budget cases found"; failures=$((failures + 1)); }
echo "$((count - failures)) passed, $failures failed"
[ $failures -eq 0 ]

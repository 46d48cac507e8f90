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

[ $count -gt 0 ] || { echo "FAIL: no io_budget cases found"; failures=$((failures + 1)); }
echo "$((count - failures)) passed, $failures failed"
[ $failures -eq 0 ]

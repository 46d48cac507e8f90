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

expect_messages() {
    local case=$1 expect=$2 log=$3 missing=0
    while IFS= read -r line; do
        grep -qF -- "$line" "$log" || { report "$case: message not reported: $line"; missing=1; }
    done < "$expect"
    [ $missing -eq 0 ] && echo "pass: $case rejected ($(grep -c violation: "$log") violations)"
}

# committed table is current and complete
if python3 scripts/handoff_pins.py --check > "$work/check.log" 2>&1; then
    echo "pass: doc/handoff_pins.rst"
else
    cat "$work/check.log"
    report "doc/handoff_pins.rst fails its check"
fi

# every bad lpf fails with its message
cases=(tests/cases/handoff/*.lpf)
[ -e "${cases[0]}" ] || report "no bad LPF in tests/cases/handoff"
for case in "${cases[@]}"; do
    [ -e "$case" ] || continue
    expect="${case%.lpf}.expect"
    if [ ! -s "$expect" ]; then
        report "$case has no .expect file"
        continue
    fi
    python3 scripts/handoff_pins.py --check --lpf "$case" > "$work/case.log" 2>&1
    status=$?
    if [ $status -ne 1 ]; then
        cat "$work/case.log"
        report "$case: exit status $status, expected 1 (violations)"
        continue
    fi
    expect_messages "$case" "$expect" "$work/case.log"
done

# a hand-edited table fails against the committed lpf
stale=tests/cases/handoff/stale_handoff_pins.rst
if [ -s "$stale" ] && [ -s "${stale%.rst}.expect" ]; then
    python3 scripts/handoff_pins.py --check --output "$stale" > "$work/stale.log" 2>&1
    status=$?
    if [ $status -ne 1 ]; then
        cat "$work/stale.log"
        report "$stale: exit status $status, expected 1 (violations)"
    else
        expect_messages "$stale" "${stale%.rst}.expect" "$work/stale.log"
    fi
else
    report "$stale or its .expect file is missing"
fi

if [ $failures -ne 0 ]; then
    echo "test_handoff: $failures failures"
    exit 1
fi
echo "test_handoff: all passed"

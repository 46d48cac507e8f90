#!/usr/bin/env bash
# scripts/same_pins.py on hand-made nextpnr log lines and on a scratch
# repository whose constraints change after the base commit
set -u
cd "$(dirname "$0")/.."
cases=tests/cases/same_pins
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
passed=0
failed=0

# expect NAME EXIT LINE COMMAND...
expect() {
  local name=$1 exit_expected=$2 line=$3
  shift 3
  "$@" > "$work/$name.log" 2>&1
  local status=$?
  if [ $status -eq "$exit_expected" ] && grep -qF -- "$line" "$work/$name.log"; then
    echo "PASS $name: $line"
    passed=$((passed + 1))
  else
    sed 's/^/  /' "$work/$name.log"
    echo "FAIL $name: exit $status, expected $exit_expected with: $line"
    failed=$((failed + 1))
  fi
}

# scratch repository: one commit as the base, one with a changed constraint
repo=$work/repo
mkdir -p "$repo/scripts" "$repo/constraints"
cp scripts/same_pins.py "$repo/scripts/"
echo 'LOCATE COMP "adc_a_clk" SITE "A1";' > "$repo/constraints/digitizer.lpf"
git -C "$repo" init -q && git -C "$repo" add -A &&
  git -C "$repo" -c user.name=test -c user.email=test@localhost commit -q -m base || { echo "FAIL scratch repository"; exit 1; }
base=$(git -C "$repo" rev-parse HEAD)
run() { python3 "$repo/scripts/same_pins.py" --base "$base" "$@"; }

expect same 0 "PASS pins: all 2 pins on the same bels in both routed releases" run $cases/release1.log $cases/release2_same.log
expect moved 1 "FAIL pins: 1 of 2 pins differ between the releases" run $cases/release1.log $cases/release2_moved.log
expect no_pins 1 "FAIL pins: no pin placement" run $cases/release1.log $cases/no_pins.log
expect missing_log 1 "FAIL pins:" run $cases/release1.log $cases/absent.log
expect unchanged 0 "PASS constraints: constraints/ is that of release 1.0" run $cases/release1.log $cases/release2_same.log
echo 'LOCATE COMP "adc_a_clk" SITE "B1";' > "$repo/constraints/digitizer.lpf"
git -C "$repo" -c user.name=test -c user.email=test@localhost commit -q -am moved
expect changed 1 "FAIL constraints: constraints/ differs from release 1.0" run $cases/release1.log $cases/release2_same.log
expect bad_base 1 "FAIL constraints: git diff could not compare" python3 "$repo/scripts/same_pins.py" --base 0000000 \
  $cases/release1.log $cases/release2_same.log

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]

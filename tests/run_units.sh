#!/bin/bash
# runs every unit testbench, UNIT_JOBS at a time (four by default), and fails if any of them fails
set -u
cd "$(dirname "$0")/.."
logs=build/unit_logs
mkdir -p "$logs"
rm -f "$logs"/*.status
jobs=${UNIT_JOBS:-4}

# the longest units start first, so that none of them is left to run alone at the end
first="store sdram shape capture dsp muon"
{
  for unit in $first; do [ -f "tb/unit/$unit/run.sh" ] && echo "tb/unit/$unit/run.sh"; done
  ls tb/unit/*/run.sh | grep -v -E "/($(echo $first | tr ' ' '|'))/run.sh$"
} | xargs -P "$jobs" -I{} sh -c '
  unit=$(basename $(dirname {}))
  begun=$(date +%s)
  bash {} > '"$logs"'/$unit.log 2>&1
  status=$?
  echo $status $(( $(date +%s) - begun )) > '"$logs"'/$unit.status
'

passed=0
failed=0
for script in tb/unit/*/run.sh; do
  unit=$(basename "$(dirname "$script")")
  read -r status seconds 2>/dev/null < "$logs/$unit.status" || { status=missing; seconds=0; }
  summary=$(grep -E "^[0-9]+ passed, [0-9]+ failed" "$logs/$unit.log" | tail -1)
  if [ "$status" = 0 ] && [ -n "$summary" ]; then
    echo "PASS $unit: $summary in $seconds s"
    passed=$((passed + 1))
  else
    echo "FAIL $unit (exit $status): ${summary:-no summary line}"
    tail -20 "$logs/$unit.log"
    failed=$((failed + 1))
  fi
done
echo "units: $passed passed, $failed failed"
[ "$failed" -eq 0 ]

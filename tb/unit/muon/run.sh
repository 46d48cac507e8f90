#!/bin/sh
# unit testbenches of the muon buffer; prints "N passed, M failed" and fails on any failure
set -u
root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${BUILD:-$root/build/muon/unit}
mkdir -p "$build"
cd "$root"

rtl="rtl/muon/muon_pkg.sv rtl/muon/muon_histogram.sv rtl/muon/muon_channel.sv rtl/muon/muon_buffer.sv"

build_model() {
  name=$1
  top=$2
  shift 2
  verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --top-module "$top" \
    -Itb/unit/muon -Mdir "$build/$name" -o sim "$@" > "$build/$name.build.log" 2>&1
}

# runs one model and adds its summary line to the totals
passed=0
failed=0
run() {
  name=$1
  shift
  if [ ! -x "$build/$name/sim" ]; then
    echo "build of $name failed, see $build/$name.build.log"
    failed=$((failed + 1))
    return
  fi
  timeout 600 "$build/$name/sim" "$@" > "$build/$name.log" 2>&1
  grep "^FAIL" "$build/$name.log" | head -10
  summary=$(grep -E "^[0-9]+ passed, [0-9]+ failed$" "$build/$name.log" | tail -1)
  if [ -z "$summary" ]; then
    echo "no summary line from $name"
    failed=$((failed + 1))
    return
  fi
  echo "$name: $summary"
  passed=$((passed + ${summary%% passed*}))
  failed=$((failed + $(echo "$summary" | sed 's/.*passed, \([0-9]*\) failed/\1/')))
}

if [ "${1:-}" = "--bad-input" ]; then
  # a configuration that differs from the model, a histogram without forwarding, and
  # read strobes closer than the buffer's assertion allows
  build_model unit_bad tb_muon $rtl tb/unit/muon/tb_muon.sv
  sed 's/match5 <= valid3 \&\&/match5 <= 1'"'"'b0 \&\&/' rtl/muon/muon_histogram.sv > "$build/histogram_unforwarded.sv"
  build_model histogram_bad tb_histogram "$build/histogram_unforwarded.sv" tb/unit/muon/tb_histogram.sv
  caught=0
  run unit_bad +bad_input
  [ "$failed" -gt 0 ] && caught=$((caught + 1))
  failed=0
  run histogram_bad
  [ "$failed" -gt 0 ] && caught=$((caught + 1))
  failed=0
  timeout 600 "$build/unit_bad/sim" +strobe_gap=3 > "$build/unit_strobe_gap.log" 2>&1
  grep -q "read strobes less than four cycles apart" "$build/unit_strobe_gap.log" && caught=$((caught + 1))
  if [ "$caught" -ne 3 ]; then
    echo "bad input was not detected ($caught of 3)"
    exit 1
  fi
  echo "bad input detected (3 of 3)"
  exit 0
fi

build_model histogram tb_histogram rtl/muon/muon_histogram.sv tb/unit/muon/tb_histogram.sv
build_model unit tb_muon $rtl tb/unit/muon/tb_muon.sv
run histogram
run unit

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]

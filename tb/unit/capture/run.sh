#!/usr/bin/env bash
# usage: tb/unit/capture/run.sh [test ...]
set -u

root=$(cd "$(dirname "$0")/../../.." && pwd)
bench=$root/tb/unit/capture
out=$root/build/capture/unit
mkdir -p "$out"
export TMPDIR=/tmp
cd "$root"

passed=0
failed=0

record() {
  if [ "$2" = pass ]; then passed=$((passed + 1)); echo "pass $1"
  else failed=$((failed + 1)); echo "FAIL $1"; fi
}

library="rtl/common/cdc_sync.sv rtl/common/reset_sync.sv rtl/common/cdc_reset_pair.sv rtl/common/cdc_pulse.sv
  rtl/common/cdc_handshake.sv rtl/common/cdc_async_fifo.sv rtl/common/pps_window.sv"
capture="rtl/capture/capture_front.sv rtl/capture/phase_sampler.sv rtl/capture/clock_monitor.sv
  rtl/capture/capture_align.sv rtl/capture/adc_serial.sv rtl/capture/adc_capture.sv rtl/capture/aux_capture.sv"

# lint, the primitive models carry their own timescale
for top in adc_capture aux_capture pps_window; do
  if verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL -Wno-UNUSEDPARAM -Wno-PROCASSINIT \
       --timescale 1ps/1ps --top-module $top $library $capture -f sim/prims/prims.f > "$out/lint_$top.log" 2>&1
  then record "lint $top" pass; else record "lint $top" fail; fi
done

# pps window, both simulators
if verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module pps_window_tb \
     -Mdir "$out/obj_pps" -o pps_window_tb rtl/common/pps_window.sv "$bench/pps_window_tb.sv" \
     > "$out/build_pps.log" 2>&1 && "$out/obj_pps/pps_window_tb" > "$out/pps_verilator.log" 2>&1 &&
   grep -q "^PASS pps_window" "$out/pps_verilator.log"
then record "pps_window verilator" pass; else record "pps_window verilator" fail; fi

if iverilog -g2012 -o "$out/pps.vvp" rtl/common/pps_window.sv "$bench/pps_window_tb.sv" > "$out/build_pps_icarus.log" 2>&1 &&
   vvp -n "$out/pps.vvp" > "$out/pps_icarus.log" 2>&1 && grep -q "^PASS pps_window" "$out/pps_icarus.log"
then record "pps_window icarus" pass; else record "pps_window icarus" fail; fi

if verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module pps_window_limit_tb \
     -Mdir "$out/obj_pps_limit" -o pps_window_limit_tb rtl/common/pps_window.sv "$bench/pps_window_limit_tb.sv" \
     > "$out/build_pps_limit.log" 2>&1 && "$out/obj_pps_limit/pps_window_limit_tb" > "$out/pps_limit_verilator.log" 2>&1 &&
   grep -q "^PASS pps_window_limit" "$out/pps_limit_verilator.log"
then record "pps_window_limit verilator" pass; else record "pps_window_limit verilator" fail; fi

if iverilog -g2012 -o "$out/pps_limit.vvp" rtl/common/pps_window.sv "$bench/pps_window_limit_tb.sv" \
     > "$out/build_pps_limit_icarus.log" 2>&1 &&
   vvp -n "$out/pps_limit.vvp" > "$out/pps_limit_icarus.log" 2>&1 && grep -q "^PASS pps_window_limit" "$out/pps_limit_icarus.log"
then record "pps_window_limit icarus" pass; else record "pps_window_limit icarus" fail; fi

# capture testbench, one build and one run per case
if ! verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --timescale 1ps/1ps --top-module capture_tb \
       -Mdir "$out/obj_tb" -o capture_tb $library $capture -f sim/prims/prims.f \
       "$bench/capture_adc_model.sv" "$bench/capture_tb.sv" > "$out/build_tb.log" 2>&1; then
  record "capture_tb build" fail
fi

cases=${*:-"basic two_edges straddle drift dead aux bad_round_trip"}
for name in $cases; do
  case $name in
    two_edges) echo "$name +delayf_tap_ps=35" ;;
    *) echo "$name" ;;
  esac
done > "$out/cases.txt"

run_case() {
  name=$1; shift
  timeout 1200 "$out/obj_tb/capture_tb" +test=$name "$@" > "$out/$name.log" 2>&1
}
export -f run_case
export out
xargs -P 2 -L 1 bash -c 'run_case "$@"' _ < "$out/cases.txt"

while read -r name extra; do
  log=$out/$name.log
  if [ "$name" = bad_round_trip ]; then
    # a round trip 0.6 cycle away from the register must be seen as a latency error
    if grep -q "latency mismatch" "$log" && grep -q "^FAIL bad_round_trip" "$log"
    then record "$name (check fires)" pass; else record "$name (check fires)" fail; fi
  elif grep -q "^PASS $name" "$log"; then
    record "$name" pass
  else
    record "$name" fail
    grep -m 5 "ERROR\|FAIL" "$log"
  fi
done < "$out/cases.txt"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]

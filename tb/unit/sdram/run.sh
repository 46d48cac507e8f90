#!/usr/bin/env bash
# usage: tb/unit/sdram/run.sh [rtl directory]
set -u

root=$(cd "$(dirname "$0")/../../.." && pwd)
rtl=$(cd "${1:-$root/rtl/sdram}" && pwd)
bench=$root/tb/unit/sdram
out=${BUILD:-$root/build/sdram/unit}
mkdir -p "$out"
export TMPDIR=/tmp

passed=0
failed=0

record() {
  if [ "$2" = pass ]; then passed=$((passed + 1)); echo "pass $1"
  else failed=$((failed + 1)); echo "FAIL $1"; fi
}

sources="$rtl/sdram_sequencer.sv $rtl/sdram_controller.sv"

# lint
if verilator --lint-only -Wall --top-module sdram_sequencer $rtl/sdram_sequencer.sv > "$out/lint.log" 2>&1
then record "lint sdram_sequencer" pass; else record "lint sdram_sequencer" fail; fi

# testbench at board delay corners: clock out, pin out, trace (ns)
verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --top-module tb_sdram_controller \
  -Mdir "$out/obj" "$bench/prims.sv" "$root/sim/prims/BB.v" "$root/sim/prims/DELAYG.v" "$bench/sdram_model.sv" $sources "$bench/tb_sdram_controller.sv" \
  > "$out/build.log" 2>&1 || echo "build of tb_sdram_controller failed"

corner() {
  local name=$1 expect=$2 log="$out/$1.log"
  shift 2
  local result=fail
  if [ -x "$out/obj/Vtb_sdram_controller" ]; then
    timeout 90 "$out/obj/Vtb_sdram_controller" +name=$name "$@" > "$log" 2>&1
    if [ "$expect" = pass ] && grep -q "^PASS $name" "$log"; then result=pass; fi
    if [ "$expect" = fail ] && grep -q "^FAIL $name" "$log" && grep -q "ERROR read" "$log"; then result=pass; fi
  fi
  record "$name" $result
  grep -E "^$name:|words per cycle|watchdog" "$log" 2>/dev/null
}

corner nominal pass +clock_out=3.5 +pin_out=3.5 +trace=0.5 +verilator+seed+1
corner fast pass +clock_out=2.0 +pin_out=2.0 +trace=0.4 +verilator+seed+2
corner slow pass +clock_out=5.0 +pin_out=5.0 +trace=0.6 +verilator+seed+3
corner clock_early pass +clock_out=2.0 +pin_out=2.5 +trace=0.4 +verilator+seed+4
corner clock_late pass +clock_out=5.0 +pin_out=4.5 +trace=0.6 +verilator+seed+5

# with the read delay of 60 taps the window sits later, so a round trip of 16 ns is
# beyond its far end, and the check must see it
corner long_round_trip_detected fail +clock_out=7.5 +pin_out=7.5 +trace=1.0 +verilator+seed+6

# unit timing, clk_sdram a third above 100 MHz, two seeds side by side; the io
# cells of sdram_controller can not be placed out of context, so the sequencer
# behind them is timed
(cd "$out" &&
  yosys -p "read_slang $rtl/sdram_sequencer.sv --top sdram_sequencer; synth_ecp5 -top sdram_sequencer -json sequencer.json; tee -o synth_stat.txt stat" > synth.log 2>&1)
for seed in 1 2; do
  (cd "$out" && timeout 900 nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --json sequencer.json \
    --freq 133 --seed $seed --report pnr_report_seed$seed.json > pnr_seed$seed.log 2>&1) &
done
wait
for seed in 1 2; do
  log="$out/pnr_seed$seed.log"
  if grep -q "Max frequency for clock 'clk_sdram'.*PASS at 133.00 MHz" "$log" 2>/dev/null &&
     ! grep -q "FAIL at" "$log"
  then record "timing sdram_sequencer 133 MHz seed $seed" pass; else record "timing sdram_sequencer 133 MHz seed $seed" fail; fi
  grep "Max frequency" "$log" 2>/dev/null | tail -1
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]

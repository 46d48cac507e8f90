#!/bin/sh
# unit tests of the event store; prints "N passed, M failed" and fails on any failure
set -u
root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${BUILD:-$root/build/store/unit}
rtl_root=${RTL:-$root/rtl}
mkdir -p "$build"

sources="$rtl_root/common/digitizer_pkg.sv $rtl_root/store/store_pkg.sv
  $rtl_root/common/cdc_sync.sv $rtl_root/common/cdc_reset_pair.sv
  $rtl_root/common/cdc_async_fifo.sv $rtl_root/common/cdc_handshake.sv
  $rtl_root/store/trace_slots.sv $rtl_root/store/slot_manager.sv
  $rtl_root/store/write_dma.sv $rtl_root/store/read_dma.sv $rtl_root/store/event_store.sv
  $root/sim/prims/DP16KD.v $root/tb/unit/store/tb_event_store.sv"

build_model() {
  name=$1
  shift
  rm -f "$build/$name/sim"
  verilator --binary --timing --timescale 1ns/1ps -j 2 -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN \
    --top-module tb_event_store -I"$root/tb/unit/store" "$@" \
    --Mdir "$build/$name" -o sim $sources > "$build/$name.build.log" 2>&1
}

failed=0
passed=0

# elaboration by slang as well, which is stricter than the simulator on declarations
rtl=$(echo "$sources" | tr ' ' '\n' | grep -v -e /tb/ -e /sim/ | tr '\n' ' ')
if TMPDIR=${TMPDIR:-/tmp} yosys -q -l "$build/elaborate.log" -p "read_slang $rtl --top event_store" \
     > /dev/null 2>&1; then
  passed=$((passed + 1))
  echo "pass elaborate"
else
  failed=$((failed + 1))
  echo "FAIL elaborate"
  grep -A3 "error" "$build/elaborate.log" | head -8
fi

build_model small
build_model sweep -GLATEST=5
build_model staged -GSAMPLE_STAGES=2 -GTRIGGER_STAGES=2
build_model skewed -GSAMPLE_STAGES=3 -GTRIGGER_STAGES=1
for model in small sweep staged skewed; do
  if [ ! -x "$build/$model/sim" ]; then
    echo "build of $model failed, see $build/$model.build.log"
    tail -20 "$build/$model.build.log"
    failed=$((failed + 1))
  fi
done

run() {
  model=$1
  test=$2
  label=${3:-$test}
  if [ -x "$build/$model/sim" ] &&
     timeout 600 "$build/$model/sim" +test="$test" > "$build/$label.log" 2>&1 &&
     grep -q "^PASS $test" "$build/$label.log"; then
    passed=$((passed + 1))
    echo "pass $label"
  else
    failed=$((failed + 1))
    echo "FAIL $label"
    grep -i "error" "$build/$label.log" | head -5
  fi
}

for test in basic r1_overlap refill lost lost_clear sdram_reset_pending free_in_flight \
            sys_then_sdram_reset sys_reset_copy window abort bus_reset_stream \
            sdram_reset_stream first_cycle dropped_carry aux_dead sys_reset_recording \
            sys_reset_handed sdram_reset_states pll_reset_states chained_requests; do
  run small "$test"
done
run sweep abort_sweep

# transport stages on the inputs: every trace and header exactly as without them
for test in basic r1_overlap refill lost lost_clear aux_dead first_cycle; do
  run staged "$test" "staged_$test"
  run skewed "$test" "skewed_$test"
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]

#!/bin/sh
# synthesis and out-of-context place and route of the event store, seeds side by side
set -eu
root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${BUILD:-$root/build/store/timing}
seeds=${SEEDS:-${SEED:-1 2}}
mkdir -p "$build"
export TMPDIR=${TMPDIR:-/tmp}

sources="$root/rtl/common/digitizer_pkg.sv $root/rtl/store/store_pkg.sv
  $root/rtl/common/cdc_sync.sv $root/rtl/common/cdc_reset_pair.sv
  $root/rtl/common/cdc_async_fifo.sv $root/rtl/common/cdc_handshake.sv
  $root/rtl/store/trace_slots.sv $root/rtl/store/slot_manager.sv
  $root/rtl/store/write_dma.sv $root/rtl/store/read_dma.sv $root/rtl/store/event_store.sv"

yosys -q -l "$build/synth.log" -p "
  read_slang $(echo $sources) --top event_store;
  synth_ecp5 -top event_store -json $build/event_store.json;
  tee -o $build/utilization.txt stat"

for seed in $seeds; do
  nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --seed "$seed" \
    --json "$build/event_store.json" --pre-pack "$root/tb/unit/store/clocks.py" \
    --report "$build/report_seed$seed.json" --log "$build/pnr_seed$seed.log" > /dev/null 2>&1 &
done
wait

status=0
for seed in $seeds; do
  results=$(grep "Max frequency for clock" "$build/pnr_seed$seed.log" | tail -3)
  if [ -z "$results" ]; then
    echo "seed $seed: no timing result, see $build/pnr_seed$seed.log"
    status=1
    continue
  fi
  echo "$results" | sed "s/^/seed $seed: /"
  case "$results" in *FAIL*) status=1 ;; esac
done
grep -E "TRELLIS_COMB:|TRELLIS_FF:|DP16KD:|TRELLIS_RAMW:" "$build/pnr_seed$(echo $seeds | cut -d' ' -f1).log" | tail -4
exit $status

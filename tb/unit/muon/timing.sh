#!/bin/sh
# synthesis and out-of-context place and route of the muon buffer, seeds side by side
set -eu
root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${BUILD:-$root/build/muon/timing}
seeds=${SEEDS:-${SEED:-1 2}}
mkdir -p "$build"
export TMPDIR=${TMPDIR:-/tmp}

sources="$root/rtl/muon/muon_pkg.sv $root/rtl/muon/muon_histogram.sv
  $root/rtl/muon/muon_channel.sv $root/rtl/muon/muon_buffer.sv"

yosys -q -l "$build/synth.log" -p "
  read_slang $(echo $sources) --top muon_buffer;
  synth_ecp5 -top muon_buffer -json $build/muon_buffer.json;
  tee -o $build/utilization.txt stat"

for seed in $seeds; do
  nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --seed "$seed" \
    --json "$build/muon_buffer.json" --pre-pack "$root/tb/unit/muon/clocks.py" \
    --report "$build/report_seed$seed.json" --log "$build/pnr_seed$seed.log" > /dev/null 2>&1 &
done
wait

status=0
for seed in $seeds; do
  result=$(grep -E "Max frequency for clock" "$build/pnr_seed$seed.log" | tail -1)
  if grep -q "^ERROR" "$build/pnr_seed$seed.log" || [ ! -s "$build/report_seed$seed.json" ]; then
    echo "seed $seed: FAIL, nextpnr did not finish, see $build/pnr_seed$seed.log"
    status=1
    continue
  fi
  if [ -z "$result" ]; then
    echo "seed $seed: no timing result, see $build/pnr_seed$seed.log"
    status=1
    continue
  fi
  echo "seed $seed: $result"
  case "$result" in *FAIL*) status=1 ;; esac
done
grep -E "TRELLIS_COMB|TRELLIS_FF|DP16KD|PDPW16KD|TRELLIS_RAMW" "$build/pnr_seed$(echo $seeds | cut -d' ' -f1).log" | tail -5
exit $status

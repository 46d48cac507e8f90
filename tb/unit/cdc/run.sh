#!/usr/bin/env bash
# usage: tb/unit/cdc/run.sh [rtl directory]
set -u

root=$(cd "$(dirname "$0")/../../.." && pwd)
rtl=$(cd "${1:-$root/rtl/common}" && pwd)
bench=$root/tb/unit/cdc
out=${BUILD:-$root/build/sdram/cdc}
mkdir -p "$out"
export TMPDIR=/tmp

passed=0
failed=0

record() {
  if [ "$2" = pass ]; then passed=$((passed + 1)); echo "pass $1"
  else failed=$((failed + 1)); echo "FAIL $1"; fi
}

library="$rtl/cdc_sync.sv $rtl/reset_sync.sv $rtl/cdc_reset_pair.sv"

# lint, init values on flops are intended
for top in cdc_async_fifo cdc_pulse cdc_handshake; do
  if verilator --lint-only -Wall -Wno-PROCASSINIT --top-module $top $library $rtl/$top.sv > "$out/lint_$top.log" 2>&1
  then record "lint $top" pass; else record "lint $top" fail; fi
done

# simulation, five clock pairs (half periods in ns)
build() {
  verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --top-module "$1" \
    -Mdir "$out/obj_$1" $library $2 "$bench/$1.sv" > "$out/build_$1.log" 2>&1
}

build tb_cdc_async_fifo "$rtl/cdc_async_fifo.sv" || echo "build of tb_cdc_async_fifo failed"
build tb_cdc_pulse_handshake "$rtl/cdc_pulse.sv $rtl/cdc_handshake.sv" || echo "build of tb_cdc_pulse_handshake failed"

# the handshake again with a load flop for every 4 bits, as a copy wider than LOAD_W has
verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --top-module tb_cdc_pulse_handshake -GLOAD_W=4 \
  -Mdir "$out/obj_tb_cdc_wide_handshake" -o Vtb_cdc_wide_handshake $library $rtl/cdc_pulse.sv $rtl/cdc_handshake.sv \
  "$bench/tb_cdc_pulse_handshake.sv" > "$out/build_tb_cdc_wide_handshake.log" 2>&1 ||
  echo "build of tb_cdc_wide_handshake failed"

clocks="3.55:5.15 6.85:2.45 5.0:5.0065 2.1:17.3 17.3:2.1"
seed=1
for bench_top in tb_cdc_async_fifo tb_cdc_pulse_handshake tb_cdc_wide_handshake; do
  for pair in $clocks; do
    name="${bench_top#tb_cdc_}_${pair/:/_}"
    log="$out/$name.log"
    if [ -x "$out/obj_$bench_top/V$bench_top" ] &&
       timeout 300 "$out/obj_$bench_top/V$bench_top" +name=$name +whalf=${pair%:*} +rhalf=${pair#*:} \
         +verilator+seed+$seed > "$log" 2>&1 && grep -q "^PASS $name" "$log"
    then record "$name" pass; else record "$name" fail; fi
    grep -E "^$name:" "$log" 2>/dev/null
    seed=$((seed + 1))
  done
done

# bounded proof of the pointer properties
rm -rf "$out/fifo_formal"
sed "s#\.\./\.\./\.\./rtl/common#$rtl#" "$bench/fifo_formal.sby" > "$out/fifo_formal.sby"
cp "$bench/fifo_formal.sv" "$out/"
if (cd "$out" && timeout 900 sby -f -d fifo_formal fifo_formal.sby > fifo_formal.log 2>&1) &&
   grep -q "DONE (PASS" "$out/fifo_formal.log"
then record "formal fifo pointers" pass; else record "formal fifo pointers" fail; fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]

#!/bin/bash
# not named run.sh, so that tests/run_units.sh leaves it to the flash test
set -u
root=$(cd "$(dirname "$0")/../../.." && pwd)
cd "$root"

usage="usage: run_upgrade.sh OLD_FLASH FIELD_BIT OUT [PLUSARG...]"
old=${1:?$usage}
field_bit=${2:?$usage}
out=${3:?$usage}
shift 3
obj=${FLASH_UPGRADE_OBJ:-build/flash_upgrade/obj}
bridge=${FLASH_UPGRADE_BRIDGE:-rtl/bus/flash_bridge.sv}

fail() {
  echo "FAIL $1"
  echo "0 passed, 1 failed"
  exit 1
}

for tool in verilator ecpmulti ecpunpack python3; do
  command -v $tool > /dev/null || fail "flash upgrade: $tool is not installed"
done
for file in "$old" "$field_bit" "$bridge"; do
  [ -s "$file" ] || fail "flash upgrade: $file is missing"
done
rm -rf "$out"
mkdir -p "$out/bit" "$obj"
cp "$old" "$out/old.bin"
begun=$(date +%s)

# testbench
files=$(sed "s#^rtl/bus/flash_bridge.sv\$#$bridge#" tb/unit/bus/rtl_files.txt)
verilator --binary --timing -j 2 -O3 -CFLAGS -O2 -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
  --top-module tb_flash_upgrade -Mdir "$obj" -o tb_flash_upgrade \
  $files tb/unit/flash_upgrade/image_flash_model.sv tb/unit/flash_upgrade/tb_flash_upgrade.sv \
  > "$out/build.log" 2>&1 || { tail -30 "$out/build.log"; fail "flash upgrade: testbench did not build"; }
built=$(date +%s)

# new field region, the first 4 MiB of the flash image that make flash builds from the new bitstream
cp "$field_bit" "$out/bit/digitizer_top.bit"
env -u FALLBACK_BIT bash flow/flash.sh "$out" > "$out/field.log" 2>&1 || { sed 's/^/  /' "$out/field.log"; fail "flash upgrade: flow/flash.sh rejected $field_bit"; }
head -c $((4 << 20)) "$out/flash/flash.bin" > "$out/field_region.bin"
rm -f "$out/flash/flash.bin" "$out/flash/golden.bin"
placed=$(date +%s)

# upgrade through the bridge
timeout ${FLASH_UPGRADE_TIMEOUT:-1800} "$obj/tb_flash_upgrade" +old="$out/old.bin" +image="$out/field_region.bin" \
  +dump="$out/result.bin" "$@" > "$out/sim.log" 2>&1
grep -E "^(PASS|FAIL|  )|^(erase|program|verify|controller):" "$out/sim.log"
summary=$(grep -E "^[0-9]+ passed, [0-9]+ failed$" "$out/sim.log" | tail -1)
simulated=$(date +%s)
[ -n "$summary" ] || { tail -20 "$out/sim.log"; fail "flash upgrade: the testbench ended without a summary line"; }
sim_failed=$(echo "$summary" | sed 's/.*passed, \([0-9]*\) failed/\1/')

# comparison of the written flash
python3 scripts/check_flash_upgrade.py "$out/old.bin" "$out/result.bin" "$out/field_region.bin" > "$out/compare.log" 2>&1
compare=$?
cat "$out/compare.log"
finished=$(date +%s)

echo "flash upgrade: build $((built - begun)) s, field image $((placed - built)) s, simulation $((simulated - placed)) s," \
  "comparison $((finished - simulated)) s"
[ "$sim_failed" = 0 ] && [ $compare -eq 0 ]

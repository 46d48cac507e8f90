#!/bin/bash
# usage: tb/unit/shape_unit/run.sh [test ...]
# BUILD sets the log folder, RTL and REFMODEL copies of rtl/ and refmodel/ to run instead, SEED and CYCLES
# the random test. faults.sh runs this script on copies of rtl/ with planted faults, and on the testbench
# built with a wrong expectation, and shows every check of the clean run failing under at least one of them.
set -u

root=$(cd "$(dirname "$0")/../../.." && pwd)
bench=$root/tb/unit/shape_unit
build=${BUILD:-$root/build/shape_unit/sim}
rtl=$(cd "${RTL:-$root/rtl}" && pwd)
model=$(cd "${REFMODEL:-$root/refmodel}" && pwd)
seed=${SEED:-1}
cycles=${CYCLES:-60000}
mkdir -p "$build"
export TMPDIR=${TMPDIR:-/tmp}
start=$(date +%s)

tests=${*:-"amplitude_range other_shape reload_mid_traffic write_after_load write_in_load_burst bus_reset_read
  sys_reset_replay sys_reset_at_load bus_reset_in_flight back_to_back_loads config_restart random"}

passed=0
failed=0

record() {
  if [ "$2" = pass ]; then passed=$((passed + 1)); echo "pass $1"
  else failed=$((failed + 1)); echo "FAIL $1"; fi
}

# sources from the design's file list, read from the RTL under test
sources=$(cat "$root/flow/rtl_files.f" |
  sed -e 's/#.*//' -e '/^ *$/d' -e "s#^\.\./rtl/#$rtl/#" -e "s#^\.\./#$root/#" | awk '!seen[$0]++' | tr '\n' ' ')
prims=$(sed "s#^#$root/#" "$root/sim/prims/prims.f" | tr '\n' ' ')

# lint each unit on its own with the files it needs, with the design's lint options
lint_sources=$(echo "$sources" | tr ' ' '\n' | grep -e /common/ -e /shape/ -e pipe_delay | tr '\n' ' ')
for top in shape_trigger shape_store; do
  if verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL -Wno-UNUSEDPARAM -Wno-PROCASSINIT \
       -Wno-PINCONNECTEMPTY -Wno-SYNCASYNCNET --timescale 1ns/1ps \
       --top-module $top "$root/sim/prims/MULT18X18D.v" $lint_sources > "$build/lint_$top.log" 2>&1
  then record "lint $top" pass; else record "lint $top" fail; grep -m 5 "^%" "$build/lint_$top.log"; fi
done

# the testbench with the model linked in
rm -f "$build/obj/tb_shape_unit"
if ! verilator --binary --timing -j "${JOBS:-2}" -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
     --top-module tb_shape_unit --Mdir "$build/obj" -o tb_shape_unit -I"$model" -I"$bench" \
     $prims $sources "$bench/tb_shape_unit.sv" "$model/refmodel.cpp" \
     ${SHAPE_UNIT_DEFINES:-} -CFLAGS "-std=c++17 -O1 -I$model" > "$build/build.log" 2>&1; then
  grep -i "error" "$build/build.log" | grep -v "Command Failed" | cut -c1-240 | head -20
fi
if [ ! -x "$build/obj/tb_shape_unit" ]; then
  record "build tb_shape_unit" fail
  for test in $tests; do record "$test" fail; done
  echo "$passed passed, $failed failed"
  exit 1
fi

# one process a test, so a hang or a crash costs only its own test
for test in $tests; do
  log=$build/$test.log
  if timeout 900 "$build/obj/tb_shape_unit" +test="$test" +seed="$seed" +cycles="$cycles" > "$log" 2>&1 &&
     grep -q "^tb_shape_unit finished $test" "$log" && ! grep -q "^FAIL " "$log"
  then record "$test" pass; else record "$test" fail; fi
  grep "^FAIL " "$log" | head -12
done

echo "run time $(( $(date +%s) - start )) s"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]

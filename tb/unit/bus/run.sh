#!/bin/sh
# unit testbench of the host bus, registers, bridges, timestamp and flash bridge
set -u
root=$(cd "$(dirname "$0")/../../.." && pwd)
build="${BUS_BUILD:-$root/build/bus}/sim"
cases="$root/tests/cases/bus_register_reset.txt"
mkdir -p "$build"
cd "$root"

files=$(cat tb/unit/bus/rtl_files.txt)
coverage=""
[ "${1:-}" = "--coverage" ] && coverage="--coverage-line"
bench() {
  verilator --binary --timing -j 2 $coverage -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
    --top-module tb_bus -Itb/unit/bus -Mdir "$1" -o tb_bus \
    rtl/common/cdc_async_fifo.sv $2 tb/unit/bus/spi_flash_model.sv tb/unit/bus/muon_port_model.sv \
    tb/unit/bus/tb_bus.sv \
    > "$1.log" 2>&1 || { tail -30 "$1.log"; echo "0 passed, 1 failed"; exit 1; }
}

bench "$build/obj" "$files"

run() {
  "${3:-$build/obj}/tb_bus" +cases="$1" > "$2" 2>&1
  grep -E "^FAIL|passed, .* failed" "$2"
  summary=$(grep -E "^[0-9]+ passed, [0-9]+ failed$" "$2" | tail -1)
  [ -n "$summary" ] || { echo "no summary line in $2"; return 2; }
  [ "$(echo "$summary" | sed 's/.*passed, \([0-9]*\) failed/\1/')" = 0 ]
}

if [ "${1:-}" = "--bad-input" ]; then
  # a wrong reset value in a copy of the register table must be caught
  sed 's/^0024 03E8/0024 03E9/' "$cases" > "$build/bad_register_reset.txt"
  if run "$build/bad_register_reset.txt" "$build/bad.log"; then
    echo "bad input was not detected"
    exit 1
  fi
  # a bus that fetches the next slow word before it is wanted must be caught by the pop counts
  sed 's/assign slow_allowed = start || (!slow_wait \&\& !offered \&\& !offered_last);/assign slow_allowed = start || !slow_wait;/' \
    rtl/bus/host_bus.sv > "$build/host_bus_prefetch.sv"
  cmp -s rtl/bus/host_bus.sv "$build/host_bus_prefetch.sv" && { echo "prefetch edit did not apply"; exit 1; }
  bench "$build/prefetch" "$(echo "$files" | sed "s#rtl/bus/host_bus.sv#$build/host_bus_prefetch.sv#")"
  if run "$cases" "$build/prefetch.run.log" "$build/prefetch"; then
    echo "prefetching bus was not detected"
    exit 1
  fi
  # a lane multiplexer that picks the next group of lanes must be caught by the lane words
  sed 's/address\[7:2\] == 6.(8 + group)/address[7:2] == 6'"'"'(9 + group)/' \
    rtl/bus/sys_status_regs.sv > "$build/sys_status_shifted.sv"
  cmp -s rtl/bus/sys_status_regs.sv "$build/sys_status_shifted.sv" && { echo "lane edit did not apply"; exit 1; }
  bench "$build/shifted" "$(echo "$files" | sed "s#rtl/bus/sys_status_regs.sv#$build/sys_status_shifted.sv#")"
  if run "$cases" "$build/shifted.run.log" "$build/shifted"; then
    echo "shifted lane words were not detected"
    exit 1
  fi
  echo "bad input detected (3 of 3)"
  exit 0
fi

if [ -n "$coverage" ]; then
  rm -rf "$build/annotated" coverage.dat
  run "$cases" "$build/sim.log"
  result=$?
  mv coverage.dat "$build/coverage.dat"
  # files without an unhit line are not written by the annotator
  verilator_coverage --annotate-min 1 --annotate "$build/annotated" "$build/coverage.dat" | grep "Total coverage"
  echo "unhit lines of rtl/bus:"
  for file in rtl/bus/*.sv; do
    name=$(basename "$file")
    [ -f "$build/annotated/$name" ] && grep -nE '^%0{6}' "$build/annotated/$name" | sed "s#^#  $name:#"
  done
  exit $result
fi

run "$cases" "$build/sim.log"

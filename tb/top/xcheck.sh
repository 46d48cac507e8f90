#!/bin/bash
# usage: xcheck.sh [--release 1|2] [PLUSARG...]
set -uo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
cd "$root" || exit 1

fail() {
  echo "FAIL xcheck: $1"
  echo "0 passed, 1 failed"
  exit 1
}

release=1
if [ "${1:-}" = --release ]; then
  release=${2:-}
  shift $(($# < 2 ? 1 : 2))
fi

# the field image also checks the shape unit's outputs
case "$release" in
  1) build=${XCHECK_BUILD:-$root/build/xcheck}; release_options="" ;;
  2) build=${XCHECK_BUILD:-$root/build/xcheck-r2}; release_options="-DRELEASE2" ;;
  *) fail "--release takes 1 or 2, not '$release'" ;;
esac

for tool in yosys yosys-config iverilog vvp; do
  command -v $tool > /dev/null || fail "$tool is not installed"
done
tb_files="rtl/common/digitizer_pkg.sv tb/top/tb_pkg.sv tb/top/adc_chip.sv tb/top/xcheck_sdram.sv"
for file in flow/rtl_files.f flow/ecp5_io_cells.v sim/prims/prims.f $tb_files tb/top/xcheck_tb.sv; do
  [ -f "$file" ] || fail "$file is missing"
done
mkdir -p "$build"

# the ci build's SDRAM power-up wait (tb/top/run.sh), which the model checks
power_up=${XCHECK_POWER_UP_CYCLES:-2000}

# the image setting of the same release's synthesis
image=1
[ "$release" = 2 ] && image=0

# elaborated rtl
# Icarus does not parse every construct of the rtl, so the slang front end
# elaborates it and the plain Verilog result is simulated. Processes become
# multiplexers there, which propagate an unknown select where an if would
# take its else branch.
TMPDIR=/tmp yosys -q -l "$build/elaborate.log" -p "
  read_slang $(yosys-config --datdir)/ecp5/cells_bb.v flow/ecp5_io_cells.v -F flow/rtl_files.f -G RELEASE=$release -G IMAGE=$image \
    -G SDRAM_POWER_UP_CYCLES=$power_up --top digitizer_top
  hierarchy -top digitizer_top
  proc
  bwmuxmap
  opt_clean
  write_verilog -noattr $build/digitizer_top_elaborated.v" > /dev/null 2>&1 ||
  fail "yosys could not elaborate the rtl, see $build/elaborate.log"

iverilog -g2012 $release_options -DXCHECK -DSDRAM_POWER_UP_CYCLES=$power_up -o "$build/xcheck.vvp" -s xcheck_tb \
  $(cat sim/prims/prims.f) $tb_files "$build/digitizer_top_elaborated.v" tb/top/xcheck_tb.sv > "$build/iverilog.log" 2>&1 ||
  fail "iverilog could not build the testbench, see $build/iverilog.log"

vvp -n "$build/xcheck.vvp" "$@" > "$build/xcheck.log" 2>&1
status=$?
echo "release $release"
grep -E "^(PASS|FAIL) |^run: |^shape unit: |passed, .* failed" "$build/xcheck.log"
grep -qE "^[0-9]+ passed, 0 failed$" "$build/xcheck.log" || status=1
exit $status

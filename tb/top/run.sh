#!/bin/sh
# usage: run.sh [--release 1|2] [--coverage | --gate NETLIST.json] [ci|full|rate [TEST...]|rate_directed|rate_check|loopback|selfcheck|TEST...]
# --release 2 builds the field image in build/tbtop-r2, where ci, full and selfcheck take the release-2 lists
# --gate runs smoke in release 1 and r2_shape_amplitude in release 2 unless tests are named
set -u

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
jobs=${TBTOP_JOBS:-2}

mode=rtl
release=1
while [ $# -gt 0 ]; do
  case "$1" in
    --release)
      release=${2:-}
      shift $(($# < 2 ? 1 : 2))
      ;;
    --coverage) mode=coverage; shift ;;
    --gate)
      mode=gate
      if [ $# -lt 2 ]; then
        echo "FAIL gate: --gate needs the synthesized netlist (build/synth/digitizer_top.json)"
        echo "0 passed, 1 failed"
        exit 1
      fi
      netlist=$(cd "$(dirname "$2")" 2>/dev/null && pwd)/$(basename "$2")
      shift 2
      ;;
    *) break ;;
  esac
done

if [ "$mode" = gate ] && [ "$release" = 2 ]; then
  list=${1:-r2_shape_amplitude}
elif [ "$mode" = gate ]; then
  list=${1:-smoke}
else
  list=${1:-ci}
fi

# IMAGE as the synthesis of the same release sets it, so that image_register
# checks the value of the image that is built (1 fallback, 0 field image)
case "$release" in
  2) synth_script=$root/flow/synth_release2.tcl ;;
  *) synth_script=$root/flow/synth.tcl ;;
esac
image=$(sed -n 's/^read_slang .* -G IMAGE=\([01]\) .*/\1/p' "$synth_script" 2>/dev/null)
if [ "$(printf '%s\n' "$image" | grep -c .)" != 1 ]; then
  echo "FAIL build: $synth_script does not set IMAGE once on its read_slang line"
  echo "0 passed, 1 failed"
  exit 1
fi

# the field image has its own objects and lists; its probes name the shape
# unit, which the loopback build does not carry
case "$release:$mode:$list" in
  1:*) build=${TBTOP_BUILD:-$root/build/tbtop}; list_prefix=tests ;;
  2:*:loopback)
    echo "FAIL release 2: $mode $list runs on release 1 only"
    echo "0 passed, 1 failed"
    exit 1
    ;;
  2:*) build=${TBTOP_BUILD:-$root/build/tbtop-r2}; list_prefix=tests_r2 ;;
  *)
    echo "FAIL release: --release takes 1 or 2, not '$release'"
    echo "0 passed, 1 failed"
    exit 1
    ;;
esac

case "$mode:$list" in
  coverage:*) variant=coverage ;;
  gate:*) variant=gate ;;
  *:loopback) variant=loopback ;;
  *:selfcheck) [ "$release" = 2 ] && variant=ci || variant=loopback ;;
  rtl:rate|rtl:rate_directed) variant=rate ;;
  rtl:rate_check) variant=ratecheck ;;
  rtl:ci) variant=ci ;;
  *) variant=design ;;
esac

logs="$build/logs"
[ "$mode" = rtl ] || logs="$build/$variant/logs"
[ "$variant" = coverage ] && rm -rf "$build/$variant/coverage"
case "$variant" in rate|ratecheck) logs="$build/$variant/logs" ;; esac
mkdir -p "$build/$variant" "$logs"
binary="$build/$variant/obj/tb_top"

tb_sources="$here/tb_pkg.sv $here/refmodel_dpi.sv $here/adc_chip.sv $here/aux_adc.sv $here/pps_gen.sv
  $here/sdram_model.sv $here/bus_bfm.sv $here/tb_top.sv"

# build once
if [ "$variant" = loopback ]; then
  verilator --binary --timing -j "$jobs" -Wno-fatal -Wno-lint -Wno-style \
    --top-module tb_top -DLOOPBACK -DDUT_MODULE=loopback_top -I"$here" -I"$root/refmodel" \
    --Mdir "$build/$variant/obj" -o tb_top \
    "$root/rtl/common/digitizer_pkg.sv" $tb_sources "$here/loopback_top.sv" \
    "$root/refmodel/refmodel.cpp" -CFLAGS "-I$root/refmodel" \
    > "$logs/build_$variant.log" 2>&1
  status=$?
elif [ "$variant" = gate ]; then
  cd "$root" || exit 1
  cells=$(yosys-config --datdir 2>/dev/null)/ecp5
  missing=""
  command -v yosys > /dev/null || missing="$missing yosys"
  [ -f "$netlist" ] || missing="$missing $netlist"
  for file in common_sim.vh ccu2c_sim.vh; do
    [ -f "$cells/$file" ] || missing="$missing $cells/$file"
  done

  # yosys models DP16KD as a black box and MULT18X18D not at all
  for file in sim/prims/DP16KD.v sim/prims/MULT18X18D.v sim/prims/TRELLIS_IO.v; do
    [ -f "$file" ] || missing="$missing $file (no simulation model of this cell)"
  done
  if [ -n "$missing" ]; then
    echo "FAIL gate: missing$missing"
    echo "0 passed, 1 failed"
    exit 1
  fi

  gate_netlist="$build/$variant/digitizer_top_gate.v"
  if ! TMPDIR=/tmp yosys -q -l "$logs/write_verilog.log" \
      -p "read_json $netlist; write_verilog -noattr $gate_netlist" > /dev/null 2>&1; then
    echo "FAIL gate: yosys could not write the netlist, see $logs/write_verilog.log"
    echo "0 passed, 1 failed"
    exit 1
  fi

  # the field image's probes are named in tb_probes.svh, those inside the
  # shape unit and the store by their escaped hierarchical names
  release_options=""
  plain_nets=""
  escaped_nets=""
  if [ "$release" = 2 ]; then
    release_options="-DRELEASE2 -DGATE_NETLIST"
    plain_nets="load_done coefficient_entry coefficient_last"
    escaped_nets="u_bus.shape.u_shape_store.read_enable u_bus.shape.u_shape_store.rst_sys
      release2.u_shape_trigger.rst_sys release2.u_shape_trigger.pmt[0].valid_line"
    for pmt in 0 1 2; do
      escaped_nets="$escaped_nets release2.u_shape_trigger.pmt[$pmt].u_filter.sum
        release2.u_shape_trigger.pmt[$pmt].u_filter.hit"
    done
  fi

  # the flattened netlist keeps the probed nets as top-level wires, the
  # auxiliary words as one 24-bit vector
  # the domain resets themselves drive nothing in the design, so synthesis
  # leaves them undriven and the probes take each domain's first unit copy,
  # which releases on the same edge
  for net in clk_sys aux_valid aux_sample aux_count cap_dead cap_sample aux_dead rst_bus_copy rst_sys_copy rst_sdram_copy rst_aux $plain_nets; do
    if ! grep -qE "^ *wire( \[[0-9]+:0\])? $net;" "$gate_netlist"; then
      echo "FAIL gate: probe net $net is not in the netlist"
      echo "0 passed, 1 failed"
      exit 1
    fi
    if grep -qE "^ *assign $net(\[[0-9]+\])? = [0-9]*'h?x" "$gate_netlist"; then
      echo "FAIL gate: probe net $net is not driven in the netlist"
      echo "0 passed, 1 failed"
      exit 1
    fi
  done
  set -f
  for net in $escaped_nets; do
    if ! grep -F " \\$net ;" "$gate_netlist" | grep -qE "^ *wire "; then
      echo "FAIL gate: probe net $net is not in the netlist"
      echo "0 passed, 1 failed"
      exit 1
    fi
    if grep -F "assign \\$net " "$gate_netlist" | grep -qE "^ *assign [^=]*= [0-9]*'h?x"; then
      echo "FAIL gate: probe net $net is not driven in the netlist"
      echo "0 passed, 1 failed"
      exit 1
    fi
  done
  set +f
  verilator --binary --timing -j "$jobs" -Wno-fatal -Wno-lint -Wno-style \
    --top-module tb_top -I"$here" -I"$root/refmodel" -I"$root/rtl/common" -I"$cells" \
    -DPROBE_CLK_SYS=dut.clk_sys -DPROBE_AUX_VALID=dut.aux_valid \
    -DPROBE_AUX_DATA0='dut.aux_sample[11:0]' -DPROBE_AUX_DATA1='dut.aux_sample[23:12]' \
    -DPROBE_AUX_COUNT=dut.aux_count -DPROBE_CAP_DEAD=dut.cap_dead -DPROBE_CAP_SAMPLE=dut.cap_sample -DPROBE_AUX_DEAD=dut.aux_dead \
    -DPROBE_RST_BUS='dut.rst_bus_copy[0]' -DPROBE_RST_SYS='dut.rst_sys_copy[0]' -DPROBE_RST_SDRAM='dut.rst_sdram_copy[0]' \
    -DPROBE_RST_AUX=dut.rst_aux -DDUT_IMAGE=$image $release_options \
    --Mdir "$build/$variant/obj" -o tb_top \
    sim/prims/TRELLIS_IO.v "$cells/common_sim.vh" "$cells/ccu2c_sim.vh" sim/prims/DP16KD.v sim/prims/MULT18X18D.v \
    -f sim/prims/prims.f "$gate_netlist" \
    rtl/common/digitizer_pkg.sv $tb_sources \
    "$root/refmodel/refmodel.cpp" -CFLAGS "-I$root/refmodel" \
    > "$logs/build_$variant.log" 2>&1
  status=$?
else
  coverage_options=""
  [ "$variant" = coverage ] && coverage_options=--coverage-line

  # the rate run forces the capture outputs and leaves the chips silent,
  # the rate check builds the real capture with the same probes; every delay
  # that the rate build runs is positive (doc/verification.rst), so it drops
  # the zero-delay scheduling pass with --no-sched-zero-delay
  variant_options="-DDUT_RELEASE=$release -DDUT_IMAGE=$image"
  [ "$release" = 2 ] && variant_options="$variant_options -DRELEASE2"
  case "$variant" in
    rate) variant_options="$variant_options -DFAST_FRONT -DRATE_PROBES --no-sched-zero-delay -O3 -CFLAGS -O2 --threads ${TBTOP_THREADS:-1}" ;;
    ratecheck) variant_options="$variant_options -DRATE_PROBES -O3 -CFLAGS -O2" ;;
    ci) variant_options="$variant_options -DSDRAM_POWER_UP_CYCLES=${TBTOP_POWER_UP_CYCLES:-2000}" ;;
  esac
  if [ -n "$variant_options" ]; then
    for file in DP16KD MULT18X18D; do
      grep -q "$file.v" "$root/sim/prims/prims.f" || variant_options="$variant_options sim/prims/$file.v"
    done
  fi
  if [ ! -f "$root/rtl/top/digitizer_top.sv" ] || [ ! -f "$root/flow/rtl_files.f" ]; then
    echo "FAIL build: rtl/top/digitizer_top.sv or flow/rtl_files.f missing"
    echo "0 passed, 1 failed"
    exit 1
  fi
  cd "$root" || exit 1

  # the rate build replaces the ADC capture, whose outputs it forces, by a stub
  rtl_list="-F flow/rtl_files.f"
  if [ "$variant" = rate ]; then
    sed -e "s#^\.\./#$root/#" -e '/\/rtl\/capture\/adc_capture\.sv$/d' flow/rtl_files.f > "$build/$variant/rtl_files.f"
    echo "$here/adc_capture_stub.sv" >> "$build/$variant/rtl_files.f"
    rtl_list="-f $build/$variant/rtl_files.f"
  fi
  verilator --binary --timing -j "$jobs" -Wno-fatal -Wno-lint -Wno-style \
    --top-module tb_top -I"$here" -I"$root/refmodel" -I"$root/rtl/common" $coverage_options $variant_options \
    --Mdir "$build/$variant/obj" -o tb_top \
    -f sim/prims/prims.f $rtl_list $tb_sources \
    "$root/refmodel/refmodel.cpp" -CFLAGS "-I$root/refmodel" \
    > "$logs/build_$variant.log" 2>&1
  status=$?
fi
if [ $status -ne 0 ] || [ ! -x "$binary" ]; then
  tail -30 "$logs/build_$variant.log"
  echo "FAIL build ($variant), see $logs/build_$variant.log"
  echo "0 passed, 1 failed"
  exit 1
fi

# test list, the default of a mode counts as a named test
[ $# -eq 0 ] && set -- "$list"
case "$list" in
  ci) tests=$(cat "$here/${list_prefix}_ci.list") ;;
  full) tests=$(grep -v '^rate_run' "$here/${list_prefix}_full.list") ;;
  rate)
    # run.sh rate TEST... runs the named tests in the rate build instead of the list's
    if [ $# -gt 1 ]; then shift; tests=$(printf '%s\n' "$@"); else tests=$(grep -E '^rate_run( |$)' "$here/tests_full.list"); fi ;;
  rate_directed) tests=$(grep '^rate_run_' "$here/tests_full.list") ;;
  # The number of triggers in the 0.4 ms window depends on how many random
  # draws the bring-up used, and each event takes about 0.45 ms to read out, so
  # the limit leaves room for twelve; 2,000 us ran out at five.
  rate_check) tests="rate_run +rate_ms=0.4 +rate_hz=10000 +timeout_us=6000" ;;
  loopback) tests=$(cat "$here/tests_loopback.list") ;;
  selfcheck) tests=$(cat "$here/${list_prefix}_selfcheck.list") ;;
  *) tests=$(printf '%s\n' "$@") ;;
esac

# each test in its own process, two at a time
coverage_data="$build/$variant/coverage"
[ "$variant" = coverage ] && mkdir -p "$coverage_data/tests"
printf '%s\n' "$tests" | sed '/^[[:space:]]*$/d' | nl -nln -w1 -s' ' > "$logs/plan"
xargs -d '\n' -n 1 -P "$jobs" sh -c '
  set -- $1
  index=$1; name=$2; shift 2
  log="'"$logs"'/$index-$name.log"
  coverage_file=
  [ "'"$variant"'" = coverage ] && coverage_file="+verilator+coverage+file+'"$coverage_data"'/tests/$index-$name.dat"
  "'"$binary"'" +test="$name" "$@" $coverage_file > "$log" 2>&1
  status=$?
  line=$(grep -E "^(PASS|FAIL) " "$log" | tail -1)
  [ -n "$line" ] || line="FAIL $name (no result line, exit $status)"
  echo "$line $*" > "$log.result"
' sh < "$logs/plan"

passed=0
failed=0
known=0
while read -r index name args; do
  result=$(cat "$logs/$index-$name.log.result" 2>/dev/null || echo "FAIL $name (not run)")
  if [ "$list" = selfcheck ]; then
    case "$result" in
      FAIL*) echo "PASS $name $args (failed as planted: ${result#FAIL })"; passed=$((passed + 1)) ;;
      *) echo "FAIL $name $args (planted fault not caught)"; failed=$((failed + 1)) ;;
    esac
  else
    # a listed miss is reported as such and does not fail the list, a listed test that passes is reported too
    miss=$(grep -E "^$name[[:space:]]" "$here/known_misses.list" 2>/dev/null | cut -f2-)
    case "$result" in
      PASS*)
        passed=$((passed + 1))
        if [ -n "$miss" ]; then echo "$result (listed as a known miss, now passes)"; else echo "$result"; fi ;;
      *)
        if [ -n "$miss" ]; then
          echo "KNOWN MISS ${result#FAIL } : $miss"
          known=$((known + 1))
        else
          echo "$result"
          failed=$((failed + 1))
        fi ;;
    esac
  fi
done < "$logs/plan"

echo "$passed passed, $failed failed"
[ "$known" -eq 0 ] || echo "$known known misses, listed in tb/top/known_misses.list"

# line coverage of rtl/ from every test of the list
if [ "$variant" = coverage ]; then
  if ! ls "$coverage_data"/tests/*.dat > /dev/null 2>&1; then
    echo "FAIL coverage: no test wrote coverage data"
    exit 1
  fi
  verilator_coverage --write "$coverage_data/merged.dat" "$coverage_data"/tests/*.dat &&
    verilator_coverage --write-info "$coverage_data/merged.info" "$coverage_data/merged.dat" || {
      echo "FAIL coverage: verilator_coverage could not merge the data"
      exit 1
    }
  python3 "$here/coverage_report.py" "$coverage_data/merged.info" "$root" --release "$release" \
    --files "$coverage_data/files.txt" --uncovered "$coverage_data/uncovered.txt" > "$coverage_data/summary.txt"
  coverage_status=$?
  cat "$coverage_data/summary.txt"
  echo "figures of every file in $coverage_data/files.txt"
  [ $failed -eq 0 ] && [ $coverage_status -eq 0 ]
  exit
fi

[ $failed -eq 0 ]

#!/bin/bash
set -u
cd "$(dirname "$0")/../../.."

rtl_dsp=${RTL_DSP:-rtl/dsp}
build=${BUILD:-build/dsp/sim}
mkdir -p "$build"

rtl="rtl/common/digitizer_pkg.sv sim/prims/MULT18X18D.v $rtl_dsp/pipe_delay.sv $rtl_dsp/ram_delay.sv
  $rtl_dsp/calib_channel.sv $rtl_dsp/calib_merge.sv $rtl_dsp/trigger_unit.sv"

# with --bad-padding the trigger padding is one cycle short, which the latency checks must catch
if [ "${1:-}" = "--bad-padding" ]; then
  mkdir -p "$build/bad_rtl"
  cp rtl/dsp/*.sv "$build/bad_rtl/"
  sed -i 's/ALIGN_STAGE = L_TRIG - TRIG_HOLDOFF - 2 - PIN_STAGES;/ALIGN_STAGE = L_TRIG - TRIG_HOLDOFF - 1 - PIN_STAGES;/' \
    "$build/bad_rtl/trigger_unit.sv"
  if cmp -s rtl/dsp/trigger_unit.sv "$build/bad_rtl/trigger_unit.sv"; then
    echo "bad padding was not planted"
    exit 1
  fi
  RTL_DSP="$build/bad_rtl" BUILD="$build/bad" bash tb/unit/dsp/run.sh > "$build/bad.log" 2>&1
  missed=0
  for stages in 0 2; do
    for release in 1 2; do
      grep -q "^FAIL trigger latency, $stages input and $stages pin stages / latency" \
        "$build/bad/sim_stages${stages}_release$release.log" || missed=1
    done
  done
  grep -E "^FAIL trigger latency" "$build"/bad/sim_stages*.log
  if [ $missed -ne 0 ]; then
    echo "bad padding was not detected at every stage setting and release"
    exit 1
  fi
  echo "bad padding detected at 0 and 2 stages in both releases"
  exit 0
fi

# with --bad-stretch the expected shape stretch is one sample long, which the shape checks must catch
if [ "${1:-}" = "--bad-stretch" ]; then
  mkdir -p "$build/bad_tb"
  sed 's/stretch = clamp(int.(stim\[c\].shape_stretch), 1, 64);/&\n      stretch++;/' tb/unit/dsp/tb_dsp.sv \
    > "$build/bad_tb/tb_dsp.sv"
  if [ "$(grep -c '^      stretch++;' "$build/bad_tb/tb_dsp.sv")" -ne 1 ]; then
    echo "bad stretch was not planted"
    exit 1
  fi
  TB_DSP="$build/bad_tb/tb_dsp.sv" BUILD="$build/bad_stretch" bash tb/unit/dsp/run.sh > "$build/bad_stretch.log" 2>&1
  missed=0
  for stages in 0 2; do
    for release in 1 2; do
      for check in "shape stretch and coincidence / trig_shape and shape_count" \
                   "shape stretch and coincidence / trigger outputs"; do
        grep -q "^FAIL $check" "$build/bad_stretch/sim_stages${stages}_release$release.log" || missed=1
      done
    done
  done
  grep -E "^FAIL |^  cycle" "$build/bad_stretch/sim_stages0_release1.log" | head -20
  if [ $missed -ne 0 ]; then
    echo "bad stretch was not detected at every stage setting and release"
    exit 1
  fi
  echo "bad stretch detected at 0 and 2 stages in both releases"
  exit 0
fi

# lint the design strictly, the testbench with the defaults
status=0
rm -f "$build"/lint_*.log "$build"/verilate_*.log "$build"/sim_*.log
for top in calib_merge trigger_unit; do
  verilator --lint-only -Wall --timescale 1ns/1ps -Wno-UNUSEDPARAM -Wno-DECLFILENAME --top-module $top tb/unit/dsp/lint.vlt $rtl \
    > "$build/lint_$top.log" 2>&1 || status=1
done
verilator --lint-only -Wall --timescale 1ns/1ps -Wno-UNUSEDPARAM -Wno-DECLFILENAME --top-module trigger_unit \
  -GINPUT_STAGES=3 -GPIN_STAGES=3 tb/unit/dsp/lint.vlt $rtl > "$build/lint_trigger_unit_stages.log" 2>&1 || status=1
verilator --lint-only -Wall --timescale 1ns/1ps -Wno-UNUSEDPARAM -Wno-DECLFILENAME --top-module trigger_unit \
  -GRELEASE=2 tb/unit/dsp/lint.vlt $rtl > "$build/lint_trigger_unit_release2.log" 2>&1 || status=1

# the testbench without and with two input and two pin stages, in both releases, built side by side
tb=${TB_DSP:-tb/unit/dsp/tb_dsp.sv}
builds=""
if [ $status -eq 0 ]; then
  for stages in 0 2; do
    for release in 1 2; do
      verilator --binary --timing -j "${JOBS:-2}" -Wno-WIDTHEXPAND -Wno-WIDTHTRUNC -Wno-PROCASSINIT --timescale 1ns/1ps \
        --top-module tb_dsp -GSTAGES=$stages -GRELEASE=$release --Mdir "$build/obj_stages${stages}_release$release" \
        -o tb_dsp $rtl "$tb" > "$build/verilate_stages${stages}_release$release.log" 2>&1 &
      builds="$builds $!"
    done
  done
fi
for pid in $builds; do
  wait "$pid" || status=1
done
if [ $status -ne 0 ]; then
  cat "$build"/lint_*.log "$build"/verilate_*.log 2>/dev/null
  echo "0 passed, 1 failed"
  exit 1
fi

for stages in 0 2; do
  for release in 1 2; do
    "$build/obj_stages${stages}_release$release/tb_dsp" > "$build/sim_stages${stages}_release$release.log" 2>&1 &
  done
done
wait
for stages in 0 2; do
  for release in 1 2; do
    log="$build/sim_stages${stages}_release$release.log"
    echo "release $release, $stages stages"
    cat "$log"
    if ! grep -q '^tb_dsp finished' "$log"; then
      echo "FAIL tb_dsp / did not finish with $stages stages in release $release" | tee -a "$log"
    fi
  done
done

# four-state run in icarus
rm -f "$build/icarus.log"
for release in 1 2; do
  iverilog -g2012 -P tb_dsp_xcheck.RELEASE=$release -o "$build/xcheck_release$release.vvp" -s tb_dsp_xcheck $rtl \
    tb/unit/dsp/dsp_timing_top.sv tb/unit/dsp/tb_dsp_xcheck.sv >> "$build/icarus.log" 2>&1 &&
    vvp -n "$build/xcheck_release$release.vvp" >> "$build/icarus.log" 2>&1
done
grep -E '^(PASS|FAIL) ' "$build/icarus.log"
if [ "$(grep -cE '^(PASS|FAIL) four-state' "$build/icarus.log")" -ne 4 ]; then
  cat "$build/icarus.log"
  echo "FAIL four-state / icarus run did not complete" | tee -a "$build/icarus.log"
fi

passed=$(cat "$build"/sim_stages*_release*.log "$build/icarus.log" | grep -c '^PASS ')
failed=$(cat "$build"/sim_stages*_release*.log "$build/icarus.log" | grep -c '^FAIL ')
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]

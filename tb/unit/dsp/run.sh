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
    grep -q "^FAIL trigger latency, $stages input and $stages pin stages / latency" "$build/bad/sim_stages$stages.log" || missed=1
  done
  grep -E "^FAIL trigger latency" "$build"/bad/sim_stages*.log
  if [ $missed -ne 0 ]; then
    echo "bad padding was not detected at every stage setting"
    exit 1
  fi
  echo "bad padding detected at 0 and 2 stages"
  exit 0
fi

# lint the design strictly, the testbench with the defaults
status=0
for top in calib_merge trigger_unit; do
  verilator --lint-only -Wall --timescale 1ns/1ps -Wno-UNUSEDPARAM -Wno-DECLFILENAME --top-module $top tb/unit/dsp/lint.vlt $rtl \
    > "$build/lint_$top.log" 2>&1 || status=1
done
verilator --lint-only -Wall --timescale 1ns/1ps -Wno-UNUSEDPARAM -Wno-DECLFILENAME --top-module trigger_unit \
  -GINPUT_STAGES=3 -GPIN_STAGES=3 tb/unit/dsp/lint.vlt $rtl > "$build/lint_trigger_unit_stages.log" 2>&1 || status=1

# the testbench without and with two input and two pin stages
for stages in 0 2; do
  if [ $status -eq 0 ]; then
    verilator --binary --timing -j "${JOBS:-2}" -Wno-WIDTHEXPAND -Wno-WIDTHTRUNC -Wno-PROCASSINIT --timescale 1ns/1ps \
      --top-module tb_dsp -GSTAGES=$stages --Mdir "$build/obj_stages$stages" -o tb_dsp \
      $rtl tb/unit/dsp/tb_dsp.sv > "$build/verilate_stages$stages.log" 2>&1 || status=1
  fi
done
if [ $status -ne 0 ]; then
  cat "$build"/lint_*.log "$build"/verilate_*.log 2>/dev/null
  echo "0 passed, 1 failed"
  exit 1
fi

for stages in 0 2; do
  "$build/obj_stages$stages/tb_dsp" | tee "$build/sim_stages$stages.log"
  if ! grep -q '^tb_dsp finished' "$build/sim_stages$stages.log"; then
    echo "FAIL tb_dsp / did not finish with $stages stages" | tee -a "$build/sim_stages$stages.log"
  fi
done

# four-state run in icarus
iverilog -g2012 -o "$build/xcheck.vvp" -s tb_dsp_xcheck $rtl tb/unit/dsp/dsp_timing_top.sv \
  tb/unit/dsp/tb_dsp_xcheck.sv > "$build/icarus.log" 2>&1 && vvp -n "$build/xcheck.vvp" >> "$build/icarus.log" 2>&1
grep -E '^(PASS|FAIL) ' "$build/icarus.log"
if [ "$(grep -cE '^(PASS|FAIL) four-state' "$build/icarus.log")" -ne 2 ]; then
  cat "$build/icarus.log"
  echo "FAIL four-state / icarus run did not complete" | tee -a "$build/icarus.log"
fi

passed=$(cat "$build"/sim_stages*.log "$build/icarus.log" | grep -c '^PASS ')
failed=$(cat "$build"/sim_stages*.log "$build/icarus.log" | grep -c '^FAIL ')
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]

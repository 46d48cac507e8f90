#!/bin/bash
set -u
cd "$(dirname "$0")/../../.."

rtl_shape=${RTL_SHAPE:-rtl/shape}
build=${BUILD:-build/shape_tb/sim}
defines=${SHAPE_DEFINES:-}
mkdir -p "$build"
start=$(date +%s)

rtl="sim/prims/MULT18X18D.v $rtl_shape/template_filter.sv"

# lint the filter strictly, then build the testbench with the model linked in
status=0
if [ ! -f "$rtl_shape/template_filter.sv" ]; then
  echo "missing $rtl_shape/template_filter.sv" > "$build/lint.log"
  status=1
else
  verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-UNUSEDPARAM --timescale 1ns/1ps --top-module template_filter \
    $rtl > "$build/lint.log" 2>&1 || status=1
fi

if [ $status -eq 0 ]; then
  verilator --binary --timing -j "${JOBS:-2}" -Wno-WIDTHEXPAND -Wno-WIDTHTRUNC --timescale 1ns/1ps $defines \
    --top-module tb_shape --Mdir "$build/obj" -o tb_shape -Irefmodel \
    $rtl tb/unit/shape/tb_shape.sv refmodel/refmodel.cpp -CFLAGS "-std=c++17 -I$PWD/refmodel" \
    > "$build/verilate.log" 2>&1 || status=1
fi
if [ $status -ne 0 ]; then
  cat "$build/lint.log" "$build/verilate.log" 2>/dev/null
  echo "FAIL tb_shape / build"
  echo "0 passed, 1 failed"
  exit 1
fi

"$build/obj/tb_shape" ${SHAPE_ARGS:-} | tee "$build/sim.log"
if ! grep -q '^tb_shape finished' "$build/sim.log"; then
  echo "FAIL tb_shape / did not finish" | tee -a "$build/sim.log"
fi

passed=$(grep -c '^PASS ' "$build/sim.log")
failed=$(grep -c '^FAIL ' "$build/sim.log")
echo "run time $(( $(date +%s) - start )) s"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]

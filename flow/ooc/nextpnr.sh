#!/bin/bash
# usage: flow/ooc/nextpnr.sh free|split|band SEED
set -eo pipefail

shape=$1
seed=$2
out=build/ooc_filter/$shape-seed$seed
mkdir -p "$out"

case "$shape" in
  free) place=() ;;
  split) place=(--pre-place flow/ooc/split_rows.py) ;;
  band) place=(--pre-place flow/ooc/band_row.py) ;;
  *) echo "nextpnr.sh: unknown shape $shape" >&2; exit 2 ;;
esac

nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --seed "$seed" \
  --json build/ooc_filter/template_filter_ooc.json --pre-pack flow/ooc/clock.py "${place[@]}" \
  --report "$out/report.json" --detailed-timing-report --placed-svg "$out/placement.svg" --log "$out/pnr.log" \
  --write "$out/placed.json" \
  > "$out/stdout.log" 2>&1

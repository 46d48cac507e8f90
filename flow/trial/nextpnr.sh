#!/bin/bash
set -eo pipefail

out=$1
seed=$2
json=build/trial/synth/digitizer_top.json
lpf=constraints/digitizer.lpf
mapfile -t options < <(grep -v '^\s*#' flow/pnr_options.txt | grep -v '^\s*$')

# same options as release 1, with the run's seed in place of the committed one
for i in "${!options[@]}"; do
  case "${options[$i]}" in
    --seed\ *) options[$i]="--seed $seed" ;;
  esac
done
read -r -a args <<< "${options[*]}"

mkdir -p "$out"
export PNR_OUT="$out"
export FLOORPLAN_TRIAL=1

# the three filters share the whole area, because HeAP never legalised a filter's carry
# chains inside a share of its own
export FLOORPLAN_SHARED=1
nextpnr-ecp5 "${args[@]}" --json "$json" --lpf "$lpf" \
  --pre-place flow/floorplan.py --post-route flow/post_route.py \
  --textcfg "$out/digitizer_top.config" --report "$out/report.json" --detailed-timing-report \
  --log "$out/pnr.log"

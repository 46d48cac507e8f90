#!/bin/bash
set -eo pipefail

mode=$1
release=$2
json=$3
out=$4
seed=${5:-}
lpf=constraints/digitizer.lpf
mapfile -t options < <(grep -v '^\s*#' flow/pnr_options.txt | grep -v '^\s*$')

case "$release" in
  1|2) ;;
  *) echo "nextpnr.sh: release must be 1 or 2, not '$release'" >&2; exit 2 ;;
esac
[ -s "$json" ] || { echo "nextpnr.sh: netlist $json is missing" >&2; exit 2; }

# the committed seed is in the options; a run with another seed replaces it
if [ -n "$seed" ]; then
  for i in "${!options[@]}"; do
    case "${options[$i]}" in
      --seed\ *) options[$i]="--seed $seed" ;;
    esac
  done
fi
read -r -a args <<< "${options[*]}"

mkdir -p "$out"
case "$mode" in
  pack)
    nextpnr-ecp5 "${args[@]}" --json "$json" --lpf "$lpf" --pack-only --log "$out/pack.log"
    ;;
  route)
    # the placer's attempt limit is off (options file), so a run that cannot place is
    # stopped by the clock instead
    export PNR_OUT="$out"
    export FLOORPLAN_RELEASE="$release"
    timeout "${PNR_TIME_LIMIT:-10800}" nextpnr-ecp5 "${args[@]}" --json "$json" --lpf "$lpf" \
      --pre-place flow/floorplan.py --pre-route flow/pre_route.py --post-route flow/post_route.py \
      --textcfg "$out/digitizer_top.config" --report "$out/report.json" --detailed-timing-report \
      --placed-svg "$out/placement.svg" --log "$out/pnr.log"
    ;;
  *)
    echo "nextpnr.sh: unknown mode $mode" >&2
    exit 2
    ;;
esac

#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/.."
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
passed=0
failed=0

# seed RELEASE SEED CLK_SYS_MHZ LOG: a routed run of four cells from the floorplan cases,
# with a report of one clock and the given log ending
seed() {
  local folder=$work/$1/seed$2
  mkdir -p "$folder"
  cp "tests/cases/floorplan/$1"/*.tsv "$folder/"
  printf '{"fmax": {"$glbnet$clk_sys": {"achieved": %s, "constraint": 120.0}}, "utilization": {}, "detailed_net_timings": []}\n' \
    "$3" > "$folder/report.json"
  case "$4" in
    routed) printf 'Info: SA placement time 1.00s\nInfo: Routing globals...\nInfo: Program finished normally.\n' ;;
    placed) printf 'Info: SA placement time 1.00s\nInfo: Routing globals...\n' ;;
    unplaced) printf 'Info: Running main analytical placer.\nERROR: failed to legalise\n' ;;
  esac > "$folder/pnr.log"
}

# judge NAME BUILD EXPECTED_EXIT EXPECTED_LINE FOLDERS...
judge() {
  local name=$1 build=$2 exit_expected=$3 line=$4
  shift 4
  python3 scripts/release_summary.py judge "$build" --committed 1 "$@" > "$work/$name.log" 2>&1
  local status=$?
  if [ $status -eq "$exit_expected" ] && grep -qF -- "$line" "$work/$name.log"; then
    echo "PASS $name: $line"
    passed=$((passed + 1))
  else
    sed 's/^/  /' "$work/$name.log"
    echo "FAIL $name: exit $status, expected $exit_expected with: $line"
    failed=$((failed + 1))
  fi
}

for s in 1 2 3 4; do seed release2 $s 130.0 routed; done
judge good release2 0 "PASS release2: committed seed 1 met, 3 of 3 other seeds met, 4 of 4 seeds placed" \
  "$work"/release2/seed{1,2,3,4}

seed release2 3 130.0 unplaced
judge unplaced release2 1 "(seed 3 did not place)" "$work"/release2/seed{1,2,3,4}

seed release2 3 130.0 routed
seed release2 4 130.0 placed
judge unrouted release2 0 "nextpnr did not finish normally (unrouted or stopped)" "$work"/release2/seed{1,2,3,4}

seed release2 1 110.0 routed
judge committed_miss release2 1 "(the committed seed 1 misses)" "$work"/release2/seed{1,2,3,4}

seed release2 1 130.0 routed
for s in 2 3 4; do seed release2 $s 119.9 routed; done
judge others_miss release2 1 "(none of the three other seeds meets every clock and hold)" "$work"/release2/seed{1,2,3,4}

judge three_seeds release2 1 "(2 other seeds were run, 3 are needed)" "$work"/release2/seed{1,2,3}

for s in 1 2 3 4; do seed release1 $s 130.0 routed; done
judge release1_good release1 0 "PASS release1: committed seed 1 met, 3 of 3 other seeds met" "$work"/release1/seed{1,2,3,4}
judge release1_as_release2 release2 1 "no shape-trigger cell in a release-2 run" "$work"/release1/seed{1,2,3,4}

rm "$work/release1/seed1/floorplan_cells.tsv"
judge no_record release1 1 "area check could not run" "$work"/release1/seed{1,2,3,4}

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]

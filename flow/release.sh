#!/bin/bash
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
dry_run=0
[ "${1:-}" = --dry-run ] && dry_run=1

for tool in git make python3 yosys yosys-config nextpnr-ecp5 ecppack ecpmulti ecpunpack verilator verilator_coverage \
    iverilog vvp; do
  command -v $tool > /dev/null || { echo "release: $tool is not installed" >&2; exit 1; }
done

commit=$(git -C "$root" rev-parse --short=12 HEAD) || exit 1
# release 1.0, whose flash image the upgrade starts from and whose constraints
# and pin plan release 2 keeps
release1_commit=35521b5e950b
record=$root/runs/release-$commit
summary=$record/summary.md
if [ $dry_run -eq 1 ]; then
  record=$root/build/release_dry_run/release-$commit
  summary=$record/summary.md
fi
rm -rf "$record"
mkdir -p "$record"
steps=$record/steps.tsv
: > "$steps"
failed=0

# clean checkout
# the release runs in its own clone, so neither local changes nor an old
# build folder can enter its figures
note=""
[ $dry_run -eq 1 ] && note="Dry run: the full-size steps were listed and not run, and the judge steps read the run folders that were there."
if [ -n "$(git -C "$root" status --porcelain --untracked-files=no)" ]; then
  note="$note The working tree had uncommitted changes, which the release does not contain."
fi
if [ -n "${RELEASE_FULL_RUN_SECONDS:-}" ]; then
  case "$RELEASE_FULL_RUN_SECONDS" in
    ''|*[!0-9]*) echo "release: RELEASE_FULL_RUN_SECONDS must be a number of seconds" >&2; exit 1 ;;
  esac
  note="$note Each full-length run was limited to $RELEASE_FULL_RUN_SECONDS s (RELEASE_FULL_RUN_SECONDS) and fails if it was stopped there."
fi
work=${RELEASE_WORK:-/tmp/release-$commit}
if [ $dry_run -eq 1 ]; then
  work=$root
else
  rm -rf "$work"
  git clone -q --no-hardlinks "$root" "$work" && git -C "$work" checkout -q --detach "$commit" ||
    { echo "release: cannot clone $commit into $work" >&2; exit 1; }
fi
logs=$work/build/release
[ $dry_run -eq 1 ] && logs=$record/logs
build=$work/build
[ $dry_run -eq 1 ] && build=${RELEASE_DRY_BUILD:-$root/build}
mkdir -p "$logs"

# committed seed and three others
committed=$(awk '$1 == "--seed" {print $2}' "$work/flow/pnr_options.txt")
case "$committed" in
  ''|*[!0-9]*) echo "release: no --seed in flow/pnr_options.txt" >&2; exit 1 ;;
esac
seeds=$committed
for seed in 1 2 3 4; do
  [ "$seed" != "$committed" ] && [ $(wc -w <<< "$seeds") -lt 4 ] && seeds="$seeds $seed"
done

# step NAME KIND COMMAND...
# runs one step in the clone with its log in build/release, keeps the lines that
# matter in the record and one line in the step list. A seed step only runs the
# seeds and the judge steps decide on them. A dry run lists the full-size steps
# and runs the judge steps on the build folder that RELEASE_DRY_BUILD names.
step() {
  local name=$1 kind=$2
  shift 2
  local log=$logs/$name.log start=$SECONDS status target
  if [ "$1" = make ]; then
    for target in "$@"; do
      case "$target" in make|-*|*=*|pnr) continue ;; esac
      grep -qE "^$target:" "$work/Makefile" && continue
      echo "release: the Makefile has no target $target" > "$log"
      kind=run
      status=1
    done
  fi
  if [ -n "${status:-}" ]; then
    :
  elif [ $dry_run -eq 1 ] && [ "$kind" != judge ]; then
    echo "dry run: (cd $work && $*)" | tee "$log"
    status=0
    case " ${RELEASE_DRY_FAIL:-} " in *" $name "*) status=1 ;; esac
  else
    (cd "$work" && "$@") > "$log" 2>&1
    status=$?
  fi
  {
    echo "command: $*"
    echo "exit: $status"
    echo
    grep -E '^(PASS|FAIL|KNOWN MISS|ERROR|problem|release|stage|crossings|flash|last progress|[0-9]+ passed)|^\| |^Info: Max frequency|Max frequency|    [0-9]+ +(LUT4|TRELLIS_FF|DP16KD|MULT18X18D|CCU2C)$' "$log" | head -120
    echo
    echo "last lines:"
    tail -15 "$log"
  } > "$record/$name.txt"
  local result=PASS
  [ $dry_run -eq 1 ] && [ "$kind" != judge ] && result=listed
  if [ $status -ne 0 ]; then
    result=FAIL
    [ "$kind" = seeds ] && result=ran
  fi
  [ "$result" = FAIL ] && failed=1
  printf '%s\t%s\t%d\t%d\t%s\n' "$name" "$result" $((SECONDS - start)) $status "$*" >> "$steps"
  printf '%-16s %-5s %6d s\n' "$name" "$result" $((SECONDS - start))
}

step synth run make synth &
step synth-release2 run make synth-release2 &
wait

# three groups side by side once synthesis is done: both releases' seeds with the
# checks of their routed runs, the simulations, and the full-length run, which
# takes longest. The seeds take one core each, the simulations four.
# a dry run judges the folders of RELEASE_DRY_BUILD, a release those of its clone
runs=build
[ $dry_run -eq 1 ] && runs=$build
release1=$(for seed in $seeds; do printf '%s/pnr/seed%s ' "$runs" $seed; done)
release2=$(for seed in $seeds; do printf '%s/release2/pnr/seed%s ' "$runs" $seed; done)

# placement picture of a routed run, small enough for the record
picture() {
  local run=$1 png=$2 size
  python3 scripts/placement_png.py "$run/placement.tsv" "$png" || { echo "FAIL placement picture of $run"; return 1; }
  size=$(stat -c %s "$png")
  if [ "$size" -ge 300000 ]; then
    echo "FAIL placement picture ${png#$root/} is $size bytes, 300000 at most"
    return 1
  fi
  echo "PASS placement picture ${png#$root/} of $run, $size bytes"
}

pictures() {
  local status=0
  picture "$runs/pnr/seed$committed" "$record/placement-release1.png" || status=1
  picture "$runs/release2/pnr/seed$committed" "$record/placement-release2.png" || status=1
  return $status
}

implementation() {
  # release 1.0's flash image, built in its own clone at its own committed seed
  step release1.0-flash run bash flow/release1_flash.sh $release1_commit build/release1.0 &
  local old_flash=$!
  step pnr-seeds seeds make pnr-seeds SEEDS="$seeds" &
  local seeds_release1=$!
  step pnr-release2-seeds seeds make pnr-release2-seeds SEEDS="$seeds" &
  wait $seeds_release1 $!
  step pnr-judge judge python3 scripts/release_summary.py judge release1 --committed $committed $release1
  step release2-judge judge python3 scripts/release_summary.py judge release2 --committed $committed $release2
  step placement judge pictures

  # every routed run of both releases; pnr is not redone, and its timing verdict is the judge's
  step crossings run make crossings-all SEEDS="$seeds"
  step io-budget run make -o pnr io-budget SEED=$committed
  step round-trip run make round-trip-budget SEEDS="$seeds"
  step flash run make -o pnr flash SEED=$committed
  step flash-release2 run make -o pnr -o pnr-release2 flash-release2 SEED=$committed

  # release 2 on release 1.0's pins, the utilisation of the ring and the bands,
  # the resources against the estimates, and the upgrade of a release-1.0 flash
  # image once that image is built
  step pins judge python3 scripts/same_pins.py --base $release1_commit "$runs/pnr/seed$committed/pnr.log" \
    "$runs/release2/pnr/seed$committed/pnr.log"
  step ring judge rings
  step resources judge python3 scripts/resource_record.py "$runs/release2/pnr/seed$committed"
  wait $old_flash
  step flash-upgrade run make flash-upgrade-test FLASH_OLD=build/release1.0/flash.bin \
    FIELD_BIT=build/release2/bit/digitizer_top.bit
}

# ring and band utilisation of every seed of both releases
rings() {
  local status=0 seed
  for seed in $seeds; do
    echo "release 1, seed $seed"
    python3 scripts/ring_utilisation.py --release 1 "$runs/pnr/seed$seed" || status=1
    echo "release 2, seed $seed"
    python3 scripts/ring_utilisation.py --release 2 "$runs/release2/pnr/seed$seed" || status=1
  done
  return $status
}

simulations() {
  step gatesim run make gatesim
  step xcheck run make xcheck
  step cover run env TBTOP_JOBS=3 make cover
}

simulations_release2() {
  step gatesim-release2 run make gatesim-release2
  step xcheck-release2 run make xcheck-release2
  step cover-release2 run env TBTOP_JOBS=3 make cover-release2
}

implementation > "$logs/implementation.out" 2>&1 &
group_implementation=$!
simulations > "$logs/simulations.out" 2>&1 &
group_simulations=$!
simulations_release2 > "$logs/simulations_release2.out" 2>&1 &
group_simulations_release2=$!
# full-length run: RELEASE_FULL_RUN_SECONDS bounds each one, so that a release
# on a slow host still ends with its record; a bounded run that is stopped
# fails, with its last progress line in the log
full_length() {
  local folder=$1 status
  shift
  if [ -n "${RELEASE_FULL_RUN_SECONDS:-}" ]; then
    timeout --kill-after=60 "$RELEASE_FULL_RUN_SECONDS" "$@"
    status=$?
    [ $status -eq 124 ] && echo "FAIL full-length run: stopped at the release's limit of $RELEASE_FULL_RUN_SECONDS s"
  else
    "$@"
    status=$?
  fi
  local progress=$(grep -h "rate: .* triggers planned" "$folder"/rate/logs/1-rate_run.log 2>/dev/null | tail -1)
  echo "last progress: ${progress:-none}"
  return $status
}

step full-run run full_length build/fullrun make full-run &
full_run=$!
step full-run-release2 run full_length build/fullrun-r2 make full-run-release2 &
full_run_release2=$!
wait $full_run
wait $full_run_release2
wait $group_implementation
wait $group_simulations
wait $group_simulations_release2
cat "$logs/implementation.out" "$logs/simulations.out" "$logs/simulations_release2.out"
grep -q $'\tFAIL\t' "$steps" && failed=1

# summary
if ! (cd "$work" && python3 scripts/release_summary.py write --steps "$steps" --logs "$logs" --build "$build" \
    --commit "$commit" --date "$(date -u +%Y-%m-%d)" --committed $committed --seeds $seeds --note "$note" \
    --output "$summary"); then
  echo "release: the summary could not be written" >&2
  failed=1
fi

[ $failed -eq 0 ] && result=PASS || result=FAIL
echo "release $commit: $result, summary in ${summary#$root/}"
exit $failed

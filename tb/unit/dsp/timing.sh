#!/bin/bash
# out-of-context place and route of calib_merge and trigger_unit, two seeds side by side
set -eu
cd "$(dirname "$0")/../../.."

seeds=${SEEDS:-1 2}
build=${BUILD:-build/dsp/timing}
mkdir -p "$build"
export TMPDIR=/tmp

cells=$(yosys-config --datdir)/ecp5/cells_bb.v
rtl="rtl/common/digitizer_pkg.sv rtl/dsp/pipe_delay.sv rtl/dsp/ram_delay.sv rtl/dsp/calib_channel.sv"
rtl="$rtl rtl/dsp/calib_merge.sv rtl/dsp/trigger_unit.sv"

# the trigger unit is timed with the stages that the ring floorplan uses
yosys -q -l "$build/synth_calib_merge.log" -p "read_slang $cells $rtl --top calib_merge; \
  synth_ecp5 -top calib_merge -json $build/calib_merge.json; tee -o $build/stat_calib_merge.txt stat"
yosys -q -l "$build/synth_trigger_unit.log" -p "read_slang $cells $rtl --top trigger_unit \
  -G INPUT_STAGES=2 -G PIN_STAGES=2; synth_ecp5 -top trigger_unit -json $build/trigger_unit.json; \
  tee -o $build/stat_trigger_unit.txt stat"

# the products must sit in the multiplier's own registers
python3 - "$build/calib_merge.json" <<'PY'
import json, sys
design = json.load(open(sys.argv[1]))
cells = [c for m in design["modules"].values() for c in m["cells"].values() if c["type"] == "MULT18X18D"]
registers = ("REG_INPUTA_CLK", "REG_INPUTB_CLK", "REG_OUTPUT_CLK")
bad = [c for c in cells if any(c["parameters"].get(r) != "CLK0" for r in registers)]
print("MULT18X18D cells: %d, with input and output registers: %d" % (len(cells), len(cells) - len(bad)))
sys.exit(1 if bad or len(cells) != 8 else 0)
PY

status=0
for top in calib_merge trigger_unit; do
  for seed in $seeds; do
    nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --freq 160 --seed "$seed" \
      --json "$build/$top.json" --report "$build/report_${top}_seed$seed.json" \
      --log "$build/pnr_${top}_seed$seed.log" > /dev/null 2>&1 &
  done
  wait

  for seed in $seeds; do
    result=$(grep -E "Max frequency for clock" "$build/pnr_${top}_seed$seed.log" | tail -1)
    if grep -q "^ERROR" "$build/pnr_${top}_seed$seed.log" || [ ! -s "$build/report_${top}_seed$seed.json" ]; then
      echo "$top seed $seed: FAIL, nextpnr did not finish, see $build/pnr_${top}_seed$seed.log"
      status=1
      continue
    fi
    if [ -z "$result" ]; then
      echo "$top seed $seed: no timing result, see $build/pnr_${top}_seed$seed.log"
      status=1
      continue
    fi
    echo "$top seed $seed: $result"
    case "$result" in *FAIL*) status=1 ;; esac
  done
  grep -E "^Info:\s+(TRELLIS_COMB|TRELLIS_FF|DP16KD|MULT18X18D):" "$build/pnr_${top}_seed$(echo $seeds | cut -d' ' -f1).log"
done
exit $status

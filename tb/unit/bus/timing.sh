#!/bin/sh
# out-of-context timing of the bus unit (clk_bus side) and the timestamp (clk_sys)
set -eu
root=$(cd "$(dirname "$0")/../../.." && pwd)
out="${BUS_BUILD:-$root/build/bus}/timing"
seed=${SEED:-1}
mkdir -p "$out"
cd "$root"
export TMPDIR=/tmp

files=$(cat tb/unit/bus/rtl_files.txt | tr '\n' ' ')

cat > "$out/clocks_bus.py" <<'PY'
ctx.addClock("clk_bus", 53)
ctx.addClock("clk_sys", 160)
ctx.addClock("clk_sdram", 133)
ctx.addClock("clk_aux", 133)
PY

cat > "$out/clocks_sys.py" <<'PY'
ctx.addClock("clk_sys", 160)
PY

cat > "$out/timestamp_unit.sv" <<'SV'
module timestamp_unit (
  input  logic        clk_sys,
  input  logic        rst_sys,
  input  logic        gps_pps,
  input  logic [26:0] period,
  input  logic [15:0] window,
  input  logic        second_arm,
  input  logic [31:0] second_set,
  input  logic        clear_counters,
  input  logic        trig_accept,
  input  logic        slot_claimed,
  input  logic        read_strobe,
  input  logic [7:0]  read_address,
  output logic [15:0] read_data,
  output logic [31:0] ref_second,
  output logic [26:0] ref_count,
  output logic [2:0]  ref_flags,
  output logic [1:0]  irq,
  output logic [15:0] ref_rejected_count,
  output logic [15:0] ref_missing_count,
  input  logic [31:0]      trigger_count_in,
  input  logic [15:0]      lost_count_in,
  input  logic [15:0]      holdoff_count_in,
  input  logic [3:0][2:0]  slot_state_in,
  input  logic             config_valid_in,
  input  logic [7:0]       config_copies_in,
  input  logic [2:0]       chip_trained_in,
  input  logic [2:0]       chip_training_in,
  input  logic [2:0]       chip_failed_in,
  input  logic [2:0]       chip_dead_in,
  input  logic [2:0]       chip_fill_warning_in,
  input  logic [2:0][1:0]  chip_phase_in,
  input  logic [2:0][2:0]  chip_read_offset_in,
  input  logic [2:0][3:0]  chip_fill_in,
  input  logic [2:0][15:0] retrain_count_in,
  input  logic             aux_locked_in,
  input  logic             aux_dead_in,
  input  logic [35:0][6:0] lane_tap_in,
  input  logic [35:0][1:0] lane_slip_in
);
  logic [31:0] second;
  logic [26:0] count;
  logic [26:0] latch;
  logic locked;
  logic [15:0] rejected, missing, reacquired;
  timestamp #(.CLAIM_LAG(2)) u_timestamp (
    .clk_sys, .rst_sys, .gps_pps, .period, .window, .second_arm, .second_set,
    .clear_counters, .trig_accept, .slot_claimed, .second, .count, .pps_latch(latch), .locked,
    .pps_rejected(rejected), .pps_missing(missing), .pps_reacquired(reacquired),
    .pps_accepted(irq[0]), .pps_fault(irq[1]), .ref_second, .ref_count,
    .ref_missing(ref_flags[0]), .ref_rejected(ref_flags[1]), .ref_unlocked(ref_flags[2]),
    .ref_pps_rejected(ref_rejected_count), .ref_pps_missing(ref_missing_count));
  sys_status_regs u_status (
    .clk_sys, .rst_sys, .read_strobe, .read_address, .read_data,
    .ts_second_in(second), .ts_count_in(count), .pps_latch_in(latch), .pps_rejected_in(rejected),
    .pps_missing_in(missing), .pps_reacquired_in(reacquired), .pps_locked_in(locked),
    .trigger_count_in, .lost_count_in, .holdoff_count_in, .slot_state_in,
    .config_valid_in, .config_copies_in, .chip_trained_in, .chip_training_in,
    .chip_failed_in, .chip_dead_in, .chip_fill_warning_in, .chip_phase_in,
    .chip_read_offset_in, .chip_fill_in, .retrain_count_in, .aux_locked_in,
    .aux_dead_in, .lane_tap_in, .lane_slip_in);
endmodule
SV

synth() {
  yosys -q -l "$out/$1_yosys.log" -p "read_slang $files $2 --top $1; synth_ecp5 -top $1 -nowidelut -json $out/$1.json; tee -o $out/$1_stat.txt stat"
}

pnr() {
  nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --seed "$seed" \
    --json "$out/$1.json" --pre-pack "$out/$2" --report "$out/$1_report.json" \
    --log "$out/$1_nextpnr.log" -q
}

synth bus_unit ""
synth timestamp_unit "$out/timestamp_unit.sv"

# every clk_sys register input at 5 LUT levels or fewer
depth_status=0
for unit in bus_unit timestamp_unit; do
  python3 scripts/logic_depth.py "$out/$unit.json" --top $unit --clock clk_sys --min 6 --depth 3 --paths 5 \
    > "$out/${unit}_depth.txt" 2>&1 || depth_status=1
  groups=$(sed -n 's/^[0-9]* register inputs, \([0-9]*\) groups at .*/\1/p' "$out/${unit}_depth.txt")
  [ "$groups" = 0 ] || depth_status=1
  echo "== $unit clk_sys logic depth: ${groups:-no report} groups above 5 levels"
  sed -n '2,/^$/p' "$out/${unit}_depth.txt" | sed '/^$/d'
done

pnr bus_unit clocks_bus.py & bus_job=$!
pnr timestamp_unit clocks_sys.py & timestamp_job=$!
status=0
wait $bus_job || status=1
wait $timestamp_job || status=1

# the last report of each clock is the routed one
for unit in bus_unit timestamp_unit; do
  echo "== $unit"
  grep -E "TRELLIS_COMB|TRELLIS_FF|TRELLIS_RAMW|DP16KD" "$out/${unit}_nextpnr.log" | sed 's/^Info: *//' | head -4
  grep -E "Max frequency for clock" "$out/${unit}_nextpnr.log" | sed 's/^Info: *//; s/^ERROR: *//' \
    | awk '{clock=$5; line[clock]=$0} END {for (clock in line) print line[clock]}' | sort
done
[ $status = 0 ] && echo "timing met" || echo "timing FAILED"
[ $depth_status = 0 ] && echo "logic depth met" || echo "logic depth FAILED"
[ $status = 0 ] && [ $depth_status = 0 ]

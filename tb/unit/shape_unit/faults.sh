#!/bin/bash
# usage: tb/unit/shape_unit/faults.sh [fault ...]
# Plants each fault below in a copy of rtl/ (or builds the testbench with a wrong expectation), runs
# run.sh against it and requires it to fail. Every check that passes on the clean RTL must then have
# failed under at least one fault. BUILD sets the folder, build/shape_unit/faults by default.
set -u

root=$(cd "$(dirname "$0")/../../.." && pwd)
bench=$root/tb/unit/shape_unit
out=${BUILD:-$root/build/shape_unit/faults}
parallel=${PARALLEL:-4}
mkdir -p "$out"

# name, file, text and replacement, split by % and with \n for a line break, or a testbench define for a
# name that starts with tb_
faults=(
  "flags_kept%shape/shape_store.sv%      word_valid <= '0;%      word_valid <= word_valid;"
  "high_flag_ignored%shape/shape_store.sv%masked[p][17:16] = word_valid[p][read_tap][1] ? stored[p][17:16] : 2'd0;%masked[p][17:16] = stored[p][17:16];"
  "flight_late%shape/shape_store.sv%      in_flight <= (active && !drop && !finish) || replay;%      in_flight <= flight || replay;"
  "replay_unregistered%shape/shape_store.sv%assign start = !flight && (load_word || in_flight);%assign start = !flight && (load_word || replay);"
  "read_early%shape/shape_store.sv%      if (opening)\n        writing <= 1'b1;%      if (start)\n        writing <= 1'b1;"
  "read_port_to_bus%shape/shape_store.sv%assign read_tap = writing ? entry : access_address[5:1];%assign read_tap = access_address[5:1];"
  "pending_flight_only%shape/shape_store.sv%pending <= active || !ready_seen;%pending <= active;"
  "ready_sync_reset%shape/shape_store.sv%    .rst (1'b0),\n    .d   (coefficients_ready),%    .rst (rst_bus),\n    .d   (coefficients_ready),"
  "last_repeated%shape/shape_store.sv%      coefficient_valid <= read_enable;%      coefficient_valid <= read_enable || coefficient_valid && fifo_read[ENTRY_W-1];"
  "no_drop%shape/shape_store.sv%assign drop = flight && !opening && full;%assign drop = 1'b0;"
  "replay_always%shape/shape_store.sv%assign replay = !full && !ready_seen;%assign replay = !full;"
  "replay_in_reset%shape/shape_store.sv%assign replay = !full && !ready_seen;%assign replay = !ready_seen;"
  "finish_late%shape/shape_store.sv%assign finish = confirmed && ready_seen;%assign finish = confirmed && ready_seen && access_address[3:0] == 4'd0;"
  "valid_in_reset%shape/shape_store.sv%      coefficient_valid <= 1'b0;%      coefficient_valid <= 1'b1;"
  "ready_seen_tied%shape/shape_store.sv%    .q   (ready_seen)\n  );%    .q   (ready_seen_unused)\n  );\n\n  assign ready_seen = 1'b1;"
  "ready_on_last%shape/shape_store.sv%      if (load_done)\n        coefficients_ready <= 1'b1;%      if (coefficient_valid && coefficient_last)\n        coefficients_ready <= 1'b1;"
  "flight_kept_in_bus_reset%shape/shape_store.sv%    if (rst_bus) begin\n      flight <= 1'b0;\n%    if (rst_bus) begin\n"
  "in_flight_kept_in_bus_reset%shape/shape_store.sv%    if (rst_bus)\n      in_flight <= 1'b0;%    if (rst_bus)\n      in_flight <= in_flight;"
  "hit_late%shape/shape_trigger.sv%  localparam int T_BACK = T_OUT + T_PAD;%  localparam int T_BACK = T_OUT + T_PAD + 1;"
  "load_done_late%shape/shape_trigger.sv%      load_final <= pmt[0].last_line[T_LOAD-2];%      load_final <= pmt[0].final_entry;"
  "no_load%shape/shape_trigger.sv%        coefficient_load <= final_entry;%        coefficient_load <= 1'b0;"
  "load_early%shape/shape_trigger.sv%        coefficient_load <= final_entry;%        coefficient_load <= last_line[T_LOAD-2];"
  "tag_early%shape/shape_trigger.sv%      .sample_tag(p == 0 ? tag_line[T_IN-1] : 8'd0),%      .sample_tag(p == 0 ? tag_line[T_IN-2] : 8'd0),"
  "baseline_early%shape/shape_trigger.sv%      baseline_strobe <= restart[BASELINE_LOAD-1];%      baseline_strobe <= restart[1];"
  "threshold_kept_in_reset%shape/shape_trigger.sv%        threshold_local <= 32'h7FFFFFFF;%        threshold_local <= threshold_local;"
  "valid_early%shape/template_filter.sv%      output_valid <= filled;%      output_valid <= fill == FILL[\$bits(fill) - 1:0];"
  "no_rise_rule%shape/template_filter.sv%hit <= decision && rise && !rise_now%hit <= decision && !rise_now"
  "no_set_rule%shape/template_filter.sv% && !set_change[LATENCY - 2] && !set_change_last;%;"
  "tb_wrong_sum%BAD_SUM"
  "tb_no_bus_wait%BAD_WAIT"
  "tb_bad_stimulus%BAD_STIMULUS"
)

plant() {
  python3 - "$1" "$2" "$3" <<'EOF'
import sys
path, old, new = sys.argv[1], sys.argv[2].replace("\\n", "\n"), sys.argv[3].replace("\\n", "\n")
text = open(path).read()
if text.count(old) != 1:
    sys.exit(f"{path}: the text of the fault occurs {text.count(old)} times")
open(path, "w").write(text.replace(old, new))
EOF
}

run_fault() {
  local name=$1 file=$2 old=${3:-} new=${4:-}
  local dir=$out/$name
  rm -rf "$dir"
  mkdir -p "$dir"
  if [[ $name == tb_* ]]; then
    BUILD=$dir/sim SHAPE_UNIT_DEFINES="+define+$file" JOBS=2 "$bench/run.sh" > "$dir/run.log" 2>&1
  else
    cp -r "$root/rtl" "$dir/rtl"
    if ! plant "$dir/rtl/$file" "$old" "$new" > "$dir/run.log" 2>&1; then
      echo "does not apply" >> "$dir/run.log"
      return
    fi
    RTL=$dir/rtl BUILD=$dir/sim JOBS=2 "$bench/run.sh" > "$dir/run.log" 2>&1
  fi
  echo "exit $?" >> "$dir/run.log"
}

selected=${*:-}
running=0
for entry in "${faults[@]}"; do
  IFS='%' read -r name file old new <<< "$entry"
  if [ -n "$selected" ] && ! [[ " $selected " == *" $name "* ]]; then continue; fi
  run_fault "$name" "$file" "$old" "$new" &
  running=$((running + 1))
  if [ "$running" -ge "$parallel" ]; then wait -n; running=$((running - 1)); fi
done
wait

# a fault is caught when a check fails that passes on the clean RTL, and those checks count as seen failing
clean=${CLEAN:-$root/build/shape_unit/sim}
failures() {
  cat "$1"/*.log 2>/dev/null | sed -n 's/^FAIL \([a-z_0-9]*\) \/ \(.*\) (.*/\1 \/ \2/p' | sort -u
}
failures "$clean" > "$out/clean_failures.txt"
passed=0
failed=0
: > "$out/failed_checks.txt"
for entry in "${faults[@]}"; do
  IFS='%' read -r name file old new <<< "$entry"
  if [ -n "$selected" ] && ! [[ " $selected " == *" $name "* ]]; then continue; fi
  failures "$out/$name/sim" | grep -vxF -f "$out/clean_failures.txt" > "$out/$name/new_failures.txt"
  if [ -s "$out/$name/new_failures.txt" ]; then
    passed=$((passed + 1))
    echo "pass $name caught by $(sed 's/^[a-z_0-9]* \/ //' "$out/$name/new_failures.txt" | sort -u | paste -sd ',' | cut -c1-150)"
  else
    failed=$((failed + 1))
    echo "FAIL $name not caught"
    tail -3 "$out/$name/run.log"
  fi
  sed 's/^[a-z_0-9]* \/ //' "$out/$name/new_failures.txt" >> "$out/failed_checks.txt"
done

# every check that the clean run passes has failed at least once
if [ -z "$selected" ]; then
  checks=$(cat "$clean"/*.log 2>/dev/null | sed -n 's/^PASS [a-z_0-9]* \/ \(.*\) ([0-9]* checked)/\1/p' | sort -u)
  if [ -z "$checks" ]; then
    failed=$((failed + 1))
    echo "FAIL no clean run in $clean"
  fi
  while IFS= read -r check; do
    [ -z "$check" ] && continue
    if grep -qxF "$check" "$out/failed_checks.txt"; then passed=$((passed + 1))
    else failed=$((failed + 1)); echo "FAIL check never seen failing: $check"; fi
  done <<< "$checks"
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]

#!/bin/sh
build=$1
cases=$2
passed=0
failed=0

add() {
  line=$(printf '%s\n' "$1" | tail -n 1)
  case "$line" in
    *" passed, "*" failed")
      passed=$((passed + $(echo "$line" | awk '{print $1}')))
      failed=$((failed + $(echo "$line" | awk '{print $3}')))
      ;;
    *)
      echo "no result line from $2"
      failed=$((failed + 1))
      ;;
  esac
}

count=0
for file in "$cases"/*.txt; do
  [ -e "$file" ] || continue
  count=$((count + 1))
  output=$("$build/refmodel_cli" --check "$file" 2>&1)
  status=$?
  printf '%s\n' "$output" | grep -v ' passed, ' || true
  if [ $status -gt 1 ]; then
    echo "$(basename "$file"): cli failed with status $status"
    failed=$((failed + 1))
  fi
  add "$output" "$(basename "$file")"
  echo "$(basename "$file"): $(printf '%s\n' "$output" | tail -n 1)"
done
if [ $count -eq 0 ]; then
  echo "no case files in $cases"
  failed=$((failed + 1))
fi

for program in api_test shape_consistency; do
  output=$("$build/$program" 2>&1)
  printf '%s\n' "$output" | grep -v ' passed, ' || true
  add "$output" $program
  echo "$program: $(printf '%s\n' "$output" | tail -n 1)"
done

if grep -q "dpi smoke passed" "$build/dpi/result.txt" 2>/dev/null; then
  passed=$((passed + 1))
  echo "dpi_smoke: passed"
else
  failed=$((failed + 1))
  echo "dpi_smoke: FAIL, see $build/dpi.log"
fi

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]

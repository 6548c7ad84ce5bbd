#!/bin/bash
# Each check must pass on the good inputs and fail on every fault in tests/cases/checks

set -u
root=$(cd "$(dirname "$0")/.." && pwd)
folder=${1:-$root/build/checks/selftest}
jobs=${JOBS:-4}
cases=$root/tests/cases/checks/cases.txt

mkdir -p "$folder/logs"
python3 "$root/tests/cases/checks/make_layouts.py" "$folder" || { echo "layouts could not be made"; exit 1; }
python3 "$root/tests/cases/checks/make_views.py" "$folder" || { echo "views could not be made"; exit 1; }
python3 "$root/tests/cases/checks/make_constraints.py" "$folder" || { echo "constraints could not be made"; exit 1; }

run_case() {
  local number=$1 check=$2 layout=$3 settings=$4 expected=$5
  local log="$folder/logs/$number-$check-$layout.log"
  local options=(--def "$folder/$layout.def")
  if [ "$check" = views ]; then
    options=(--views "$folder/views/$layout")
  elif [ "$check" = floorplan ]; then
    options+=(--config "$folder/$settings")
  elif [ "$check" = constraints ]; then
    options+=(--modes func --log-dir "$folder/logs/$number-constraints")
    # A folder is a kit of its own, timed with the good constraints
    if [ -d "$folder/$settings" ]; then
      options+=(--platform "$folder/$settings" --func-sdc "$folder/constraints_good.sdc")
    else
      options+=(--func-sdc "$folder/$settings")
    fi
  fi
  "$root/scripts/run_check.sh" "$check" "${options[@]}" > "$log" 2>&1
  local status=$?
  local last
  last=$(tail -n 1 "$log")
  local verdict=bad
  if [ "$expected" = PASS ]; then
    [ $status -eq 0 ] && [ "$last" = "CHECK $check PASS" ] && verdict=good
  else
    [ $status -ne 0 ] && [ "$last" = "CHECK $check FAIL" ] && grep -qF -- "$expected" "$log" && verdict=good
  fi
  if [ $verdict = good ]; then
    echo "selftest PASS $check on $layout: $last, $(grep -F -m 1 -- "$expected" "$log" || true)"
  else
    echo "selftest FAIL $check on $layout: exit $status, last line '$last', expected '$expected' (log $log)"
  fi
}

number=0
while read -r check layout settings expected; do
  case $check in '' | '#'*) continue ;; esac
  number=$((number + 1))
  run_case "$number" "$check" "$layout" "$settings" "$expected" > "$folder/logs/$number.result" &
  while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
    wait -n
  done
done < "$cases"
wait

passed=0
failed=0
for result in $(ls "$folder"/logs/*.result | sort -V); do
  cat "$result"
  if grep -q "^selftest PASS" "$result"; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
  fi
done
rm -f "$folder"/logs/*.result
echo "$passed passed, $failed failed"
[ $failed -eq 0 ] && [ $passed -gt 0 ]

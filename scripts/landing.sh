#!/usr/bin/env bash
# Landing checks, in order, each named and counted
set -u
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=()
mkdir -p build/ci

step() {
  local name=$1
  shift
  local log=build/ci/$name.log
  local start=$SECONDS
  echo "== $name: $*"
  if "$@" > "$log" 2>&1; then
    passed=$((passed + 1))
    echo "   pass ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "   FAIL ($((SECONDS - start)) s), last lines of $log:"
    tail -n 25 "$log" | sed 's/^/   | /'
  fi
}

placed_def=build/flow/results/asap7/marsala_xbar/base/3_place.def

step function signoff run signoff/marsala_xbar.toml --only lock,design,bench,coverage,mutants --out build/ci/function
step documents python3 -m docutils --halt=warning doc/plan.rst /dev/null
step interface python3 -m docutils --halt=warning doc/interface.rst /dev/null
step review python3 -m docutils --halt=warning doc/design_review.rst /dev/null
step integration python3 -m docutils --halt=warning doc/integration.rst /dev/null
step fourstate make fourstate-rtl
step synthesis make synth
step equivalence make equiv
step placement make place
step placed-design make check-placed-design
step layout-equivalence make equiv-layout
step early signoff run signoff/marsala_xbar.toml --early "$placed_def" --out build/ci/early
step floorplan make check-floorplan
step check-selftest make check-selftest

for name in "${failures[@]}"; do
  echo "failed: $name"
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]

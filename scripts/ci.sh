#!/usr/bin/env bash
# every step runs even when an earlier one failed, and the last line counts them
set -u
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  echo "== $name: $*"
  if "$@"; then
    passed=$((passed + 1))
    echo "-- $name passed"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "-- $name FAILED"
  fi
}

for tool in signoff make python3; do
  command -v $tool >/dev/null || { echo "ci: $tool is missing"; exit 1; }
done

step function signoff run signoff/octa_chip.toml -j 6 --only lock,design,bench,coverage,mutants --out build/ci/function
step eco1-sources make eco1-src
step eco1-bench signoff run signoff/octa_chip_eco1.toml -j 6 --only lock,design,bench --out build/ci/eco1
step g133-sources make g133-src
step g133-bench signoff run signoff/octa_chip_133.toml -j 6 --only lock,design,bench --out build/ci/g133
step g133lp-sources make g133lp-src
step g133lp-bench signoff run signoff/octa_chip_133lp.toml -j 6 --only lock,design,bench --out build/ci/g133lp
step model make model-check
step bench-kit-srams make bench-kit-srams
step flow make flow-ci
step early make early
step floorplan make check-floorplan

echo "failed steps: ${failures[*]:-none}"
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]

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

# a step in the background, with its output kept until wait_steps prints it
background=()
step_background() {
  local name=$1
  shift
  mkdir -p build/ci
  ( step "$name" "$@" ) > "build/ci/$name.log" 2>&1 &
  background+=("$name:$!")
}

wait_steps() {
  local entry name
  for entry in "${background[@]}"; do
    name=${entry%%:*}
    if wait "${entry##*:}"; then :; fi
    cat "build/ci/$name.log"
    if grep -q "^-- $name passed$" "build/ci/$name.log"; then
      passed=$((passed + 1))
    else
      failed=$((failed + 1))
      failures+=("$name")
    fi
  done
  background=()
}

for tool in signoff make python3; do
  command -v $tool >/dev/null || { echo "ci: $tool is missing"; exit 1; }
done

# the sources of every level first, since they share ECO 1's copy; then the benches side by side
step eco1-sources make eco1-src
step g133-sources make g133-src
step g133lp-sources make g133lp-src
step l17-sources make l17-src
step l17eco2-sources make eco2-src
step_background function signoff run signoff/octa_chip.toml -j 5 --only lock,design,bench,coverage,mutants --out build/ci/function
step_background eco1-bench signoff run signoff/octa_chip_eco1.toml -j 2 --only lock,design,bench --out build/ci/eco1
step_background g133-bench signoff run signoff/octa_chip_133.toml -j 2 --only lock,design,bench --out build/ci/g133
step_background g133lp-bench signoff run signoff/octa_chip_133lp.toml -j 2 --only lock,design,bench --out build/ci/g133lp
step_background l17-bench signoff run signoff/octa_chip_l17.toml -j 2 --only lock,design,bench --out build/ci/l17
step_background l17eco2-bench signoff run signoff/octa_chip_l17_eco2.toml -j 2 --only lock,design,bench \
  --out build/ci/l17eco2
wait_steps
step model make model-check
step bench-kit-srams make bench-kit-srams
step flow make flow-ci
step early make early
step floorplan make check-floorplan

echo "failed steps: ${failures[*]:-none}"
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]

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

# a background job's log holds one or more steps; a job that ends before each step it began has its verdict fails
wait_steps() {
  local entry name log begun ended verdict step_name
  for entry in "${background[@]}"; do
    name=${entry%%:*}
    log=build/ci/$name.log
    if wait "${entry##*:}"; then :; fi
    cat "$log"
    begun=$(grep -c '^== ' "$log")
    ended=0
    while read -r _ step_name verdict; do
      ended=$((ended + 1))
      if [ "$verdict" = passed ]; then
        passed=$((passed + 1))
      else
        failed=$((failed + 1))
        failures+=("$step_name")
      fi
    done < <(grep -E '^-- [^ ]+ (passed|FAILED)$' "$log")
    if [ "$begun" -eq 0 ] || [ "$ended" -lt "$begun" ]; then
      failed=$((failed + 1))
      failures+=("$name")
    fi
  done
  background=()
}

for tool in signoff make python3; do
  command -v $tool >/dev/null || { echo "ci: $tool is missing"; exit 1; }
done

# each level: the GRADE that builds it, its configuration, what its early sign-off reads and its bench's groups.
# An ECO's layout is its base level's routed one, which CI cannot build, so its early sign-off reads its netlist
levels=(
  "GRADE=      signoff/octa_chip.toml          placed  lock,design,bench,coverage,mutants"
  "GRADE=      signoff/octa_chip_eco1.toml     netlist lock,design,bench"
  "GRADE=133   signoff/octa_chip_133.toml      placed  lock,design,bench"
  "GRADE=133lp signoff/octa_chip_133lp.toml    placed  lock,design,bench"
  "GRADE=l17   signoff/octa_chip_l17.toml      placed  lock,design,bench"
  "GRADE=l17   signoff/octa_chip_l17_eco2.toml netlist lock,design,bench"
  "GRADE=l17r  signoff/octa_chip_l17r.toml     placed  lock,design,bench"
)
# the delivered release's layout, which the floorplan check holds to the floorplan and scan targets
floorplan_grade=l17r

design_of() {
  python3 -c 'import sys, tomllib; print(tomllib.load(open(sys.argv[1], "rb"))["design"])' "$1"
}

# one level's flow, early sign-off and, on the delivered layout, floorplan check, two threads each
level_checks() {
  local grade=$1 config=$2 input=$3 name=$4
  if [ "$input" = placed ]; then
    step "flow-$name" make --no-print-directory "$grade" TOOL_THREADS=2 flow-ci
    step "early-$name" make --no-print-directory "$grade" TOOL_THREADS=2 early EARLY_CONFIG="$config" \
      EARLY_ARGS="-j 2 --out build/ci/early-$name"
    if [ "$grade" = "GRADE=$floorplan_grade" ]; then
      step "floorplan-$name" make --no-print-directory "$grade" TOOL_THREADS=2 check-floorplan
    fi
  else
    step "early-$name" make --no-print-directory "$grade" TOOL_THREADS=2 early-netlist EARLY_CONFIG="$config" \
      EARLY_ARGS="-j 2 --out build/ci/early-$name"
  fi
}

# the sources of every level first, one after another, since they share ECO 1's copy
for level in "${levels[@]}"; do
  read -r grade config input groups <<< "$level"
  name=$(basename "$config" .toml)
  step "sources-$name" make --no-print-directory "$grade" "$(design_of "$config")"
done

# the benches side by side, the one with mutants on five threads
for level in "${levels[@]}"; do
  read -r grade config input groups <<< "$level"
  name=$(basename "$config" .toml)
  jobs=2
  case $groups in *mutants*) jobs=5 ;; esac
  step_background "bench-$name" signoff run "$config" -j $jobs --only "$groups" --out "build/ci/bench-$name"
done
wait_steps

# then every level's flow and early sign-off side by side, with the model and the kit's SRAMs
for level in "${levels[@]}"; do
  read -r grade config input groups <<< "$level"
  name=$(basename "$config" .toml)
  mkdir -p build/ci
  level_checks "$grade" "$config" "$input" "$name" > "build/ci/level-$name.log" 2>&1 &
  background+=("level-$name:$!")
done
step model make model-check
step bench-kit-srams make bench-kit-srams
wait_steps

echo "failed steps: ${failures[*]:-none}"
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]

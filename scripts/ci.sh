#!/usr/bin/env bash
# Landing checks
set -uo pipefail
cd "$(dirname "$0")/.."

out=build/ci
rm -rf "$out"
mkdir -p "$out"
passed=0
failed=0
failures=()

# Count one finished step
record() {
  local name=$1 status=$2 seconds=$3
  if [ "$status" -eq 0 ]; then
    passed=$((passed + 1))
    echo "ci: $name: pass ($seconds s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "ci: $name: FAIL ($seconds s), last lines of $out/$name.log:"
    tail -n 25 "$out/$name.log" | sed 's/^/    /'
  fi
}

step() {
  local name=$1
  shift
  local start=$SECONDS
  echo "ci: $name: running"
  "$@" >"$out/$name.log" 2>&1
  record "$name" $? $((SECONDS - start))
}

# Start the testbench runs beside the flow
# Coverage joined them at RTL freeze; it took about two minutes a level.
bench_start=$SECONDS
echo "ci: bench: running in the background"
(
  signoff run signoff/gsu_top.toml --only lock,design,bench,mutants,coverage --out build/signoff/ci_gsu_top &&
    signoff run signoff/beam_partition.toml --only lock,design,bench,coverage --out build/signoff/ci_beam_partition
) >"$out/bench.log" 2>&1 &
bench_pid=$!

# Check the reference model against the committed cases
step model make --no-print-directory cases-check

# Run the unit benches of the dedupe and the counter snapshot
step units make --no-print-directory units

# Build the partition through placement, then synthesize the top
step partition-place make --no-print-directory beam_partition-place
step placed-checks make --no-print-directory beam_partition-placed-checks
step top-synth make --no-print-directory gsu_top-synth TOP_VIEWS=placed

# Hold constraints, taps and the partition's floorplan to the specification's targets
step early-partition signoff run signoff/beam_partition.toml --early build/beam_partition/placed.odb
step early-top signoff run signoff/gsu_top.toml --early build/gsu_top/synth.v
step floorplan-partition openroad -python -no_splash -exit scripts/check_floorplan.py build/beam_partition/placed.odb flow/beam_partition/config.mk
step check-faults make --no-print-directory -C tests/checks floorplan-flipped-sram placed-log-faults

# Collect the testbench runs
wait "$bench_pid"
record bench $? $((SECONDS - bench_start))

echo "ci: failed steps: ${failures[*]:-none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]

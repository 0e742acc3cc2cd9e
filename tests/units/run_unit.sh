#!/usr/bin/env bash
# Unit bench runner
set -u

simulator=$1
name=$2
top=$3
pass_line=$4
work=$5
shift 5
files=("$@")

fail() {
  echo "$name FAIL: $1"
  exit 1
}

# Check the tools and sources
case $simulator in
  icarus) tools=(iverilog vvp) ;;
  verilator) tools=(verilator make) ;;
  *) fail "unknown simulator $simulator" ;;
esac
for tool in "${tools[@]}"; do
  command -v "$tool" >/dev/null || fail "$tool is not installed"
done
for file in "${files[@]}"; do
  [ -f "$file" ] || fail "source $file is missing"
done
mkdir -p "$work"
echo "$name: $simulator, top $top"
echo "Sources: ${files[*]}"

# Compile the bench
echo "Compiling"
start=$SECONDS
if [ "$simulator" = icarus ]; then
  timeout "${COMPILE_TIMEOUT:-600}" iverilog -g2012 -s "$top" -o "$work/$top.vvp" "${files[@]}" \
    >"$work/compile.log" 2>&1
  status=$?
  run=(vvp -n "$work/$top.vvp")
else
  timeout "${COMPILE_TIMEOUT:-600}" verilator --binary --timing --x-initial unique -j "${JOBS:-2}" -Wno-fatal -Wno-lint -Wno-style \
    --top-module "$top" --Mdir "$work/obj" "${files[@]}" >"$work/compile.log" 2>&1
  status=$?
  run=("$work/obj/V$top")
fi
if [ $status -ne 0 ]; then
  grep -E '%Error|[Ee]rror' "$work/compile.log" | head -n 20
  [ $status -eq 124 ] && fail "compile timed out (log $work/compile.log)"
  fail "compile exited with status $status (log $work/compile.log)"
fi
echo "Compiled in $((SECONDS - start)) s"

# Run it once, and once more from random flops for each of SEEDS (Verilator only), showing its progress
start=$SECONDS
runs=(zeros)
if [ "$simulator" = verilator ]; then
  for seed in ${SEEDS:-}; do
    runs+=("$seed")
  done
fi
for start_state in "${runs[@]}"; do
  args=()
  log=$work/run.log
  if [ "$start_state" != zeros ]; then
    args=(+verilator+rand+reset+2 "+verilator+seed+$start_state")
    log=$work/run_seed$start_state.log
  fi
  echo "Running from $start_state"
  timeout "${RUN_TIMEOUT:-60}" "${run[@]}" "${args[@]}" 2>&1 | tee "$log"
  status=${PIPESTATUS[0]}
  [ $status -eq 124 ] && fail "run from $start_state timed out after ${RUN_TIMEOUT:-60} s (log $log)"
  [ $status -eq 0 ] || fail "run from $start_state exited with status $status (log $log)"
  grep -qx "$pass_line" "$log" || fail "no '$pass_line' line from $start_state (log $log)"
done
echo "$name PASS in $((SECONDS - start)) s, ${#runs[@]} runs"

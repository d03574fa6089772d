#!/usr/bin/env bash
# Engine smoke test
set -u
cd "$(dirname "$0")/../.."

build=${SMOKE_BUILD:-build/engine_rtl/smoke}
mkdir -p "$build"
status=0

# Build the compiled simulation. Unknown bits are drawn at run time, so that
# one build can start from zeros, from ones or from random values.
echo "smoke: building with Verilator"
if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    -Wno-SPECIFYIGN -Wno-TIMESCALEMOD -j 2 --x-initial unique --x-assign unique \
    -f tests/engine/files.f --top-module engine_smoke_tb -Mdir "$build/compiled" \
    > "$build/compiled_build.log" 2>&1; then
  echo "smoke: build failed, see $build/compiled_build.log"
  echo "smoke: FAIL"
  exit 1
fi

# Run it from each start state, passing plusargs on. Each of spoil_expected,
# odd_hold, land_running, misplaced_start and close_landing breaks one rule,
# and every run must then fail.
starts=(
  "zeros:+verilator+rand+reset+0"
  "ones:+verilator+rand+reset+1"
  "random_1:+verilator+rand+reset+2 +verilator+seed+1"
  "random_2:+verilator+rand+reset+2 +verilator+seed+2"
  "random_4:+verilator+rand+reset+2 +verilator+seed+4"
)
for start in "${starts[@]}"; do
  name=${start%%:*}
  log="$build/compiled_$name.log"
  # shellcheck disable=SC2086
  "$build/compiled/Vengine_smoke_tb" ${start#*:} "$@" > "$log" 2>&1
  exit_code=$?
  if [ "$exit_code" -eq 0 ] && [ "$(grep -c '^PASS$' "$log")" -eq 1 ]; then
    echo "smoke: compiled simulation from $name passed: $(grep -m 1 '^[0-9]* results checked' "$log")"
  else
    echo "smoke: compiled simulation from $name failed (exit $exit_code): $(grep -m 1 -E 'Error|FAIL' "$log")"
    status=1
  fi
done

# Run the four-state simulation that FOUR_STATE_SIM names. Without it the
# test cannot pass.
if [ -n "${FOUR_STATE_SIM:-}" ]; then
  echo "smoke: running the four-state simulation"
  $FOUR_STATE_SIM tests/engine/files.f engine_smoke_tb "$@" > "$build/four_state_run.log" 2>&1
  exit_code=$?
  tail -n 3 "$build/four_state_run.log"
  if [ "$exit_code" -ne 0 ] || [ "$(grep -c '^PASS$' "$build/four_state_run.log")" -ne 1 ]; then
    echo "smoke: four-state simulation failed (exit $exit_code)"
    status=1
  fi
else
  echo "smoke: four-state simulation not run, because FOUR_STATE_SIM is not set"
  status=1
fi

if [ "$status" -eq 0 ]; then
  echo "smoke: PASS"
else
  echo "smoke: FAIL"
fi
exit "$status"

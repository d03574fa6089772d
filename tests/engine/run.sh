#!/usr/bin/env bash
# Engine smoke test
set -u
cd "$(dirname "$0")/../.."

build=build/engine_rtl/smoke
mkdir -p "$build"
status=0

# Build the compiled simulation
echo "smoke: building with Verilator"
if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    -Wno-SPECIFYIGN -Wno-TIMESCALEMOD -j 2 -f tests/engine/files.f \
    --top-module engine_smoke_tb -Mdir "$build/compiled" > "$build/compiled_build.log" 2>&1; then
  echo "smoke: build failed, see $build/compiled_build.log"
  echo "smoke: FAIL"
  exit 1
fi

# Run it, passing plusargs on. Each of spoil_expected, odd_hold, land_running,
# misplaced_start and close_landing breaks one rule, and the run must then fail.
echo "smoke: running the compiled simulation"
"$build/compiled/Vengine_smoke_tb" "$@" 2>&1 | tee "$build/compiled_run.log"
exit_code=${PIPESTATUS[0]}
if [ "$exit_code" -ne 0 ] || [ "$(grep -c '^PASS$' "$build/compiled_run.log")" -ne 1 ]; then
  echo "smoke: compiled simulation failed (exit $exit_code)"
  status=1
fi

# Run the four-state simulation when FOUR_STATE_SIM names a simulator command
# that takes -f and --top
if [ -n "${FOUR_STATE_SIM:-}" ]; then
  echo "smoke: running the four-state simulation"
  $FOUR_STATE_SIM -f tests/engine/files.f --top engine_smoke_tb "$@" > "$build/four_state_run.log" 2>&1
  exit_code=$?
  tail -n 3 "$build/four_state_run.log"
  if [ "$exit_code" -ne 0 ] || [ "$(grep -c '^PASS$' "$build/four_state_run.log")" -ne 1 ]; then
    echo "smoke: four-state simulation failed (exit $exit_code)"
    status=1
  fi
else
  echo "smoke: four-state simulation not run (FOUR_STATE_SIM is not set)"
fi

if [ "$status" -eq 0 ]; then
  echo "smoke: PASS"
else
  echo "smoke: FAIL"
fi
exit "$status"

#!/usr/bin/env bash
# Engine smoke test
#
# Usage: tests/engine/run.sh [+plusargs]
# Set FOUR_STATE_SIM to a simulator command that takes -f and --top to run the
# bench a second time in four states.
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

# Run it
echo "smoke: running the compiled simulation"
"$build/compiled/Vengine_smoke_tb" "$@" 2>&1 | tee "$build/compiled_run.log"
if [ "$(tail -n 20 "$build/compiled_run.log" | grep -c '^PASS$')" -ne 1 ]; then
  status=1
fi

# Run the four-state simulation when asked
if [ -n "${FOUR_STATE_SIM:-}" ]; then
  echo "smoke: running the four-state simulation"
  $FOUR_STATE_SIM -f tests/engine/files.f --top engine_smoke_tb "$@" > "$build/four_state_run.log" 2>&1
  tail -n 3 "$build/four_state_run.log"
  if [ "$(grep -c '^PASS$' "$build/four_state_run.log")" -ne 1 ]; then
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

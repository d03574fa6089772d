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

# Run it from each start state, passing plusargs on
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

# Break one rule in each run, which must then fail with its own message
faults=(
  "spoil_expected:FAIL: pass 0 slot 4 index 9"
  "odd_hold:slot starts less than 64 or an odd number of cycles apart"
  "misplaced_start:pencil start outside a stage 0 slot"
  "pair_clash:pencil start in the home pair of the other stream"
  "land_running:landing write into the rows of the running pencil"
  "close_landing:landing writes in consecutive cycles"
  "land_unready:landing write while land_ready is low"
  "land_busy:landing write meets a stream access"
  "early_freed:landing write into pair B slot 2 after its pencil read it"
  "stall_landing:landing write waited more than"
  "restart_busy:ctl_restart with a slot start while sts_busy is 1"
  "restart_in_flight:slot count restarted with a butterfly or result in flight"
  "skip_restart:pencil start outside a stage 0 slot"
  "late_landing:pencil read pair A slot 0 while a landing write to it was held"
  "held_stuck:pencil read pair A slot 0 while a landing write to it was held"
)

# Let these runs go past their first failed assertions, because another
# check fires on the same edge as the one they show, or a cycle earlier
declare -A fault_limit=([land_running]=3 [early_freed]=3 [late_landing]=3)

for fault in "${faults[@]}"; do
  name=${fault%%:*}
  message=${fault#*:}
  log="$build/fault_$name.log"
  "$build/compiled/Vengine_smoke_tb" +verilator+rand+reset+0 "+verilator+error+limit+${fault_limit[$name]:-1}" \
    "+$name" > "$log" 2>&1
  exit_code=$?
  if [ "$exit_code" -ne 0 ] && ! grep -q '^PASS$' "$log" && grep -q -F "$message" "$log"; then
    echo "smoke: fault $name caught: $message"
  else
    echo "smoke: fault $name not caught (exit $exit_code), see $log"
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

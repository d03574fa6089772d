#!/usr/bin/env bash
# Top assertions from every start state
set -u
cd "$(dirname "$0")/../.."

build=${TOP_A_BUILD:-build/top_a}/assertions
mkdir -p "$build"
status=0

# Each rule that the bench can break, with a pattern of the message that its
# assertion must give
rules=(
  "net_rx_pop0:net_rx: pop of empty VC 0 FIFO"
  "net_rx_pop2:net_rx: pop of empty VC 2 FIFO"
  "net_rx_pop3:net_rx: pop of empty VC 3 FIFO"
  "net_tx_credit0:net_tx: more than 15 credits on VC 0"
  "net_tx_credit1:net_tx: more than 15 credits on VC 1"
  "net_tx_credit3:net_tx: more than 15 credits on VC 3"
  "top_freed:masvingo_fft: engines freed different slots"
  "rx_close:rx_steer: landing writes to engine 0 in consecutive cycles"
  "rx_ready:rx_steer: landing write to engine 0 while it is not ready"
  "rx_full:rx_steer: fragment steered to engine 0 while its buffer is full"
  "rx_grant:rx_steer: engine 0 loaded from a VC that was not granted"
  "rx_landed_steer:rx_steer: fragment steered to engine 0 for landed slot 0"
  "rx_landed_write:rx_steer: landing write to engine 0 into landed slot 0"
  "rx_freed_landing:rx_steer: slot 0 freed while engine 0 lands in it"
  "rx_pair:rx_steer: landing write to engine 0 in the wrong pair of slot 0"
  "rx_freed_early:rx_steer: slot freed before it had landed"
  "pass_short:pass_ctl: slot start less than 64 cycles after the last one"
  "pass_unlanded:pass_ctl: pencil 0 started before it landed"
  "pass_busy_hold:pass_ctl: slot start held for landing while a pencil is in flight"
  "pass_restart_busy:pass_ctl: slot count restarted while a pencil is in flight"
  "pass_both:pass_ctl: both streams start in one slot"
  "out_valid:out_path: result valid differs between engines"
  "out_lockstep:out_path: engine 1 result differs from engine 0"
  "out_map:out_path: no landing map latched for tag 2"
  "out_bank:out_path: staging write and read in one cycle"
  "out_row:out_path: staging row 0 written twice"
  "out_quarter:out_path: staging quarter 0 still holds another slot"
  "out_release:out_path: quarter [0-3] released before its slot was produced"
  "out_record:out_path: quarter 0 records the map of tag 0 for tag 2"
)

# A run passes when it matches what was asked: no failure without a broken
# rule, else a failed run that names the rule's own message
judge() {
  local log=$1 exit_code=$2 message=$3
  if [ -z "$message" ]; then
    [ "$exit_code" -eq 0 ] && grep -q '^PASS tb_assertions' "$log" && ! grep -qE '%Error|^ERROR|Assertion failed' "$log"
  else
    [ "$exit_code" -ne 0 ] && grep -qE "$message" "$log"
  fi
}

mapfile -t sources < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')
cell_models=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
if [ ! -f "$cell_models" ]; then
  echo "assertions: no cell models at $cell_models"
  echo "assertions: FAIL"
  exit 1
fi
files=("${sources[@]}" tb/models/fakeram_256x64.sv "$cell_models" tests/top_a/tb_assertions.sv)

# Build the compiled simulation once. Unknown bits are drawn at run time.
echo "assertions: building with Verilator"
if ! verilator --binary --timing --timescale 1ns/1ps --assert -j 2 -Wno-fatal -Wno-lint -Wno-style \
    -Wno-UNOPTFLAT --x-initial unique --x-assign unique --top-module tb_assertions \
    -Mdir "$build/compiled" -o tb_assertions "${files[@]}" > "$build/compiled_build.log" 2>&1; then
  echo "assertions: build failed, see $build/compiled_build.log"
  echo "assertions: FAIL"
  exit 1
fi

starts=(
  "zeros:+verilator+rand+reset+0"
  "ones:+verilator+rand+reset+1"
  "random_1:+verilator+rand+reset+2 +verilator+seed+1"
  "random_2:+verilator+rand+reset+2 +verilator+seed+2"
  "random_3:+verilator+rand+reset+2 +verilator+seed+3"
)

# Run with no rule broken, then break each rule, from each start
for rule in "none:" "${rules[@]}"; do
  name=${rule%%:*}
  message=${rule#*:}
  missed=()
  for start in "${starts[@]}"; do
    start_name=${start%%:*}
    log=$build/compiled_${name}_$start_name.log
    # shellcheck disable=SC2086
    timeout 120 "$build/compiled/tb_assertions" ${start#*:} "+break=$name" > "$log" 2>&1
    if ! judge "$log" $? "$message"; then
      missed+=("$start_name")
    fi
  done
  if [ ${#missed[@]} -eq 0 ]; then
    echo "assertions: $name as expected from ${#starts[@]} starts"
  else
    echo "assertions: $name not as expected from ${missed[*]}"
    status=1
  fi
done

# Repeat in four states from an unknown start, with the simulation that
# FOUR_STATE_SIM names. Without it the test cannot pass.
if [ -n "${FOUR_STATE_SIM:-}" ]; then
  printf '%s\n' "${files[@]}" > "$build/four_state.f"
  for rule in "none:" "${rules[@]}"; do
    name=${rule%%:*}
    message=${rule#*:}
    log=$build/four_state_$name.log
    $FOUR_STATE_SIM "$build/four_state.f" tb_assertions "+break=$name" > "$log" 2>&1
    if judge "$log" $? "$message"; then
      echo "assertions: $name as expected in four states"
    else
      echo "assertions: $name not as expected in four states, see $log"
      status=1
    fi
  done
else
  echo "assertions: four-state runs not made, because FOUR_STATE_SIM is not set"
  status=1
fi

if [ "$status" -eq 0 ]; then
  echo "assertions: PASS"
else
  echo "assertions: FAIL"
fi
exit "$status"

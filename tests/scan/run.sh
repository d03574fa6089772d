#!/usr/bin/env bash
# Scan shift simulation of the routed netlists
set -u
cd "$(dirname "$0")/../.."

build=${SCAN_BUILD:-build/scan}
kit_models=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
sram_model=tb/models/fakeram_256x64.sv
engine=fft_engine
top=masvingo_fft
# Build folder of each level's routed layout: a speed grade has its own
declare -A level_dir=([$engine]=${SCAN_ENGINE_DIR:-build/$engine} [$top]=${SCAN_TOP_DIR:-build/$top})
export FOUR_STATE_THREADS=${FOUR_STATE_THREADS:-2}
# The top's netlist can be another layout of it with the same chains, as an ECO's
top_netlist=${SCAN_TOP_NETLIST:-${level_dir[$top]}/7_final.v}
# An ECO that links registers into a chain gives its own chain list
top_chains=${SCAN_TOP_CHAINS:-${level_dir[$top]}/scan_chains.txt}

chain_list() {
  if [ "$1" = "$top" ]; then
    echo "$top_chains"
  else
    echo "${level_dir[$1]}/scan_chains.txt"
  fi
}

case "${1:-}" in
  "") mode=check ;;
  --self-test) mode=self_test ;;
  *) echo "usage: $0 [--self-test]"; exit 2 ;;
esac

fail() {
  echo "scan: $1"
  echo "scan: FAIL"
  exit 1
}

# Check the simulator and the inputs
if [ -z "${FOUR_STATE_SIM:-}" ]; then
  fail "FOUR_STATE_SIM is not set, so the four-state simulation cannot run"
fi
if [ ! -d "$kit_models" ]; then
  fail "no cell models in $kit_models"
fi
for level in $engine $top; do
  for file in ${level_dir[$level]}/7_final.v $(chain_list $level) $top_netlist; do
    if [ ! -f "$file" ]; then
      fail "no $file, so route $level first"
    fi
  done
done

# Derive the LVT and SLVT cell models from the RVT ones, the only ones
# that the kit models, and read the SRAM model with them
models=$build/models
mkdir -p "$models"
model_list=$models/files.f
: > "$model_list"
for model in "$kit_models"/asap7sc7p5t_*.v "$kit_models/empty.v"; do
  echo "$model" >> "$model_list"
  for flavour in L SL; do
    copy=$models/$(basename "$model" .v)_$flavour.v
    sed "s/_ASAP7_75t_R\b/_ASAP7_75t_${flavour}/g" "$model" > "$copy"
    echo "$copy" >> "$model_list"
  done
done
echo "$sram_model" >> "$model_list"

# Trace a level's chains in its netlist, giving each chain's length,
# inversion and clock to the bench
# Usage: trace LEVEL DIRECTORY NETLIST...
trace() {
  local level=$1
  local directory=$2
  shift 2
  local block_options=()
  if [ "$level" = "$top" ]; then
    block_options=(--block $engine --block-chains ${level_dir[$engine]}/scan_chains.txt)
  fi
  mkdir -p "$directory"
  rm -f "$directory/chains.plus"
  python3 tests/scan/chains.py --top "$level" --chains "$(chain_list $level)" "${block_options[@]}" \
    --models $(cat "$model_list") --plusargs "$directory/chains.plus" "$@" > "$directory/trace.log" 2>&1
  local status=$?
  cat "$directory/trace.log"
  return $status
}

# Shift every chain of a level with the settings in SETTINGS
# Usage: simulate LEVEL DIRECTORY SETTINGS NETLIST...
simulate() {
  local level=$1
  local directory=$2
  local settings=$3
  shift 3
  local list=$directory/files.f
  : > "$directory/sim.log"
  if [ ! -s "$settings" ]; then
    echo "scan: no chain settings for $level"
    return 1
  fi
  {
    if [ "$level" = "$top" ]; then
      echo "+define+SCAN_TOP"
    fi
    echo "-f $model_list"
    printf '%s\n' "$@"
    echo "tests/scan/scan_tb.sv"
  } > "$list"
  echo "scan: simulating $level, log in $directory/sim.log"
  $FOUR_STATE_SIM "$list" scan_tb $(cat "$settings") > "$directory/sim.log" 2>&1
  local status=$?
  grep '^scan:' "$directory/sim.log"
  if [ $status -ne 0 ]; then
    grep -m 5 -iE 'error|fatal' "$directory/sim.log"
    echo "scan: the simulator ended with exit code $status"
  fi
  return $status
}

# Judge each chain of a level. A chain passes when its links trace back
# along its list and its flush matched. Sets chain_passed and chain_failed,
# and lists the failed chains in failed_chains.
# Usage: judge LEVEL TRACE_DIRECTORY SIM_DIRECTORY TRACE_STATUS SIM_STATUS
judge() {
  local level=$1
  local trace_directory=$2
  local sim_directory=$3
  local trace_status=$4
  local sim_status=$5
  local settings=$trace_directory/chains.plus
  local chain_count
  chain_count=$(sed -n 's/^+chains=//p' "$settings" 2>/dev/null)
  chain_passed=0
  chain_failed=0
  failed_chains=""
  if [ -z "$chain_count" ]; then
    echo "scan: $level: no chain count, so no chain can pass"
    chain_failed=1
    return
  fi
  for ((chain = 0; chain < chain_count; chain++)); do
    if grep -q "^chains: $level chain $chain: .* links traced$" "$trace_directory/trace.log" \
       && grep -q "^scan: chain $chain on .*: PASS$" "$sim_directory/sim.log"; then
      echo "scan: $level chain $chain: PASS"
      chain_passed=$((chain_passed + 1))
    else
      echo "scan: $level chain $chain: FAIL"
      chain_failed=$((chain_failed + 1))
      failed_chains="$failed_chains $chain"
    fi
  done

  # Count a failure of the trace or the simulator that no chain shows
  if [ $chain_failed -eq 0 ] && { [ "$trace_status" -ne 0 ] || [ "$sim_status" -ne 0 ]; }; then
    echo "scan: $level: the trace or the simulator failed although every chain passed"
    chain_failed=1
    failed_chains=" all"
  fi
}

# Run one level as it stands
# Usage: check_level LEVEL NETLIST...
check_level() {
  local level=$1
  shift
  local directory=$build/$level
  echo "scan: tracing the chains of $level"
  trace "$level" "$directory" "$@"
  local trace_status=$?
  simulate "$level" "$directory" "$directory/chains.plus" "$@"
  local sim_status=$?
  judge "$level" "$directory" "$directory" $trace_status $sim_status
}

# Run one level on a broken copy against the settings and trace of the
# intact netlist, so that only the simulation judges the chains. The case
# passes when exactly the broken chains fail there, and the trace of the
# copy fails too.
# Usage: check_broken NAME LEVEL EXPECTED_FAILURES BREAK_OPTIONS -- NETLIST...
check_broken() {
  local name=$1
  local level=$2
  local expected=$3
  shift 3
  local options=()
  while [ "$1" != "--" ]; do
    options+=("$1")
    shift
  done
  shift
  local directory=$build/self_test/$name
  local copy=$directory/7_final.v
  mkdir -p "$directory"

  echo "scan: self-test $name: breaking a copy of the $level netlist"
  if ! python3 tests/scan/break_chain.py --chains "${level_dir[$level]}/scan_chains.txt" "${options[@]}" \
       "${level_dir[$level]}/7_final.v" "$copy"; then
    echo "scan: self-test $name: FAIL, the copy could not be made"
    return 1
  fi
  local netlists=()
  for netlist in "$@"; do
    if [ "$netlist" = "${level_dir[$level]}/7_final.v" ]; then
      netlists+=("$copy")
    else
      netlists+=("$netlist")
    fi
  done

  trace "$level" "$directory" "${netlists[@]}"
  local trace_status=$?
  simulate "$level" "$directory" "$build/$level/chains.plus" "${netlists[@]}"
  local sim_status=$?
  judge "$level" "$build/$level" "$directory" 0 $sim_status

  if [ "$failed_chains" = "$expected" ] && [ $sim_status -ne 0 ] && [ $trace_status -ne 0 ]; then
    echo "scan: self-test $name: PASS, chains$expected failed as they must"
    return 0
  fi
  echo "scan: self-test $name: FAIL, chains${failed_chains:- none} failed where chains$expected must," \
    "trace exit $trace_status, simulator exit $sim_status"
  return 1
}

passed=0
failed=0

if [ $mode = check ]; then
  check_level $engine ${level_dir[$engine]}/7_final.v
  passed=$((passed + chain_passed))
  failed=$((failed + chain_failed))
  echo "scan: $top netlist $top_netlist"
  check_level $top $top_netlist ${level_dir[$engine]}/7_final.v
  passed=$((passed + chain_passed))
  failed=$((failed + chain_failed))
else
  # Take the settings from the intact netlists
  check_level $engine ${level_dir[$engine]}/7_final.v
  [ $chain_failed -eq 0 ] || fail "the intact $engine does not pass, so the self-test cannot run"
  check_level $top ${level_dir[$top]}/7_final.v ${level_dir[$engine]}/7_final.v
  [ $chain_failed -eq 0 ] || fail "the intact $top does not pass, so the self-test cannot run"

  # Swap two links of engine chain 0 and invert one link of chain 1
  count=$(awk '$1 == "chain" && $2 == "scan_in[0]" { print $4 }' ${level_dir[$engine]}/scan_chains.txt)
  if check_broken engine_swap_invert $engine " 0 1" \
       --swap 0 $((count / 10)) 0 $((count / 2)) --invert 1 $((count / 4)) -- ${level_dir[$engine]}/7_final.v; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
  fi

  # Cut one link of the top's clk_grid chain
  count=$(awk '$1 == "chain" && $2 == "scan_in[5]" { print $4 }' ${level_dir[$top]}/scan_chains.txt)
  if check_broken top_cut $top " 5" \
       --cut 5 $((count / 2)) -- ${level_dir[$top]}/7_final.v ${level_dir[$engine]}/7_final.v; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
  fi

  # Swap a link of the top's clk_core chain 4 with one of the clk_grid
  # chain, which mixes the clocks on both
  if check_broken top_mixed_clocks $top " 4 5" \
       --swap 4 $((count / 3)) 5 $((count / 3)) -- ${level_dir[$top]}/7_final.v ${level_dir[$engine]}/7_final.v; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
  fi
fi

# With spare cells, give a spare flip-flop of the top a load: it is then
# ordinary logic, so the trace must find it on no chain
if [ $mode = self_test ]; then
  spare=$(grep -o -m 1 '\bspare_[0-9]*_flop_0\b' ${level_dir[$top]}/7_final.v | head -1)
  if [ -n "$spare" ]; then
    directory=$build/self_test/top_used_spare
    mkdir -p "$directory"
    echo "scan: self-test top_used_spare: giving $spare a load in a copy of the $top netlist"
    if python3 tests/scan/break_chain.py --chains "${level_dir[$top]}/scan_chains.txt" --use-spare "$spare" \
         ${level_dir[$top]}/7_final.v "$directory/7_final.v" \
       && ! trace $top "$directory" "$directory/7_final.v" ${level_dir[$engine]}/7_final.v > /dev/null \
       && grep -q "scan flop $spare is on no chain" "$directory/trace.log"; then
      echo "scan: self-test top_used_spare: PASS, the used spare is on no chain and the trace fails"
      passed=$((passed + 1))
    else
      echo "scan: self-test top_used_spare: FAIL, the trace did not fail on the used spare $spare"
      failed=$((failed + 1))
    fi
  fi
fi

echo "scan: $passed passed, $failed failed"
[ $failed -eq 0 ]

#!/usr/bin/env bash
# Four-state check of the top's control outputs after reset
set -u
cd "$(dirname "$0")/../.."

build=${XPROP_BUILD:-build/xprop}
kit_models=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
mkdir -p "$build"

fail() {
  echo "xprop: $1"
  echo "xprop: FAIL"
  exit 1
}

# Take the simulator from the environment, as the tool settings name it
if [ -z "${FOUR_STATE_SIM:-}" ]; then
  fail "FOUR_STATE_SIM is not set, so the four-state simulation cannot run"
fi
if [ ! -d "$kit_models" ]; then
  fail "no cell models in $kit_models"
fi

# Break a copy of the top's netlist, leaving net_out_valid undriven, and
# expect the check to fail on it
if [ "${1:-}" = "--self-test" ]; then
  shift
  [ $# -ge 1 ] && [ -f "$1" ] || fail "the self-test needs the top's netlist first"
  copy=$build/self_test/$(basename "$1")
  mkdir -p "$(dirname "$copy")"
  sed 's/\.Y(net_out_valid))/.Y(net_out_valid_cut))/' "$1" > "$copy"
  cmp -s "$1" "$copy" && fail "no driver of net_out_valid found to cut in $1"
  shift
  echo "xprop: self-test on $copy, with net_out_valid undriven"
  XPROP_BUILD=$build/self_test "$0" "$copy" "$@" > "$build/self_test.log" 2>&1
  status=$?
  sed 's/^/  /' "$build/self_test.log"
  if [ $status -ne 0 ] && grep -q '^xprop: net_out_valid is' "$build/self_test.log"; then
    echo "xprop: self-test PASS, the broken copy failed on net_out_valid"
    exit 0
  fi
  fail "the broken copy did not fail on net_out_valid (exit $status)"
fi

# List the design. With no argument the RTL is simulated. A file list (.f)
# is used as it is, and netlists get the kit's cell models and the SRAM model.
list=$build/files.f
: > "$list"
netlists=()
if [ $# -eq 0 ]; then
  design=${XPROP_DESIGN:-design.json}
  echo "xprop: simulating the RTL of $design"
  python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$design" >> "$list" \
    || fail "cannot read the RTL files from $design"
  echo "tb/models/fakeram_256x64.sv" >> "$list"
  echo "$kit_models/asap7sc7p5t_SEQ_RVT_TT_220101.v" >> "$list"
else
  for argument in "$@"; do
    [ -f "$argument" ] || fail "no file $argument"
    case $argument in
      *.f) echo "xprop: simulating the files listed in $argument"
           echo "-f $argument" >> "$list" ;;
      *)   echo "xprop: simulating the netlist $argument"
           netlists+=("$argument")
           echo "$argument" >> "$list" ;;
    esac
  done
fi

# The kit models only the RVT cells, with empty tap and filler cells. The LVT
# and SLVT cells of a netlist behave the same, so their models are renamed
# copies kept in the build folder.
if [ ${#netlists[@]} -gt 0 ]; then
  # The chains' last flip-flops drive scan_out, and no reset clears them, so
  # scan_out is judged in the RTL and by the scan shift check only
  echo "xprop: scan_out is not watched in a netlist, since it shows the chains' last flip-flops"
  echo "+define+XPROP_NETLIST" >> "$list"
  models=("$kit_models"/asap7sc7p5t_*.v "$kit_models/empty.v")
  printf '%s\n' "${models[@]}" >> "$list"
  for flavour in L SL; do
    if grep -q "_ASAP7_75t_${flavour} " "${netlists[@]}"; then
      echo "xprop: deriving ${flavour}VT cell models from the RVT ones"
      for model in "${models[@]}"; do
        copy=$build/$(basename "$model" .v)_${flavour}.v
        sed "s/_ASAP7_75t_R\b/_ASAP7_75t_${flavour}/g" "$model" > "$copy"
        echo "$copy" >> "$list"
      done
    fi
  done
  echo "tb/models/fakeram_256x64.sv" >> "$list"
fi
echo "tests/xprop/xprop_tb.sv" >> "$list"

# Run, without cell delays, from the unknown start
log=$build/run.log
echo "xprop: running the simulator, log in $log"
$FOUR_STATE_SIM "$list" xprop_tb > "$log" 2>&1
exit_code=$?
grep '^xprop:' "$log"

if [ "$exit_code" -ne 0 ]; then
  grep -m 5 -iE 'error' "$log"
  fail "the simulator ended with exit code $exit_code"
fi
if [ "$(grep -c '^PASS$' "$log")" -ne 1 ] || grep -q '^FAIL$' "$log"; then
  fail "an output was unknown or the traffic did not reach the link"
fi
echo "xprop: PASS"

#!/usr/bin/env bash
# Flat timing tests

set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
cases=$root/tests/cases
out=$root/build/masvingo_fft/tests/flat
mkdir -p "$out"
passed=0
failed=0
if [ -z "${ROUTER:-}" ]; then
  echo "FAIL ROUTER is not set, so the flat timing script cannot run (run make test-flat)"
  exit 1
fi

# Run the script on the case and compare its exit code and output with what the case expects
expect() {
  local name=$1 want_code=$2 want_text=$3 mode=$4 netlists=$5 block_spef=$6
  local log=$out/$name.log
  FLAT_TOP=flat_case FLAT_NETLISTS="$netlists" FLAT_SPEF=$cases/flat_case.spef \
    FLAT_BLOCK_SPEFS="u_block $block_spef" FLAT_SDC=$cases/flat_case.sdc FLAT_CORNER=SS \
    FLAT_MODE=$mode FLAT_REPORT_DIR=$out/$name FLAT_LATENCY_LIMIT=600 \
    $ROUTER "$root/flow/flat_timing.tcl" >"$log" 2>&1
  local code=$?
  if [ "$code" -eq "$want_code" ] && grep -q -- "$want_text" "$log"; then
    echo "PASS $name (exit $code)"
    passed=$((passed + 1))
  else
    echo "FAIL $name: exit $code, wanted $want_code and '$want_text'; log $log"
    grep '^flat_timing:' "$log" | tail -5 | sed 's/^/     /'
    failed=$((failed + 1))
  fi
}

both="$cases/flat_case.v $cases/flat_block.v"
echo "== flat timing"
expect good 0 "flat_timing: PASS func SS" func "$both" "$cases/flat_block.spef"
expect negative_setup 1 "MISS tight SS setup" tight "$both" "$cases/flat_block.spef"
expect missing_spef 1 "flat_block_missing.spef is missing" func "$both" "$cases/flat_block_missing.spef"
expect missing_netlist 1 "does not link" func "$cases/flat_case.v" "$cases/flat_block.spef"
expect unannotated 1 "drivers with loads have no parasitics" func "$both" "$cases/flat_block_partial.spef"

echo "flat tests: $passed passed, $failed failed"
[ "$failed" -eq 0 ]

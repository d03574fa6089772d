#!/usr/bin/env bash
# Clock report tests on the routed top

set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
out=$root/build/masvingo_fft/tests/clock_top
mkdir -p "$out"
passed=0
failed=0
if [ -z "${ROUTER:-}" ]; then
  echo "FAIL ROUTER is not set, so the clock report cannot run (run make test-clock-top)"
  exit 1
fi
if [ ! -f "$root/build/masvingo_fft/7_final.odb" ]; then
  echo "FAIL build/masvingo_fft/7_final.odb is missing, so build the top first"
  exit 1
fi
engine_report=$root/build/fft_engine/7_final.clock.rpt

# Take the flow's own windows, so that the good case judges the routed top as the flow does
vars=$root/flow/masvingo_fft.vars.tcl
clock_window=$(sed -n 's/^set clock_window {\(.*\)}$/\1/p' "$vars")
boundary_window=$(sed -n 's/^set boundary_window {\(.*\)}$/\1/p' "$vars")
if [ -z "$clock_window" ] || [ -z "$boundary_window" ]; then
  echo "FAIL $vars sets no clock_window or boundary_window"
  exit 1
fi
echo "flow windows: top sinks $clock_window ps, boundary registers $boundary_window ps"

# Run the report with the given limits and compare its exit code and output with what the case expects
expect() {
  local name=$1 want_code=$2 want_text=$3 block_report=$4 latency=$5 skew=$6 window=$7 boundary=$8
  local log=$out/$name.log
  CASE_BLOCK_REPORT=$block_report CASE_LATENCY=$latency CASE_SKEW=$skew CASE_WINDOW=$window \
    CASE_BOUNDARY=$boundary CASE_REPORT=$out/$name.rpt $ROUTER "$root/tests/flat/clock_top.tcl" >"$log" 2>&1
  local code=$?
  if [ "$code" -eq "$want_code" ] && grep -q -- "$want_text" "$log"; then
    echo "PASS $name (exit $code)"
    passed=$((passed + 1))
  else
    echo "FAIL $name: exit $code, wanted $want_code and '$want_text'; log $log"
    grep '^clock_report:' "$log" | tail -5 | sed 's/^/     /'
    failed=$((failed + 1))
  fi
}

echo "== clock report through the hierarchy"
expect good 0 "clock_report: PASS 0 missed" "$engine_report" 600 100 "$clock_window" "$boundary_window"
expect limits_over 1 "MISS insertion delay" "$engine_report" 300 20 "$clock_window" "$boundary_window"
expect window_narrow 1 "boundary registers outside the window" "$engine_report" 600 100 "$clock_window" "-1 0"
expect window_late 1 "boundary registers outside the window" "$engine_report" 600 100 "$clock_window" "-100 -99"
expect missing_block 1 "partition report .* is missing" "$out/missing.rpt" 600 100 "$clock_window" "$boundary_window"

echo "clock report tests: $passed passed, $failed failed"
[ "$failed" -eq 0 ]

#!/usr/bin/env bash
# Clock report and GDS merge tests

set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
out=$root/build/fft_engine/tests/layout
mkdir -p "$out"
passed=0
failed=0

# Run the report and compare its exit code and output with what the case expects
expect() {
  local name=$1 want_code=$2 def=$3 latency=$4 skew=$5
  shift 5
  local want_text=("$@")
  local log=$out/$name.log
  CLOCK_REPORT_DEF=$def SDC=$root/tests/cases/clock_tree.sdc CLOCK_PORT=clk_core \
    CLOCK_LATENCY_LIMIT=$latency CLOCK_SKEW_LIMIT=$skew CLOCK_REPORT=$out/$name.rpt \
    openroad -no_init -no_splash -exit "$root/flow/clock_report.tcl" >"$log" 2>&1
  local code=$?
  local missing=
  for text in "${want_text[@]}"; do
    grep -q -- "$text" "$log" || missing="$missing '$text'"
  done
  if [ "$code" -eq "$want_code" ] && [ -z "$missing" ]; then
    echo "PASS $name (exit $code)"
    passed=$((passed + 1))
  else
    echo "FAIL $name: exit $code, wanted $want_code, missing:$missing; log $log"
    tail -5 "$log" | sed 's/^/     /'
    failed=$((failed + 1))
  fi
}

echo "== case layouts"
if OUT_DIR=$out openroad -no_init -no_splash -exit "$root/tests/layout/build_case.tcl" >"$out/build.log" 2>&1; then
  grep '^build_case:' "$out/build.log"
else
  echo "FAIL build: see $out/build.log"
  tail -5 "$out/build.log" | sed 's/^/     /'
  failed=$((failed + 1))
fi

echo "== clock report"
expect good 0 "$out/good.def" 300 100 "PASS 0 missed" "9 sinks (1 macros of 1)"
expect limits_over 1 "$out/good.def" 1 0 "MISS insertion delay" "MISS skew" "FAIL 2 missed"
expect sram_off 1 "$out/sram_off.def" 300 100 "MISS 1 macro clock pins off the tree"
expect clock_as_data 1 "$out/clock_as_data.def" 300 100 "pins take the clock as data"
expect missing_layout 1 "$out/missing.def" 300 100 "missing.def does not exist"

# Run the merge and compare its exit code and output with what the case expects
expect_merge() {
  local name=$1 want_code=$2 want_text=$3
  shift 3
  local log=$out/$name.log
  "${PYTHON_EXE:-python3}" "$root/flow/gds.py" "$@" >"$log" 2>&1
  local code=$?
  if [ "$code" -eq "$want_code" ] && grep -q -- "$want_text" "$log"; then
    echo "PASS $name (exit $code)"
    passed=$((passed + 1))
  else
    echo "FAIL $name: exit $code, wanted $want_code and '$want_text'; log $log"
    tail -5 "$log" | sed 's/^/     /'
    failed=$((failed + 1))
  fi
}

# A kit copy whose only cell layouts are the LVT ones, so that the case's RVT cells have none
platform=$FLOW_HOME/platforms/asap7
partial=$out/partial_kit
rm -rf "$partial"
mkdir -p "$partial/gds"
ln -s "$platform/lef" "$partial/lef"
ln -s "$platform/KLayout" "$partial/KLayout"
ln -s "$platform/gds/asap7sc7p5t_28_L_220121a.gds" "$partial/gds/"

echo "== GDS merge"
expect_merge merge_good 0 "left as black boxes: fakeram_256x64" clock_tree "$out/good.def" "$out/good.gds" \
  --platform "$platform"
expect_merge merge_no_layout 1 "FAIL 3 cells have no layout" clock_tree "$out/good.def" "$out/partial.gds" \
  --platform "$partial"
expect_merge merge_no_kit 1 "kit file missing" clock_tree "$out/good.def" "$out/none.gds" \
  --platform "$out/no_such_kit"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]

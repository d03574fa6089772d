#!/usr/bin/env bash
# Reach of the asynchronously asserted resets
set -u
cd "$(dirname "$0")/../.."

build=${RESETS_BUILD:-build/resets}
platform=${PLATFORM_DIR:-${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7}
lib_dir=$platform/lib/NLDM
kit_lib=$lib_dir/asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib
cases=tests/cases/resets

fail() {
  echo "resets: $1"
  echo "resets: FAIL"
  exit 1
}

# Run the check on a case with registers that the resets do not reset and
# on a good variant of it
if [ "${1:-}" = "--self-test" ]; then
  mkdir -p "$build/self_test"
  for variant in bad good; do
    case_build=$build/self_test/$variant
    mkdir -p "$case_build"
    cat > "$case_build/design.json" <<EOF
{
  "top": "resets_$variant",
  "files": ["rtl/reset_sync.sv", "rtl/sync_2ff.sv", "$cases/$variant.sv"],
  "macros": []
}
EOF
    RESETS_BUILD=$case_build RESETS_HELD=$cases/${variant}_held.txt "$0" "$case_build/design.json" > "$case_build/run.log" 2>&1
    echo $? > "$case_build/status"
    echo "resets: self-test, $variant case"
    sed 's/^/  /' "$case_build/run.log"
  done

  # Lines of one reset output's result
  block() {
    awk -v name="resets: $2.rst_out_n on" 'index($0, name) == 1 { on = 1; print; next }
      /\.rst_out_n on / { on = 0 } /resets: full report/ { on = 0 } on' "$1"
  }
  expect() {
    block "$build/self_test/$1/run.log" "$2" | grep -qF "$3" || fail "the $1 case does not report '$3' for $2"
  }
  refuse() {
    ! block "$build/self_test/$1/run.log" "$2" | grep -qF "$3" || fail "the $1 case reports '$3' for $2"
  }

  [ "$(cat "$build/self_test/bad/status")" = 1 ] || fail "the bad case did not fail"
  tail -n 1 "$build/self_test/bad/run.log" | grep -qx "resets: FAIL" || fail "the bad case did not end in FAIL"
  expect bad u_a_rst_sync "u_hold.value[7:0]"
  refuse bad u_a_rst_sync "u_counter"
  refuse bad u_a_rst_sync "u_table"
  expect bad u_b_rst_sync "clears u_b_rst_to_a"
  refuse bad u_b_rst_sync "not reset by it"
  expect bad u_b_rst_to_a "u_counter.count[7:0]"
  expect bad u_b_rst_to_a "u_table.slots[0:3][3:0]"
  expect bad u_b_rst_to_a "u_hold.value[7:0]"
  expect bad u_b_rst_to_a "u_store.words[0:3][3:0] (listed as held, but written under the reset)"
  refuse bad u_a_rst_sync "u_store"
  refuse bad u_a_rst_sync "holds u_store.words"
  grep -qF "resets: the held list names u_nowhere.words, which no reset output reaches" "$build/self_test/bad/run.log" \
    || fail "the bad case does not report the held list's memory that it lacks"

  [ "$(cat "$build/self_test/good/status")" = 0 ] || fail "the good case did not pass"
  tail -n 1 "$build/self_test/good/run.log" | grep -qx "resets: PASS" || fail "the good case did not end in PASS"
  expect good u_b_rst_sync "clears u_b_rst_to_a"
  expect good u_b_rst_to_a "is taken in by u_b_at_a_sync"
  expect good u_a_rst_sync "resets 3 registers (32 bits)"
  expect good u_a_rst_sync "holds u_store.words, whose writes it stops and which it does not reset, as listed"
  echo "resets: self-test PASS, the bad case failed on its registers and the good case passed"
  exit 0
fi

design=${1:-design.json}
[ -f "$design" ] || fail "no design description $design"
command -v yosys > /dev/null || fail "yosys is not installed"
command -v python3 > /dev/null || fail "python3 is not installed"
mkdir -p "$build"
export TMPDIR=/tmp
start=$SECONDS

# Copy the sources and write the elaboration script
echo "resets: design $design"
python3 tests/resets/sources.py "$design" "$build" "$lib_dir" "$kit_lib" || fail "cannot prepare the sources"
top=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["top"])' "$design") \
  || fail "cannot read the top of $design"

# Elaborate and flatten the top, keeping the instance scopes
rm -f "$build/netlist.json"
if ! yosys -q -l "$build/elaborate.log" -s "$build/elaborate.ys" > /dev/null 2>&1; then
  grep -iE "error|ERROR" "$build/elaborate.log" | head -n 5 | sed 's/^/resets: /'
  fail "elaboration of $top failed, see $build/elaborate.log"
fi
[ -s "$build/netlist.json" ] || fail "elaboration wrote no netlist"
echo "resets: elaborated $top in $((SECONDS - start)) s"

# Walk each reset output's fan-out, with the memories that a reset may hold
# rather than reset
held=()
if [ -n "${RESETS_HELD:-}" ]; then
  [ -f "$RESETS_HELD" ] || fail "no held list $RESETS_HELD"
  echo "resets: held list $RESETS_HELD"
  held=("$RESETS_HELD")
fi
python3 tests/resets/reach.py "$build/netlist.json" "$top" "$build/report.txt" "${held[@]}"
status=$?
echo "resets: run time $((SECONDS - start)) s"
if [ $status -ne 0 ]; then
  echo "resets: FAIL"
  exit 1
fi
echo "resets: PASS"

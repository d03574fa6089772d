#!/usr/bin/env bash
# Spare report tests

set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
cases=$root/tests/cases/spare_report
out=${TEST_OUT:-$root/build/tests}/spare_report
passed=0
failed=0

# Run one check and compare its exit code and output with what the case expects
expect() {
  local name=$1 want_code=$2 want_text=$3
  shift 3
  local log=$out/$name.log
  "$@" >"$log" 2>&1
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

report="python3 $root/flow/spare_report.py"
top=masvingo_fft
engine=fft_engine
rm -rf "$out"
mkdir -p "$out"

echo "== committed cases against their generator"
if python3 "$root/tests/spare_report/make_case.py" "$out/cases" >"$out/make_case.log" 2>&1 \
  && diff -r "$cases" "$out/cases" >"$out/cases.diff"; then
  echo "PASS cases_current"
  passed=$((passed + 1))
else
  echo "FAIL cases_current: tests/cases/spare_report differs from what make_case.py writes; see $out/cases.diff"
  failed=$((failed + 1))
fi

echo "== good layouts"
expect engine_good 0 "PASS: fft_engine, 3 groups" $report $engine "$cases/engine_good.json"
expect engine_gated_reach 0 "clk_core flops: 6 (3 behind a clock gate)" $report $engine "$cases/engine_good.json"
expect top_good 0 "capacity mapping closes: ECO 1's 85 cells on 85 spares" $report $top "$cases/top_good.json"
expect top_equivalent 0 "AND2 replaced: 1 by AO22 with a pair low" $report $top "$cases/top_good.json"
expect top_grid_reach 0 "reach of clk_grid flops: 2" $report $top "$cases/top_good.json"
expect top_used 0 "PASS: masvingo_fft, 8 groups" \
  $report $top "$cases/top_used.json" --used "$cases/top_used.used"
expect engine_used 0 "PASS: fft_engine, 3 groups" \
  $report $engine "$cases/engine_unlisted.json" --used "$cases/engine_unlisted.used"

echo "== self-tests"
expect engine_self_test 0 "self-test: PASS" $report $engine "$cases/engine_good.json" --self-test
expect engine_self_test_skip 0 "weighted groups removed: skipped, it does not apply at fft_engine" \
  $report $engine "$cases/engine_good.json" --self-test
expect top_self_test 0 "self-test: PASS" $report $top "$cases/top_good.json" --self-test
expect top_self_test_weighted 0 "weighted groups removed: groups 2 3 4 5 taken out; fails on capacity" \
  $report $top "$cases/top_good.json" --self-test
expect top_used_self_test 0 "self-test: PASS" \
  $report $top "$cases/top_used.json" --used "$cases/top_used.used" --self-test
expect self_test_of_bad 1 "self-test: FAIL, the unchanged dump does not pass" \
  $report $engine "$cases/engine_missing_kind.json" --self-test

echo "== broken rules"
expect missing_kind 1 "FAIL kind: group 1 has 0 XOR2 or XNOR2" $report $engine "$cases/engine_missing_kind.json"
expect untied_gate 1 "FAIL tie: spare_2_and2_0/B is on n14 driven by _e20_, not on a tie of group 2" \
  $report $engine "$cases/engine_untied.json"
expect flop_on_high 1 "FAIL tie: spare_0_flop_1/SE is on spare_0_hi .* not on the low tie of group 0" \
  $report $engine "$cases/engine_flop_high.json"
expect flop_gated 1 "FAIL clock: spare_2_flop_0/CLK traces to 'clk_core' behind a clock gate" \
  $report $engine "$cases/engine_flop_gated.json"
expect gate_unprotected 1 "FAIL protection: spare gate spare_1_nor2_0 has no dont_touch" \
  $report $engine "$cases/engine_unprotected_gate.json"
expect tie_unprotected 1 "FAIL protection: tie spare_2_tielo has no dont_touch" \
  $report $engine "$cases/engine_unprotected_tie.json"
expect flop_protected 1 "FAIL protection: spare flip-flop spare_0_flop_0 has dont_touch" \
  $report $engine "$cases/engine_protected_flop.json"
expect logic_far 1 "FAIL reach: 1 logic cells lie beyond 30 um of every whole group: _far_ 48.3 um" \
  $report $engine "$cases/engine_logic_far.json"
expect flop_far 1 "FAIL reach: 1 clk_grid flip-flops lie beyond 30 um of a free spare flip-flop on clk_grid" \
  $report $top "$cases/top_flop_far.json"
expect capacity_short 1 "FAIL capacity: the mapping does not close: 64 of ECO 1's 85 cells unmapped" \
  $report $top "$cases/top_capacity_short.json"
expect counters_missing 1 "FAIL capacity: 1 of the 64 drop counter registers not found once, first drop_status.15." \
  $report $top "$cases/top_counters_missing.json"

echo "== used spares"
expect unlisted 1 "FAIL unlisted: spare_1_nand2_0 drives 1 load(s) but the used list does not name it" \
  $report $engine "$cases/engine_unlisted.json"
expect top_unlisted 1 "FAIL unlisted: spare_6_flop_1 drives 1 load" $report $top "$cases/top_used.json"
expect used_idle 1 "FAIL used: spare_1_or2_0 is listed as used but drives nothing" \
  $report $engine "$cases/engine_good.json" --used "$cases/engine_used_idle.used"
expect used_undriven 1 "FAIL used: used spare spare_1_nand2_0/B is on an undriven net floating" \
  $report $engine "$cases/engine_used_undriven.json" --used "$cases/engine_unlisted.used"
expect used_unclocked 1 "FAIL used: used spare flip-flop spare_0_flop_0/CLK traces to '', not to a clock" \
  $report $engine "$cases/engine_used_unclocked.json" --used "$cases/engine_used_unclocked.used"
expect used_unknown 1 "FAIL used: the used list names u_missing_cell, which is not a spare of this layout" \
  $report $engine "$cases/engine_good.json" --used "$cases/engine_used_unknown.used"

echo "== unreadable input"
expect missing_dump 1 "FAIL input: cannot read .*none.json" $report $engine "$out/none.json"
head -c 4000 "$cases/engine_good.json" >"$out/truncated.json"
expect truncated_dump 1 "FAIL input: cannot read .*truncated.json" $report $engine "$out/truncated.json"
sed 's/"spare_dump 1"/"spare_dump 0"/' "$cases/engine_good.json" >"$out/old_format.json"
expect other_format 1 "FAIL input: the dump's format is 'spare_dump 0'" $report $engine "$out/old_format.json"
sed 's/^"flops":/"clocked":/' "$cases/engine_good.json" >"$out/no_flops.json"
expect missing_key 1 "FAIL input: the dump has no 'flops'" $report $engine "$out/no_flops.json"
sed 's/^\(\["_e00_","NAND2x1_ASAP7_75t_R",\)[0-9.]*,/\1"left",/' "$cases/engine_good.json" >"$out/bad_row.json"
expect bad_cell_row 1 "FAIL input: cell row .*_e00_.* is not \[name, master, x, y, flags\]" \
  $report $engine "$out/bad_row.json"
sed 's/\["CLK","in","clk_core","port:clk_core","port",\([0-9]*\)\]/["CLK","in","clk_core","port:clk_core","port",-1]/' \
  "$cases/engine_good.json" >"$out/bad_pin.json"
expect bad_pin_row 1 "FAIL input: spare_0_flop_0: pin .* is not \[pin, in|out, net, driver, master, loads\]" \
  $report $engine "$out/bad_pin.json"
expect other_level 1 "FAIL input: the dump holds fft_engine, not masvingo_fft" $report $top "$cases/engine_good.json"
expect bad_spare_name 1 "FAIL input: spare spare_x_inv is not named spare_<group>_<function>" \
  $report $engine "$cases/engine_bad_name.json"
expect missing_used_list 1 "FAIL input: cannot read the used list" \
  $report $engine "$cases/engine_good.json" --used "$out/none.used"
printf 'spare_0_and2_0 spare_0_or2_0\n' >"$out/two_names.used"
expect bad_used_line 1 "FAIL input: .*two_names.used:1: more than one name on the line" \
  $report $engine "$cases/engine_good.json" --used "$out/two_names.used"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]

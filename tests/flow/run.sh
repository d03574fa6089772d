#!/usr/bin/env bash
# Rule and floorplan check tests

set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
cases=$root/tests/cases
out=${TEST_OUT:-$root/build/mfg/tests}
mkdir -p "$out"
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

rules="python3 $root/flow/mfg_rules.py"
report="python3 $root/flow/rule_report.py"
check="python3 $root/flow/check_floorplan.py"
macros=$cases/test_macros.lef
engine_settings="--settings $cases/fft_engine.vars.tcl --lef $macros"
top_settings="--settings $cases/masvingo_fft.vars.tcl --lef $macros"

echo "== rule scripts from the kit"
expect rules_engine 0 "reserved M6 tracks every 4, 0.256 um apart" $rules fft_engine "$out/rules/fft_engine"
expect rules_top 0 "reserved M7 tracks every 4, 0.256 um apart" $rules masvingo_fft "$out/rules/masvingo_fft"
expect rules_missing_kit 1 "kit file missing" env FLOW_HOME="$cases/kit_missing" $rules fft_engine "$out/rules/missing"
expect rules_no_kit 1 "FLOW_HOME is not set" env -u FLOW_HOME $rules fft_engine "$out/rules/missing"

# Source the scripts on the partition case, whose M6 grid has 253 tracks
cat >"$out/source_rules.tcl" <<EOF
read_lef $FLOW_HOME/platforms/asap7/lef/asap7_tech_1x_201209.lef
read_lef $FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $macros
read_def $cases/engine_good.def
source $out/rules/fft_engine/padding.tcl
source $out/rules/fft_engine/reserved_tracks.tcl
source $out/rules/fft_engine/trunk_layers.tcl
puts "obstructions [llength [[ord::get_db_block] getObstructions]]"
EOF
expect rules_in_router 0 "reserved tracks: 64 of 253 M6 tracks blocked, 0.256 um apart" \
  openroad -no_init -no_splash -exit "$out/source_rules.tcl"

echo "== rule report"
expect report_engine_good 0 "PASS 0 violations" $report fft_engine "$cases/engine_good.def" "$macros"
expect report_top_good 0 "PASS 0 violations" $report masvingo_fft "$cases/top_good.def" "$macros"
expect report_trunk 1 "trunk segments below the trunk layers      1" \
  $report fft_engine "$cases/engine_trunk_low.def" "$macros"

# The route stage's list of trunk nets to route again: none on a good
# layout, the failing trunk net with the signal nets beside its shapes on a
# bad one, and a failure on a layout that cannot be read
repair="python3 $root/flow/trunk_repair.py"
expect repair_good 0 "0 trunk nets fail the trunk rule" $repair fft_engine "$cases/engine_good.def" "$out/repair_good.txt" "$macros"
expect repair_low 0 "1 trunk nets fail the trunk rule" $repair fft_engine "$cases/engine_trunk_routed.def" "$out/repair_low.txt" "$macros"
expect repair_low_list 0 "^trunk " cat "$out/repair_low.txt"
expect repair_missing_lef 2 "master test_bank of bank_l0 is in no LEF" $repair fft_engine "$cases/engine_good.def" "$out/repair_missing.txt"

# Pin access: a jog inside the margin passes, the rest are trunk segments
expect report_trunk_access 0 "PASS 0 violations" $report fft_engine "$cases/engine_trunk_access.def" "$macros"
expect report_trunk_jog 1 "M4 via:VIA45 (20.197 8.223)-(20.243 8.247) is 0.323 um outside clkbuf/A" \
  $report fft_engine "$cases/engine_trunk_jog.def" "$macros"
expect report_trunk_routed 1 "M4 wire (20.688 8.324)-(22.520 8.348) reaches no pin" \
  $report fft_engine "$cases/engine_trunk_routed.def" "$macros"
expect report_trunk_pins 1 "trunk segments below the trunk layers      7" \
  $report fft_engine "$cases/engine_trunk_pins.def" "$macros"
expect report_trunk_bridge 1 "leaves the trunk layers 2 times" \
  $report fft_engine "$cases/engine_trunk_bridge.def" "$macros"
expect report_trunk_meander 1 "1.848 um of wire below M5, more than the 1.464 um across its window" \
  $report fft_engine "$cases/engine_trunk_meander.def" "$macros"
expect report_padding 1 "padding violations                        1" \
  $report fft_engine "$cases/engine_padding.def" "$macros"
expect report_reserved 1 "shapes on reserved tracks                 2" \
  $report fft_engine "$cases/engine_reserved.def" "$macros"
expect report_reserved_spacing 1 "shapes within spacing of reserved tracks      2" \
  $report fft_engine "$cases/engine_reserved_spacing.def" "$macros"
expect report_unparsed 2 "cannot read 'SHIELDS" $report fft_engine "$cases/engine_unparsed.def" "$macros"
expect report_missing_lef 2 "master test_bank of bank_l0 is in no LEF" $report fft_engine "$cases/engine_good.def"

echo "== floorplan and scan check"
good_floorplan="--floorplan $cases/engine_good.def"
expect check_engine_good 0 "PASS 18 passed, 0 missed" $check fft_engine "$cases/engine_good.def" $engine_settings \
  $good_floorplan
expect check_top_good 0 "PASS 16 passed, 0 missed" $check masvingo_fft "$cases/top_good.def" $top_settings
expect check_settings 1 "missed (setting utilization, setting signal_layers, setting clock_layers)" \
  $check fft_engine "$cases/engine_good.def" --settings "$cases/fft_engine_faults.vars.tcl" --lef "$macros" \
  $good_floorplan
for name in aspect:"aspect ratio" utilization:"utilization" keepout:"keep-outs" \
    orientation:"bank orientation" pins:"pin sides" nonscan:"scan flops" chain:"scan chains" \
    layers:"routing layers"; do
  expect "check_engine_${name%%:*}" 1 "MISS ${name#*:}" \
    $check fft_engine "$cases/engine_${name%%:*}.def" $engine_settings --floorplan "$cases/engine_${name%%:*}.def"
done

# Buffers after the floorplan: a long run in front of a chain, a loop, and the laid-out utilization
expect check_chain_buffers 0 "scan_in\[1\]: 1 flops, 0 partition chains, ends scan_out\[1\], domains clk_core, longest run of buffers and inverters 6" \
  $check fft_engine "$cases/engine_chain_buffers.def" $engine_settings $good_floorplan
expect check_chain_buffers_utilization 0 "info final utilization      53.65% as laid out" \
  $check fft_engine "$cases/engine_chain_buffers.def" $engine_settings $good_floorplan
expect check_chain_loop 1 "MISS scan chains            scan_in\[1\] breaks at net scan_in\[1\]" \
  $check fft_engine "$cases/engine_chain_loop.def" $engine_settings $good_floorplan
expect check_final_limit 1 "MISS final utilization      53.65% as laid out" \
  $check fft_engine "$cases/engine_chain_buffers.def" --settings "$cases/fft_engine_final_limit.vars.tcl" \
  --lef "$macros" $good_floorplan
expect check_floorplan_missing 2 "floorplan DEF missing" $check fft_engine "$cases/engine_good.def" $engine_settings
expect check_floorplan_mismatch 2 "does not match" \
  $check fft_engine "$cases/engine_good.def" $engine_settings --floorplan "$cases/engine_aspect.def"
expect check_floorplan_moved 2 "1 macros placed differently, first bank_l0" \
  $check fft_engine "$cases/engine_good.def" $engine_settings --floorplan "$cases/engine_orientation.def"

# Spare flip-flops off the chains while free and on them once used or untied, spare area against the release
spares="$engine_settings $good_floorplan --placed-reference $cases/engine_good.def"
expect check_spares 0 "PASS 19 passed, 0 missed" $check fft_engine "$cases/engine_spares.def" $spares
expect check_spares_free 0 \
  "2 free spare flip-flops outside the chains, as free spares with D, SI and SE tied low (first spare_0_flop_0, spare_0_flop_1)" \
  $check fft_engine "$cases/engine_spares.def" $spares
expect check_spares_utilization 0 "PASS spare utilization      53.43% as laid out with 7 spare cells, +0.33 points over 53.11%" \
  $check fft_engine "$cases/engine_spares.def" $spares
expect check_spare_used 1 "MISS scan chains            1 scan flops on no chain (spare_0_flop_1)" \
  $check fft_engine "$cases/engine_spare_used.def" $spares
expect check_spare_used_reason 1 "held to the chain rules, 0 of them on a chain (first spare_0_flop_1 QN drives 1 load)" \
  $check fft_engine "$cases/engine_spare_used.def" $spares
expect check_spare_untied 1 "held to the chain rules, 0 of them on a chain (first spare_0_flop_1 SE not tied low)" \
  $check fft_engine "$cases/engine_spare_untied.def" $spares
expect check_spares_over 1 "MISS spare utilization      54.32% as laid out with 18 spare cells, +1.22 points over 53.11%" \
  $check fft_engine "$cases/engine_spares_over.def" $spares
expect check_spares_no_reference 2 "holds 7 spare cells (first spare_0_and2_0), so its utilization must be judged" \
  $check fft_engine "$cases/engine_spares.def" $engine_settings $good_floorplan
expect check_spares_reference_die 2 "placed reference .*engine_aspect.def does not match" \
  $check fft_engine "$cases/engine_spares.def" $engine_settings $good_floorplan --placed-reference "$cases/engine_aspect.def"
expect check_spares_reference_design 2 "placed reference .*top_good.def does not match .*: design masvingo_fft" \
  $check fft_engine "$cases/engine_spares.def" $engine_settings $good_floorplan --placed-reference "$cases/top_good.def"
expect check_spares_reference_spares 2 "engine_spares.def holds 7 spare cells (first spare_0_and2_0), so it is not" \
  $check fft_engine "$cases/engine_spares.def" $engine_settings $good_floorplan \
  --placed-reference "$cases/engine_spares.def"
expect check_spares_reference_unused 0 "info spare utilization      no spare cells" \
  $check fft_engine "$cases/engine_good.def" $spares

for name in orientation:"partition orientation" channel:"plain channels" pins:"pin sides" \
    mixed:"scan_in\[0\] mixes clk_core, clk_grid"; do
  expect "check_top_${name%%:*}" 1 "${name#*:}" \
    $check masvingo_fft "$cases/top_${name%%:*}.def" $top_settings
done
expect check_unparsed 2 "cannot read 'SHIELDS" $check fft_engine "$cases/engine_unparsed.def" $engine_settings \
  $good_floorplan
expect check_settings_missing 2 "settings file missing" \
  $check fft_engine "$cases/engine_good.def" --settings "$cases/none.vars.tcl" --lef "$macros" $good_floorplan

echo "== SLVT share"
share="python3 $root/flow/slvt_share.py --limit 32 --macro fakeram_256x64"
expect slvt_engine 0 "slvt_engine    own         9 cells, SLVT      2 ( 22.2%)" $share "$cases/slvt_engine.v"
expect slvt_engine_over 1 "FAIL above 32.0% SLVT: slvt_engine_over own 44.4%" $share "$cases/slvt_engine_over.v"
expect slvt_top 0 "whole      22 cells, SLVT      5 ( 22.7%)" $share "$cases/slvt_engine.v" "$cases/slvt_top.v"
expect slvt_at_limit 0 "PASS every level at most 25.0% SLVT" \
  python3 "$root/flow/slvt_share.py" --limit 25 --macro fakeram_256x64 "$cases/slvt_engine.v" "$cases/slvt_top.v"
expect slvt_block_missing 2 "u_engine_0 in slvt_top is slvt_engine, which is no kit cell" $share "$cases/slvt_top.v"
expect slvt_unknown_cell 2 "in_buf_1 in slvt_top is BUFx2_ASAP7_75t_RVT" \
  $share "$cases/slvt_engine.v" "$cases/slvt_top_unknown.v"
expect slvt_unparsed 2 "slvt_top_unparsed.v:14: cannot read 'always" \
  $share "$cases/slvt_engine.v" "$cases/slvt_top_unparsed.v"
expect slvt_missing 2 "cannot read (No such file or directory)" $share "$cases/none.v"
expect drc_windows_tests 0 "^[0-9]* passed, 0 failed$" env TEST_OUT="$out" "$root/tests/drc_windows/run.sh"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]

#!/usr/bin/env bash
# Design rule window tests

set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
cases=$root/tests/cases
out=${TEST_OUT:-$root/build/tests}/drc_windows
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

# Copy the first good draw under another name
copy_draw() {
  rm -rf "$out/$1"
  cp -r "$out/good_a" "$out/$1"
}

windows="python3 $root/flow/drc_windows.py"
die=$cases/drc_die.def
rm -rf "$out"
mkdir -p "$out"

echo "== draws of the case die, 3 x 2 windows"
cd "$root"
python3 tests/drc_windows/make_draw.py tests/cases/drc_die.def "$out/good_a" c0r0 c1r1 c2r1 || exit 1
python3 tests/drc_windows/make_draw.py tests/cases/drc_die.def "$out/good_b" c1r1 c2r0 || exit 1

echo "== good draws"
expect good_one 0 "3 of the die's 6 windows drawn by 1 draws, 3 never drawn" $windows "$die" "$out/good_a/drc"
expect good_list 0 "c0r0    c1r1    c2r1" $windows "$die" "$out/good_a/drc"
expect good_union 0 "4 of the die's 6 windows drawn by 2 draws, 2 never drawn" \
  $windows "$die" "$out/good_a/drc" "$out/good_b/drc"
expect good_table 0 "good_b                                 2      6    1      0     12" \
  $windows "$die" "$out/good_a/drc" "$out/good_b/drc"
expect good_map 0 "r1   .21" $windows --map "$die" "$out/good_a/drc" "$out/good_b/drc"

echo "== missing and empty inputs"
expect missing_folder 1 "none/drc is not a folder" $windows "$die" "$out/none/drc"
mkdir -p "$out/empty/drc"
expect empty_folder 1 "holds no window files" $windows "$die" "$out/empty/drc"
expect missing_def 1 "No such file or directory" $windows "$out/none.def" "$out/good_a/drc"
: >"$out/empty.def"
expect def_without_die 1 "no die area in the header" $windows "$out/empty.def" "$out/good_a/drc"
copy_draw no_report
rm "$out/no_report/report.json"
expect missing_report 1 "no design rule check in it" $windows "$die" "$out/no_report/drc"

echo "== window files cut short"
copy_draw short_lyrdb
head -c 200 "$out/good_a/drc/window1.lyrdb" >"$out/short_lyrdb/drc/window1.lyrdb"
expect truncated_lyrdb 1 "window1.lyrdb: no element found" $windows "$die" "$out/short_lyrdb/drc"
copy_draw short_log
echo "case window c1r1" >"$out/short_log/drc/window1.log"
expect truncated_log 1 "window1.log: the deck did not finish" $windows "$die" "$out/short_log/drc"
copy_draw short_gds
head -c 100 "$out/good_a/drc/window2.gds" >"$out/short_gds/drc/window2.gds"
expect unparsed_window 1 "short_gds: .*window2.gds" $windows "$die" "$out/short_gds/drc"
copy_draw missing_window
rm "$out/missing_window/drc/window2".*
expect missing_window 1 "2 window files, the report names 3" $windows "$die" "$out/missing_window/drc"
copy_draw same_window
cp "$out/good_a/drc/window1.gds" "$out/same_window/drc/window2.gds"
expect same_window 1 "window2 and window1 cut the same window c1r1" $windows "$die" "$out/same_window/drc"

echo "== reports that do not fit"
python3 tests/drc_windows/make_draw.py --judged tests/cases/drc_die.def "$out/judged" c0r1 || exit 1
expect judged_marker 1 "a draw has judged markers or did not pass" $windows "$die" "$out/good_b/drc" "$out/judged/drc"
expect judged_item 1 "deck: 1 marker in M1.S.1" $windows "$die" "$out/good_b/drc" "$out/judged/drc"
copy_draw no_note
sed -i 's/the deck ran on/the deck took/' "$out/no_note/report.json"
expect no_note 1 "no note of the windows drawn" $windows "$die" "$out/no_note/drc"
copy_draw other_die
sed -i "s/of the die's 6 windows/of the die's 8 windows/" "$out/other_die/report.json"
expect die_windows 1 "the die has 8 windows, the grid here 3 x 2" $windows "$die" "$out/other_die/drc"
copy_draw other_layout
sed -i 's/"[0-9a-f]\{64\}"/"0000000000000000000000000000000000000000000000000000000000000000"/' \
  "$out/other_layout/report.json"
expect other_layout 1 "other_layout: drawn on another layout" $windows "$die" "$out/other_layout/drc"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]

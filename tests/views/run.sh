#!/usr/bin/env bash
# Views read-back tests

set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
cases=$root/tests/cases
views=${VIEWS:-$root/views}
if [ -z "${ROUTER:-}" ]; then
  echo "FAIL ROUTER is not set, so the read-back cannot run (run make readback)"
  exit 1
fi

# Pick the timing views: masvingo_fft_func_*.lib by default, or a named set
# by its name or prefix (spare and masvingo_fft_spare both read
# masvingo_fft_spare_func_*.lib)
set_name=${READBACK_VIEWS:-release}
case $set_name in
  release) prefix=masvingo_fft ;;
  masvingo_fft_*) prefix=$set_name ;;
  *) prefix=masvingo_fft_$set_name ;;
esac
slow_lib=$views/${prefix}_func_ss.lib
fast_lib=$views/${prefix}_func_ff.lib
lef=$views/masvingo_fft.lef
for file in "$lef" "$slow_lib" "$fast_lib"; do
  if [ ! -f "$file" ]; then
    echo "FAIL $file is missing, so the $set_name views cannot be read back"
    exit 1
  fi
done
out=${TEST_OUT:-$root/build/readback/$set_name}
mkdir -p "$out"
passed=0
failed=0
echo "read-back of $(basename "$lef"), $(basename "$slow_lib") and $(basename "$fast_lib") into $out"

# Read one abstract and pair of timing views back in the node and compare its
# exit code and output with what the case expects
expect() {
  local name=$1 want_code=$2 want_text=$3 case_lef=$4 case_slow=${5:-$slow_lib} case_fast=${6:-$fast_lib}
  local log=$out/$name.log
  local start=$SECONDS
  READBACK_LEF=$case_lef READBACK_SLOW_LIB=$case_slow READBACK_FAST_LIB=$case_fast \
    READBACK_NETLIST=$cases/node_readback.v READBACK_OUT=$out/$name \
    $ROUTER "$root/tests/views/readback.tcl" >"$log" 2>&1
  local code=$?
  if [ "$code" -eq "$want_code" ] && grep -q -- "$want_text" "$log"; then
    echo "PASS $name (exit $code, $((SECONDS - start)) s)"
    passed=$((passed + 1))
  else
    echo "FAIL $name: exit $code, wanted $want_code and '$want_text'; log $log"
    grep '^readback:' "$log" | tail -5 | sed 's/^/     /'
    failed=$((failed + 1))
  fi
}

echo "== committed views"
expect views 0 "readback: PASS" "$lef"
grep '^readback:' "$out/views.log" | sed 's/^/     /'

# Make a broken copy with one of the case scripts, or count a failure
broken() {
  local name=$1 script=$2 source=$3 copy=$4
  shift 4
  python3 "$cases/$script" "$source" "$copy" "$@" >"$out/$name.break.log" 2>&1 \
    || { echo "FAIL $name: the broken copy was not made; log $out/$name.break.log"; failed=$((failed + 1)); return 1; }
}

echo "== broken copies of the abstract"
broken blocked break_abstract.py "$lef" "$out/blocked.lef" --block M7 \
  && expect blocked 1 "FAIL only 0 M7 tracks are open over the block" "$out/blocked.lef"
broken wide break_abstract.py "$lef" "$out/wide.lef" --wide \
  && expect wide 1 "FAIL the node's signals do not route past the block" "$out/wide.lef"
broken mispinned break_abstract.py "$lef" "$out/mispinned.lef" --move-pin net_in_valid \
  && expect mispinned 1 "FAIL pin net_in_valid lies at .*, off the north edge" "$out/mispinned.lef"
broken closed break_abstract.py "$lef" "$out/closed.lef" --close M6 \
  && expect closed 1 "FAIL only 0 M6 tracks are open over u_engine_nw" "$out/closed.lef"
grep -E '^readback: (FAIL|routed)' "$out/closed.log" | sed 's/^/     /'
broken closed_north break_abstract.py "$lef" "$out/closed_north.lef" --close M6 --within 0 92 334 223 \
  && expect closed_north 1 "FAIL span\[0\] runs on M6 at .* um, on no open track of u_engine_nw" "$out/closed_north.lef"
grep -E '^readback: (FAIL span|routed)' "$out/closed_north.log" | sed 's/^/     /'

echo "== broken copies of the fast timing view"
broken hold_input break_timing.py "$fast_lib" "$out/hold_input.lib" --hold net_in_valid 100 \
  && expect hold_input 1 "FAIL net_in_valid misses hold at its 0 ps budget" "$lef" "$slow_lib" "$out/hold_input.lib"
broken hold_output break_timing.py "$fast_lib" "$out/hold_output.lib" --scale grid_out_valid 0.1 \
  && expect hold_output 1 "FAIL grid_out_valid misses hold at its 0 ps budget" "$lef" "$slow_lib" "$out/hold_output.lib"

echo "read-back tests: $passed passed, $failed failed"
[ "$failed" -eq 0 ]

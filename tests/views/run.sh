#!/usr/bin/env bash
# Views read-back tests

set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
cases=$root/tests/cases
views=${VIEWS:-$root/views}
out=${TEST_OUT:-$root/build/readback}
mkdir -p "$out"
passed=0
failed=0
if [ -z "${ROUTER:-}" ]; then
  echo "FAIL ROUTER is not set, so the read-back cannot run (run make readback)"
  exit 1
fi

# Read one abstract back in the node and compare its exit code and output with what the case expects
expect() {
  local name=$1 want_code=$2 want_text=$3 lef=$4
  local log=$out/$name.log
  READBACK_LEF=$lef READBACK_LIB=$views/masvingo_fft_func_ss.lib READBACK_NETLIST=$cases/node_readback.v \
    READBACK_OUT=$out/$name $ROUTER "$root/tests/views/readback.tcl" >"$log" 2>&1
  local code=$?
  if [ "$code" -eq "$want_code" ] && grep -q -- "$want_text" "$log"; then
    echo "PASS $name (exit $code)"
    passed=$((passed + 1))
  else
    echo "FAIL $name: exit $code, wanted $want_code and '$want_text'; log $log"
    grep '^readback:' "$log" | tail -5 | sed 's/^/     /'
    failed=$((failed + 1))
  fi
}

echo "== committed views"
expect views 0 "readback: PASS" "$views/masvingo_fft.lef"
grep '^readback:' "$out/views.log" | sed 's/^/     /'

echo "== broken copies of the abstract"
break_abstract() {
  local name=$1
  shift
  python3 "$cases/break_abstract.py" "$views/masvingo_fft.lef" "$out/$name.lef" "$@" >"$out/$name.break.log" 2>&1 \
    || { echo "FAIL $name: the broken copy was not made; log $out/$name.break.log"; failed=$((failed + 1)); return 1; }
}
break_abstract blocked --block M7 \
  && expect blocked 1 "FAIL only 0 M7 tracks are open over the block" "$out/blocked.lef"
break_abstract wide --wide \
  && expect wide 1 "FAIL the node's signals do not route past the block" "$out/wide.lef"
break_abstract mispinned --move-pin net_in_valid \
  && expect mispinned 1 "FAIL pin net_in_valid lies at .*, off the north edge" "$out/mispinned.lef"

echo "read-back tests: $passed passed, $failed failed"
[ "$failed" -eq 0 ]

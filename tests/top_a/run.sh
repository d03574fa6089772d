#!/bin/bash
# Build and run the receive path and pass control smoke tests in Verilator
set -u

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
out=${TOP_A_BUILD:-$root/build/top_a}
mkdir -p "$out"

failed=0
passed=0

run_bench() {
  local top=$1
  shift
  echo "== $top: building"
  if ! verilator --binary --timing -j 2 -Wno-fatal --assert --top-module "$top" \
      -Mdir "$out/$top" -o "$top" "$@" > "$out/$top.build.log" 2>&1; then
    echo "FAIL $top: build failed, see $out/$top.build.log"
    failed=$((failed + 1))
    return
  fi
  echo "== $top: running"
  "$out/$top/$top" | tee "$out/$top.log"
  if grep -q "^PASS $top" "$out/$top.log" && ! grep -q "^%Error\|^FAIL" "$out/$top.log"; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
  fi
}

run_bench tb_rx "$here/tb_rx.sv" "$root/rtl/net_rx.sv" "$root/rtl/rx_steer.sv" "$root/rtl/cfg.sv"
[ -f "$here/tb_pass_ctl.sv" ] && run_bench tb_pass_ctl "$here/tb_pass_ctl.sv" "$root/rtl/pass_ctl.sv"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]

#!/bin/bash
# Build and run the receive path and pass control smoke tests in Verilator
set -u

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
out=${TOP_A_BUILD:-$root/build/top_a}
mkdir -p "$out"

failed=0
passed=0

# Build one bench
build_bench() {
  local top=$1
  shift
  echo "== $top: building"
  if ! verilator --binary --timing -j 2 -Wno-fatal --assert --top-module "$top" \
      -Mdir "$out/$top" -o "$top" "$@" > "$out/$top.build.log" 2>&1; then
    echo "FAIL $top: build failed, see $out/$top.build.log"
    failed=$((failed + 1))
    return 1
  fi
}

# Run a bench and expect its verdict: PASS, or FAIL on an injected fault
run_bench() {
  local top=$1
  local want=$2
  shift 2
  local log=$out/$top$*.log
  echo "== $top $*: running (expect $want)"
  timeout 300 "$out/$top/$top" "$@" > "$log" 2>&1
  if [ "$want" = PASS ]; then
    grep -E '^(tb_|  ok|  note|ERROR|PASS|FAIL)' "$log"
    if grep -q "^PASS $top" "$log" && ! grep -q "^%Error\|^FAIL\|^ERROR" "$log"; then
      passed=$((passed + 1))
      return
    fi
  else
    grep -m 3 -E '^ERROR|%Error' "$log"
    if ! grep -q "^PASS $top" "$log" && grep -q "^FAIL\|^ERROR\|%Error" "$log"; then
      echo "$top $*: failed as it must"
      passed=$((passed + 1))
      return
    fi
  fi
  echo "MISS: $top $* did not end in $want"
  failed=$((failed + 1))
}

if build_bench tb_rx "$here/tb_rx.sv" "$root/rtl/net_rx.sv" "$root/rtl/rx_steer.sv" "$root/rtl/cfg.sv"; then
  run_bench tb_rx PASS
  run_bench tb_rx FAIL +inject=1
  run_bench tb_rx FAIL +inject=2
  run_bench tb_rx FAIL +inject=3
  run_bench tb_rx FAIL +inject=4
  run_bench tb_rx FAIL +inject=5
  run_bench tb_rx FAIL +inject=6
  run_bench tb_rx FAIL +inject=7
fi

if build_bench tb_pass_ctl "$here/tb_pass_ctl.sv" "$root/rtl/pass_ctl.sv"; then
  run_bench tb_pass_ctl PASS
  run_bench tb_pass_ctl FAIL +inject=1
  run_bench tb_pass_ctl FAIL +inject=2
  run_bench tb_pass_ctl FAIL +inject=3
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]

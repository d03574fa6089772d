#!/bin/bash
# Smoke tests of the output, transmit and grid units

set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
build=${TOP_B_BUILD:-$root/build/top_b}
jobs=2
failed=0

# Build one bench with the simulator
compile() {
  local name=$1
  shift
  echo "== build $name"
  verilator --binary --timing --assert -j $jobs -Wno-fatal -Wno-lint -Wno-style \
    --top-module "$name" -Mdir "$build/$name" -o sim "$@" > "$build/$name.build.log" 2>&1
  if [ $? -ne 0 ]; then
    tail -20 "$build/$name.build.log"
    echo "FAIL $name (build)"
    return 1
  fi
}

# Run a bench and expect its verdict
run() {
  local name=$1
  local want=$2
  shift 2
  local log=$build/$name$*.log
  echo "== run $name $* (expect $want)"
  timeout 300 "$build/$name/sim" "$@" > "$log" 2>&1
  grep -E '^TB' "$log" | head -12
  grep -E '^(PASS|FAIL)' "$log" | tail -1
  if ! grep -q "^$want $name" "$log"; then
    echo "MISS: $name $* did not end in $want"
    failed=1
  fi
}

mkdir -p "$build"
rtl=$root/rtl
sram="$rtl/sram_256x64.sv $root/tb/models/fakeram_256x64.sv"

if compile tb_out_tx "$root/tests/top_b/tb_out_tx.sv" "$rtl/out_path.sv" "$rtl/net_tx.sv" \
     "$rtl/map_addr.sv" $sram; then
  run tb_out_tx PASS
  run tb_out_tx FAIL +inject=1
  run tb_out_tx FAIL +inject=2
  run tb_out_tx FAIL +inject=3
  run tb_out_tx FAIL +inject=4
  run tb_out_tx FAIL +inject=5
  run tb_out_tx FAIL +inject=6
else
  failed=1
fi

if compile tb_grid_if "$root/tests/top_b/tb_grid_if.sv" "$rtl/grid_if.sv" "$rtl/async_fifo.sv" \
     "$rtl/sync_2ff.sv" "$rtl/reset_sync.sv" "$rtl/map_addr.sv"; then
  run tb_grid_if PASS
  run tb_grid_if FAIL +inject=1
  run tb_grid_if FAIL +inject=2
  run tb_grid_if FAIL +inject=3
  run tb_grid_if FAIL +inject=4
else
  failed=1
fi

if compile tb_map_addr "$root/tests/top_b/tb_map_addr.sv" "$rtl/map_addr.sv"; then
  run tb_map_addr PASS
  run tb_map_addr FAIL +inject=1
else
  failed=1
fi

if [ $failed -eq 0 ]; then
  echo "PASS top_b smoke tests"
else
  echo "FAIL top_b smoke tests"
fi
exit $failed

#!/bin/bash
# Sustained workload with the schedule probe
#
# tests/top_a/workload.sh [+probe_slots] [RTL file to use in place of its namesake]...
set -u

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
out=${TOP_A_BUILD:-$root/build/top_a}/workload
mkdir -p "$out"
cd "$root"

# Take the design and bench files, with any replacements named on the command line
plusargs=()
replacements=()
for word in "$@"; do
  case $word in
    +*) plusargs+=("$word") ;;
    *) replacements+=("$(cd "$(dirname "$word")" && pwd)/$(basename "$word")") ;;
  esac
done
mapfile -t sources < <(python3 -c 'import json; d = json.load(open("design.json")); print("\n".join(d["files"] + d["bench"]["files"]))')
for index in "${!sources[@]}"; do
  for replacement in "${replacements[@]}"; do
    if [ "$(basename "${sources[$index]}")" = "$(basename "$replacement")" ]; then
      echo "== using $replacement"
      sources[$index]=$replacement
    fi
  done
done

# The kit's clock gate cell model
cell_models=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
if [ ! -f "$cell_models" ]; then
  echo "FAIL workload_probe: no cell models at $cell_models"
  exit 1
fi

echo "== workload_probe: building"
if ! verilator --cc --main --exe --timing --timescale 1ns/1ps --top-module workload_probe -o probe \
    --x-initial unique --x-assign unique -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
    --output-groups 2 --output-split-cfuncs 1000 --Mdir "$out/obj" \
    "${sources[@]}" "$here/workload_probe.sv" "$cell_models" > "$out/build.log" 2>&1 \
    || ! make -s -C "$out/obj" -f Vworkload_probe.mk -j 2 OPT_FAST=-O1 OPT_GLOBAL=-O1 >> "$out/build.log" 2>&1; then
  echo "FAIL workload_probe: build failed, see $out/build.log"
  exit 1
fi

echo "== workload_probe: running"
timeout 300 "$out/obj/probe" +verilator+seed+1 +test=workload +seed=1 +period_ns=1.0 "${plusargs[@]}" > "$out/run.log" 2>&1
grep -E '^probe|^ERROR|^mean|^BENCH' "$out/run.log"
if ! grep -q '^BENCH ' "$out/run.log"; then
  echo "FAIL workload_probe: the bench did not finish, see $out/run.log"
  exit 1
fi
grep -E '^(PASS|FAIL) workload_probe' "$out/run.log" || echo "FAIL workload_probe: no verdict"
grep -q '^PASS workload_probe' "$out/run.log"

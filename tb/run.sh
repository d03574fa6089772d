#!/usr/bin/env bash
# Build and run the top-level testbench
#
# tb/run.sh                     every run named in design.json
# tb/run.sh test=workload,seed=1 ...   the named runs only
# tb/run.sh reference           the reference arithmetic against the model's vectors
# BENCH_BUILD=DIR tb/run.sh     builds into DIR instead of build/bench
# BENCH_STARTS=all tb/run.sh    also runs each from all ones and from three random starts

set -euo pipefail
cd "$(dirname "$0")/.."

build=${BENCH_BUILD:-build/bench}
threads=3
mkdir -p "$build"

# The kit's clock gate cell model, read in place
cell_models="${FLOW_HOME:?FLOW_HOME must point to the flow scripts}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"
if [[ ! -f "$cell_models" ]]; then
  echo "FAIL: no cell models at $cell_models"
  exit 1
fi

if [[ "${1:-}" == reference ]]; then
  echo "building the reference check"
  verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module reference_tb \
    --Mdir "$build/reference" -j "$threads" tb/fft_reference_pkg.sv tb/reference_tb.sv > "$build/reference.build.log" 2>&1 \
    || { echo "FAIL: the reference check does not build; see $build/reference.build.log"; exit 1; }
  "$build/reference/Vreference_tb" | tee "$build/reference.log"
  grep -q "^REFERENCE PASS$" "$build/reference.log"
  exit
fi

# Sources and runs from design.json
read_design() {
  python3 - "$1" <<'EOF'
import json, sys
design = json.load(open("design.json"))
bench = design.get("bench") or {}
if sys.argv[1] == "sources":
    print("\n".join(design["files"] + bench.get("files", [])))
elif sys.argv[1] == "top":
    print(bench["top"])
else:
    for plusargs in bench.get("plusargs", []):
        words = plusargs.split()
        print(",".join(word.lstrip("+") for word in words) + "\t" + plusargs)
EOF
}

mapfile -t sources < <(read_design sources)
top=$(read_design top)
mapfile -t runs < <(read_design runs)

# The clk_core period of the design's first clock, which the sign-off gives the bench too
period=$(python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')

echo "building $top from ${#sources[@]} files"
start=$(date +%s)
verilator --cc --main --exe --timing --timescale 1ns/1ps --top-module "$top" -o bench \
  --x-initial unique --x-assign unique -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
  --output-groups "$threads" --output-split-cfuncs 1000 --Mdir "$build/obj" \
  "${sources[@]}" "$cell_models" > "$build/build.log" 2>&1 \
  || { echo "FAIL: the bench does not build; see $build/build.log"; grep -m 3 "%Error" "$build/build.log"; exit 1; }
make -s -C "$build/obj" -f "V$top.mk" -j "$threads" OPT_FAST=-O1 OPT_GLOBAL=-O1 >> "$build/build.log" 2>&1 \
  || { echo "FAIL: the bench does not compile; see $build/build.log"; exit 1; }
echo "built in $(( $(date +%s) - start )) s; runs at a clk_core period of $period ns"

# Start states: zeros, and on request all ones and three random starts, as the gate-level runs use
starts=("zeros	+verilator+rand+reset+0")
if [[ "${BENCH_STARTS:-}" == all ]]; then
  starts+=("ones	+verilator+rand+reset+1")
  for seed in 1 2 3; do
    starts+=("random$seed	+verilator+rand+reset+2 +verilator+seed+$seed")
  done
fi

# Run each, or only those named on the command line
failed=0
total=0
for line in "${runs[@]}"; do
  name=${line%%$'\t'*}
  plusargs=${line#*$'\t'}
  if (( $# > 0 )) && ! printf '%s\n' "$@" | grep -qx "$name"; then
    continue
  fi
  for start in "${starts[@]}"; do
    state=${start%%$'\t'*}
    state_args=${start#*$'\t'}
    label=$name
    log="$build/$name.log"
    if [[ "$state" != zeros ]]; then
      label="$name from $state"
      log="$build/$name.$state.log"
    fi
    total=$((total + 1))
    # shellcheck disable=SC2086
    if ! timeout 300 "$build/obj/bench" +verilator+seed+1 $state_args $plusargs +period_ns="$period" > "$log" 2>&1; then
      :
    fi
    verdict=$(grep -E "^BENCH (PASS|FAIL)" "$log" | tail -1 || true)
    seconds=$(grep -oE "cpu [0-9.]+ s" "$log" | tail -1 | grep -oE "[0-9.]+" || echo "?")
    if [[ "$verdict" == "BENCH PASS" ]] && ! grep -q "^ERROR" "$log"; then
      echo "$label: PASS in $seconds s $(grep -E '^FIGURE' "$log" | tr '\n' ' ')"
    else
      failed=$((failed + 1))
      first=$(grep -m 1 -E "^ERROR|%Error|Assertion" "$log" || echo "${verdict:-no verdict}")
      echo "$label: FAIL: $first"
    fi
  done
done
if (( total == 0 )); then
  echo "FAIL: no run named $*"
  exit 1
fi
echo "$((total - failed)) passed, $failed failed"
(( failed == 0 ))

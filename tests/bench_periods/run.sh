#!/usr/bin/env bash
# Bench runs at other clk_core periods

set -uo pipefail
cd "$(dirname "$0")/../.."

build=${BENCH_PERIODS_BUILD:-build/bench_periods}
jobs=4
sources=("$@")
if (( ${#sources[@]} == 0 )); then
  sources=(released eco1)
fi
mkdir -p "$build"

# Periods from 0.850 to 1.000 ns in 5 ps steps, and 0.909 ns
if [[ -n "${BENCH_PERIODS:-}" ]]; then
  read -ra periods <<< "$BENCH_PERIODS"
else
  mapfile -t periods < <(python3 -c '
steps = [round(0.850 + 0.005 * step, 3) for step in range(31)] + [0.909]
print("\n".join(f"{period:.3f}" for period in sorted(steps)))')
fi

# List the runs of a source: design, name and plusargs of each, engine bench included. The engine bench is built
# from the same files as the top's, so one build serves both; stop if that ever changes.
list_runs() {
  python3 - "$1" "$2" <<'EOF'
import json, sys
top_file, prefix = sys.argv[1:]
top = json.load(open(top_file))
engine = json.load(open("designs/fft_engine.json"))
def moved(path):
    return f"{prefix}/{path}" if prefix and path.startswith(("rtl/", "tb/")) else path
top_sources = set(top["files"] + top["bench"]["files"])
engine_sources = {moved(path) for path in engine["files"] + engine["bench"]["files"]}
if top_sources != engine_sources or top["bench"]["top"] != engine["bench"]["top"]:
    print("the engine bench is not built from the top bench's files", file=sys.stderr)
    sys.exit(1)
for design, label in ((top, "top"), (engine, "engine")):
    for plusargs in design["bench"]["plusargs"]:
        name = ",".join(word.lstrip("+") for word in plusargs.split())
        print(f"{label}\t{name}\t{plusargs}")
EOF
}

# Run one bench run and print its source, period, design, name, verdict and first error
run_one() {
  local binary=$1 logs=$2 source=$3 period=$4 design=$5 name=$6 plusargs=$7
  local log="$logs/$period.$design.$name.log"
  local verdict=FAIL first
  # shellcheck disable=SC2086
  timeout 300 "$binary" +verilator+seed+1 +verilator+rand+reset+0 $plusargs +period_ns="$period" > "$log" 2>&1
  local status=$?
  if (( status == 0 )) && grep -q "^BENCH PASS" "$log" && ! grep -qE "^ERROR|^BENCH FAIL|%Error|Assertion failed" "$log"; then
    verdict=PASS
    first=""
  else
    first=$(grep -m 1 -E "^ERROR|%Error|Assertion failed|^BENCH FAIL" "$log" || echo "exit $status, no verdict")
  fi
  printf '%s\t%s\t%s\t%s\t%s\t%s\n' "$source" "$period" "$design" "$name" "$verdict" "$first"
}
export -f run_one

results="$build/results.tsv"
: > "$results"
failed=0
for source in "${sources[@]}"; do
  echo "== source $source"
  case "$source" in
    released)
      root=.
      prefix=""
      ;;
    eco1)
      root="$build/eco1/src"
      prefix=$root
      echo "patching a copy of the sources with ECO 1"
      eco/source.sh eco1 "$root" > "$build/eco1.source.log" 2>&1 \
        || { echo "FAIL: the ECO 1 copy cannot be made; see $build/eco1.source.log"; exit 1; }
      ;;
    *)
      echo "FAIL: unknown source $source"
      exit 1
      ;;
  esac

  mapfile -t runs < <(list_runs "$root/design.json" "$prefix")
  if (( ${#runs[@]} == 0 )); then
    echo "FAIL: no runs listed for $source"
    exit 1
  fi

  # Build once with the source's own runner, which also runs its first run at the design's period
  bench_build=$(realpath -m "$build/$source")
  first_run=$(cut -f 2 <<< "${runs[0]}")
  echo "building the bench of $source, ${#runs[@]} runs a period"
  (cd "$root" && BENCH_BUILD="$bench_build" tb/run.sh "$first_run") > "$build/$source.build.log" 2>&1
  binary="$bench_build/obj/bench"
  if ! grep -q "^built in" "$build/$source.build.log" || [[ ! -x "$binary" ]]; then
    echo "FAIL: the bench of $source does not build; see $build/$source.build.log"
    exit 1
  fi

  logs="$build/$source.logs"
  rm -rf "$logs"
  mkdir -p "$logs"
  for period in "${periods[@]}"; do
    # Run every run of the period, four at a time
    printf '%s\n' "${runs[@]}" \
      | tr '\t' '\n' \
      | xargs -d '\n' -n 3 -P "$jobs" bash -c 'run_one "$@"' _ "$binary" "$logs" "$source" "$period" \
      > "$build/period.tsv"
    cat "$build/period.tsv" >> "$results"
    misses=$(awk -F '\t' '$5 != "PASS"' "$build/period.tsv")
    count=$(wc -l < "$build/period.tsv")
    if [[ -n "$misses" ]]; then
      failed=$((failed + $(wc -l <<< "$misses")))
      echo "$source $period ns: $count runs, $(wc -l <<< "$misses") failed"
      awk -F '\t' '$5 != "PASS" { printf "  FAIL %s %s: %s\n", $3, $4, $6 }' <<< "$misses"
    else
      echo "$source $period ns: $count runs, all pass"
    fi
    if (( count != ${#runs[@]} )); then
      echo "FAIL: $source at $period ns gave $count verdicts for ${#runs[@]} runs"
      failed=$((failed + 1))
    fi
  done
done

total=$(wc -l < "$results")
echo "$((total - failed)) of $total runs passed over ${#periods[@]} periods; results in $results"
(( failed == 0 )) && (( total > 0 ))

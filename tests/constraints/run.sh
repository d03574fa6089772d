#!/usr/bin/env bash
# Constraints at each clk_core period
#
# tests/constraints/run.sh              the constraints at 1,000 ps equal those
#                                       of release 1.1, and at 909 ps give the
#                                       speed grade's budgets and bounds
# tests/constraints/run.sh --self-test  the comparison must fail at 999 ps

set -uo pipefail
cd "$(dirname "$0")/.."/..

work=build/tests/constraints
mkdir -p "$work"
status=0
command -v sta > /dev/null || { echo "FAIL: no timer (sta) installed"; exit 1; }
declare -A netlists=([fft_engine]=build/fft_engine/1_synth.v [masvingo_fft]=build/masvingo_fft/1_synth.v)
for level in "${!netlists[@]}"; do
  [[ -f ${netlists[$level]} ]] || { echo "FAIL: no synthesized netlist ${netlists[$level]}"; exit 1; }
done

# Write one level's constraints in one mode at one period
expand() {
  local level=$1 mode=$2 period=$3 sdc=$4 out=$5
  LEVEL=$level NETLIST=${netlists[$level]} MODE=$mode SDC_IN=$sdc SDC_OUT=$out CLK_CORE_PERIOD=$period \
    sta -no_init -no_splash -exit tests/constraints/write_sdc.tcl > "$out.log" 2>&1 \
    && grep -q '^write_sdc: wrote' "$out.log" \
    || { echo "FAIL: $level $mode at $period ps could not be read; see $out.log"; return 1; }
}

# Compare the constraints at a period with the release's
release_period=1000
[[ ${1:-} == --self-test ]] && release_period=999
for level in fft_engine masvingo_fft; do
  for mode in func shift; do
    expand $level $mode 1000 tests/cases/constraints/${level}_1.1.sdc "$work/${level}_${mode}_release.sdc" || { status=1; continue; }
    expand $level $mode $release_period constraints/$level.sdc "$work/${level}_${mode}_$release_period.sdc" || { status=1; continue; }
    if cmp -s "$work/${level}_${mode}_release.sdc" "$work/${level}_${mode}_$release_period.sdc"; then
      echo "PASS $level $mode: at $release_period ps the constraints equal those of release 1.1"
    else
      echo "FAIL $level $mode: at $release_period ps the constraints differ from those of release 1.1:"
      diff "$work/${level}_${mode}_release.sdc" "$work/${level}_${mode}_$release_period.sdc" | head -6 | sed 's/^/    /'
      status=1
    fi
  done
done
if [[ ${1:-} == --self-test ]]; then
  if [[ $status -eq 0 ]]; then
    echo "FAIL: self-test, the comparison passed at 999 ps"
    exit 1
  fi
  echo "PASS self-test: the comparison fails at 999 ps"
  exit 0
fi

# Check the grade's budgets and bounds at 909 ps
check() {
  local name=$1 file=$2 pattern=$3 want=$4
  local count
  count=$(grep -cE -- "$pattern" "$file")
  if [[ $want == none && $count -eq 0 ]] || [[ $want == some && $count -gt 0 ]] || [[ $want == "$count" ]]; then
    echo "PASS $name ($count)"
  else
    echo "FAIL $name: $count lines match '$pattern', expected $want"
    status=1
  fi
}
for mode in func shift; do
  expand fft_engine $mode 909 constraints/fft_engine.sdc "$work/fft_engine_${mode}_909.sdc" || { status=1; continue; }
  expand masvingo_fft $mode 909 constraints/masvingo_fft.sdc "$work/masvingo_fft_${mode}_909.sdc" || { status=1; continue; }
  engine=$work/fft_engine_${mode}_909.sdc
  top=$work/masvingo_fft_${mode}_909.sdc
  core_clock=$([[ $mode == func ]] && echo 909.0000 || echo 10000.0000)
  check "fft_engine $mode: clk_core at $core_clock ps" "$engine" "^create_clock -name clk_core -period $core_clock " 1
  check "fft_engine $mode: boundary budgets of 440 ps" "$engine" "^set_(in|out)put_delay 440\.0000 .* -max " some
  check "fft_engine $mode: no other setup budget" "$engine" "^set_(in|out)put_delay ([0-9.]+) .* -max " \
    "$(grep -cE '^set_(in|out)put_delay 440\.0000 .* -max ' "$engine")"
  check "masvingo_fft $mode: clk_core at $core_clock ps" "$top" "^create_clock -name clk_core -period $core_clock " 1
  check "masvingo_fft $mode: three crossing and reset bounds of 909 ps" "$top" " 909\.0000$" 3
  check "masvingo_fft $mode: no bound of 1,000 ps" "$top" " 1000\.0000$" none
done
[[ $status -eq 0 ]] && echo "constraints: PASS" || echo "constraints: FAIL"
exit $status

#!/bin/bash
# Equivalence of a netlist with the RTL, by eqcheck
# usage: tools/equiv.sh TOP NETLIST STAGES_DIR WORK_DIR
set -euo pipefail

top=$1
netlist=$(realpath "$2")
stages=$(realpath "$3")
work=$4
lib_dir=$PLATFORM_DIR/lib/NLDM
budget=${EQUIV_BUDGET_S:-1800}
rtl_files=$(realpath $RTL_FILES)
includes=""
for dir in ${RTL_INCLUDES:-}; do
    includes+=" -I $(realpath "$dir")"
done

# Work in the real folder, since eqcheck refuses paths through links
mkdir -p "$work"
work=$(realpath "$work")
rm -rf "$work/in" "$work/report.json" "$work/eqcheck.log"
mkdir -p "$work/in"
cd "$work"

# Gather the slow corner's cells and the SRAM
libs=()
for vt in LVT RVT SLVT; do
    for group in AO INVBUF OA SEQ SIMPLE; do
        libs+=("$lib_dir"/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*)
    done
done
libs+=("$lib_dir/fakeram_256x64.lib")
lib_words=()
for lib in "${libs[@]}"; do
    lib_words+=(--lib "$lib")
done

# Take the scan outputs off both sides once the chains are stitched
remove=()
cp "$netlist" in/net.v
if grep -q 'SDF[HL]x' in/net.v; then
    echo "equiv: scan flip-flops found, comparing without scan_out"
    remove=(--remove-port scan_out)
    python3 - in/net.v <<'EOF'
import re, sys
path = sys.argv[1]
text = open(path).read()
head, rest = text.split(";", 1)
head = re.sub(r",\s*\bscan_out\b|\bscan_out\b\s*,", "", head, count=1)
rest = re.sub(r"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?scan_out\s*;)", r"\1wire\2", rest, count=1, flags=re.M)
open(path, "w").write(head + ";" + rest)
EOF
fi

# Write the reference
echo "equiv: writing the reference of $top"
gatesyn ref --top "$top" "${lib_words[@]}" "${remove[@]}" \
    $includes --findings in/findings.txt -o in/ref.v $rtl_files
cp -r "$stages" in/stages

# Let an x of the RTL take any value where the findings show one
golden_x=free
if grep -qE '^(x|undriven|full_case|parallel_case)\b' in/findings.txt; then
    golden_x=dont_care
    echo "equiv: the RTL leaves values open, so golden_x is dont_care:"
    grep -E '^(x|undriven|full_case|parallel_case)\b' in/findings.txt | head -20
fi

# Write the job
lib_list=$(printf "'%s', " "${libs[@]}")
cat > job.yaml <<EOF
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [${lib_list%, }]
mode: replace
golden_x: $golden_x
coarse_cells: true
clock: ['clk_core']
constants: {scan_en: 0}
hints: ['in/stages']
threads: ${EQUIV_THREADS:-4}
budget_wall_s: $budget
report_json: report.json
log_file: eqcheck.log
EOF

# Prove it
echo "equiv: proving $netlist against the RTL of $top"
set +e
eqcheck --config job.yaml
status=$?
set -e
if [ $status -eq 0 ]; then
    echo "equiv: PASS $top"
else
    echo "equiv: FAIL $top (exit $status)"
fi
exit $status

#!/usr/bin/env bash
# Proves a layout netlist equal to the RTL with scan held off (gatesyn ref, eqcheck)
set -euo pipefail

folder=$1
lanes=$2
file_list=$3
netlist=$4
stages=$5
wall=$6
threads=$7

lib_dir=$PLATFORM_DIR/lib/NLDM
libs=()
for vt in LVT RVT SLVT; do
    for group in AO INVBUF OA SIMPLE SEQ; do
        libs+=($(ls $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib* | head -1))
    done
done
libs+=($lib_dir/fakeram_256x128.lib $lib_dir/fakeram7_64x256.lib)

# eqcheck refuses paths through links and inputs in its working folder, so it
# runs in the real folder with its inputs one level below.
mkdir -p "$folder"
work=$(realpath "$folder")
rm -rf "$work/in" "$work/report.json" "$work/eqcheck.log"
mkdir -p "$work/in"

# Reference: the RTL without its scan outputs
defines=()
for name in ${RTL_DEFINES:-}; do defines+=(-D "$name"); done
gatesyn ref --top tfe -G LANES=$lanes "${defines[@]}" $(printf -- '--lib %s ' "${libs[@]}") \
    --remove-port scan_out --findings "$work/in/findings.txt" -o "$work/in/ref.v" $(cat "$file_list")

# Candidate: the netlist with scan_out turned into a plain wire
python3 - "$netlist" "$work/in/net.v" <<'PYTHON'
import re, sys
text = open(sys.argv[1]).read()
head, body = text.split(');', 1)
head = re.sub(r',\s*scan_out\b', '', head)
head = re.sub(r'\(\s*scan_out\s*,', '(', head)
body = re.sub(r'^(\s*)output(\s+\[15:0\]\s+scan_out;)', r'\1wire\2', body, count=1, flags=re.M)
if 'scan_out' in head or not re.search(r'wire\s+\[15:0\]\s+scan_out;', body):
    sys.exit('scan_out was not found as a 16-bit output port')
open(sys.argv[2], 'w').write(head + ');' + body)
PYTHON

cp -r "$(realpath "$stages")" "$work/in/stages"

# An x in the reference may take any value where the RTL leaves values open.
golden_x=free
if grep -qE '^(x|undriven|full_case|parallel_case)\b' "$work/in/findings.txt"; then
    golden_x=dont_care
fi

{
    echo "input_paths:"
    echo "  - ['in/ref.v', 'in/ref.v.boxes']"
    echo "  - ['in/net.v', 'in/ref.v.boxes']"
    echo "verilog_design1_top: 'tfe'"
    echo "verilog_design2_top: 'tfe'"
    echo "liberty_files: [$(printf "'%s', " "${libs[@]}" | sed 's/, $//')]"
    echo "mode: replace"
    echo "golden_x: $golden_x"
    echo "coarse_cells: true"
    echo "clock: ['clk_core']"
    echo "constants: {scan_en: 0}"
    echo "hints: ['in/stages']"
    echo "budget_wall_s: $wall"
    echo "threads: $threads"
    echo "report_json: report.json"
    echo "log_file: eqcheck.log"
} > "$work/job.yaml"

cd "$work"
eqcheck --config job.yaml

#!/usr/bin/env bash
# Proves a gate netlist of hhe equal to the RTL with eqcheck.
#   tools/equiv.sh TOP FOLDER NETLIST STAGES RTL_FILES..
set -euo pipefail

top=$1
folder=$2
netlist=$3
stages=$4
shift 4

# eqcheck refuses paths through a link and inputs in its own folder, so it
# runs in the real folder with every input copied one level below.
mkdir -p "$folder"
work=$(realpath "$folder")
rm -rf "$work/in" "$work/job.yaml" "$work/eqcheck.log"
mkdir -p "$work/in"

# The SRAMs are Liberty cells without a function, which both sides keep as
# boxes and compare at their pins.
cells=$PLATFORM_DIR/lib/sg13g2_stdcell_slow_1p08V_125C.lib
sram_1p=$PLATFORM_DIR/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib
sram_2p=$SRAM_DIR/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib
libraries=(--lib "$cells" --lib "$sram_1p" --lib "$sram_2p")
cp "$cells" "$work/in/cells.lib"
cp "$sram_1p" "$work/in/sram_1p.lib"
cp "$sram_2p" "$work/in/sram_2p.lib"

# reference: the RTL without the scan outputs, which only the netlist drives
rtl=()
for file in "$@"; do
    rtl+=("$(realpath "$file")")
done
gatesyn ref --top "$top" "${libraries[@]}" \
    --remove-port scan_out --threads "$EQUIV_THREADS" \
    --findings "$work/in/findings.txt" -o "$work/in/ref.v" "${rtl[@]}" 2> "$work/ref.log"

python3 "$(dirname "$0")/drop_port.py" "$top" scan_out < "$netlist" > "$work/in/net.v"

if [ -d "$stages" ]; then
    cp -r "$stages" "$work/in/stages"
    hints="hints: ['in/stages']"
else
    hints=""
fi

# An x of the RTL, or a case that is not full, lets any value pass there.
golden_x=free
if grep -Eq '^(x|undriven|full_case|parallel_case)\b' "$work/in/findings.txt"; then
    golden_x=dont_care
    echo "equiv: the reference holds x or incomplete cases, so golden_x is dont_care:"
    grep -E '^(x|undriven|full_case|parallel_case)\b' "$work/in/findings.txt" | head -20
fi

cat > "$work/job.yaml" <<EOF
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: ['in/cells.lib', 'in/sram_1p.lib', 'in/sram_2p.lib']
mode: replace
golden_x: $golden_x
coarse_cells: true
clock: ['clk_core', 'clk_fabric']
control_rule: off
constants: {scan_en: 0}
$hints
report_json: 'report.json'
log_file: 'eqcheck.log'
threads: $EQUIV_THREADS
budget_wall_s: $EQUIV_WALL_S
EOF

# Only exit 0 is a proof. 1 is a difference, 2 an open answer.
cd "$work"
set +e
eqcheck --config job.yaml
status=$?
set -e
case $status in
    0) echo "equiv: $top netlist equals the RTL" ;;
    1) echo "equiv: $top netlist differs from the RTL (see $work/eqcheck.log)" ;;
    2) echo "equiv: no answer within the budget (see $work/eqcheck.log)" ;;
    *) echo "equiv: eqcheck could not run the job (exit $status)" ;;
esac
exit $status

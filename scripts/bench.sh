#!/usr/bin/env bash
# Build the top-level testbench with Verilator and run its cases from the repository root.
# Usage: scripts/bench.sh [CASE ...]   (default: every plusargs entry of design.json)
set -uo pipefail
cd "$(dirname "$0")/.."

build=build/bench
mkdir -p "$build"
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
period=${PERIOD_NS:-7.272}

# sources: the RTL, the kit's SRAM and clock-gate models, the testbench
cat > "$build/files.f" <<EOF
$(ls rtl/*.sv)
$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v
$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
$sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v
$sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v
$cells/sg13g2_udp.v
$cells/sg13g2_stdcell.v
tb/hhe_tb.sv
EOF

# The kit models do not lint clean, so warnings are kept in the log but not fatal.
start=$(date +%s.%N)
if ! verilator --binary --timing --assert -Wno-fatal -j "$(nproc)" --top-module hhe_tb \
        -Mdir "$build/obj" -o hhe_tb -f "$build/files.f" > "$build/build.log" 2>&1; then
    tail -n 30 "$build/build.log"
    echo "bench: build failed, see $build/build.log"
    exit 1
fi
printf 'build %.1f s\n' "$(echo "$(date +%s.%N) - $start" | bc)"

if [ $# -gt 0 ]; then
    runs=()
    for name in "$@"; do
        runs+=("$(python3 -c "import json, sys; print(next(p for p in json.load(open('design.json'))['bench']['plusargs'] if p.split()[0] == '+test=' + sys.argv[1]))" "$name")")
    done
else
    mapfile -t runs < <(python3 -c "import json; print('\n'.join(json.load(open('design.json'))['bench']['plusargs']))")
fi

# A run passes when its last line of its own is BENCH PASS. Verilator's closing
# report lines start with "- " and are skipped.
failed=0
total=0
for plusargs in "${runs[@]}"; do
    name=${plusargs%% *}
    name=${name#+test=}
    log=$build/$name.log
    start=$(date +%s.%N)
    # shellcheck disable=SC2086
    "$build/obj/hhe_tb" $plusargs +period_ns="$period" > "$log" 2>&1
    status=$?
    seconds=$(echo "$(date +%s.%N) - $start" | bc)
    total=$(echo "$total + $seconds" | bc)
    last=$(grep -v '^- ' "$log" | tail -n 1)
    figure=$(grep -m 1 '^FIGURE' "$log" || true)
    if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q -e 'BENCH FAIL' -e '^%Error' -e 'Assertion failed' "$log"; then
        printf '%-10s pass %6.1f s  %s\n' "$name" "$seconds" "$figure"
    else
        printf '%-10s FAIL %6.1f s  %s (%s)\n' "$name" "$seconds" "$figure" "$log"
        grep -m 5 'MISMATCH' "$log"
        failed=$((failed + 1))
    fi
done
printf 'runs %.1f s in all, %d of %d failed\n' "$total" "$failed" "${#runs[@]}"
[ $failed -eq 0 ]

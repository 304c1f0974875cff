#!/usr/bin/env bash
# Build a testbench with Verilator and run its cases from the repository root.
# Usage: scripts/bench.sh [--pair] [CASE ...]   (default: every plusargs entry of the design)
set -uo pipefail
cd "$(dirname "$0")/.."

design=design.json
name=hhe
if [ "${1:-}" = "--pair" ]; then
    design=designs/hhe_pair.json
    name=hhe_pair
    shift
fi

build=${BENCH_BUILD:-build/bench}
[ "$name" = hhe ] || build=$build/$name
mkdir -p "$build"
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
period=${PERIOD_NS:-7.272}

bench_field() {
    python3 -c "import json, sys; d = json.load(open(sys.argv[1])); v = d['bench'][sys.argv[2]] if sys.argv[2] != 'files' else d['files'] + d['bench']['files']; print('\n'.join(v) if isinstance(v, list) else v)" "$design" "$1"
}
top=$(bench_field top)

# sources: the SRAM models (the kit's cores with the pin checks), the kit's
# clock-gate models, the RTL, the testbench
{
    echo "tb/models/hhe_mem_check_pkg.sv"
    echo "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
    echo "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
    echo "tb/models/sram_models.sv"
    echo "$cells/sg13g2_udp.v"
    echo "$cells/sg13g2_stdcell.v"
    bench_field files
} > "$build/files.f"

# The kit models do not lint clean, so warnings are kept in the log but not fatal.
start=$(date +%s.%N)
if ! verilator --binary --timing --assert -Wno-fatal -j 8 --top-module "$top" \
        -Mdir "$build/obj" -o "$top" -f "$build/files.f" > "$build/build.log" 2>&1; then
    tail -n 30 "$build/build.log"
    echo "bench: build failed, see $build/build.log"
    exit 1
fi
printf 'build %.1f s\n' "$(echo "$(date +%s.%N) - $start" | bc)"

mapfile -t entries < <(bench_field plusargs)
runs=()
if [ $# -gt 0 ]; then
    for wanted in "$@"; do
        for plusargs in "${entries[@]}"; do
            first=${plusargs%% *}
            [ "$first" = "+test=$wanted" ] && runs+=("$plusargs")
        done
    done
else
    runs=("${entries[@]}")
fi

# A run passes when its last line of its own is BENCH PASS. Verilator's closing
# report lines start with "- " and are skipped.
failed=0
total=0
for plusargs in "${runs[@]}"; do
    case_name=${plusargs%% *}
    case_name=${case_name#+test=}
    log=$build/$case_name.log
    start=$(date +%s.%N)
    # shellcheck disable=SC2086
    "$build/obj/$top" $plusargs +period_ns="$period" > "$log" 2>&1
    status=$?
    seconds=$(echo "$(date +%s.%N) - $start" | bc)
    total=$(echo "$total + $seconds" | bc)
    last=$(grep -v '^- ' "$log" | tail -n 1)
    figure=$(grep -m 1 '^FIGURE' "$log" || true)
    if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q -e 'BENCH FAIL' -e '^%Error' -e 'Assertion failed' "$log"; then
        printf '%-12s pass %6.1f s  %s\n' "$case_name" "$seconds" "$figure"
    else
        printf '%-12s FAIL %6.1f s  %s (%s)\n' "$case_name" "$seconds" "$figure" "$log"
        grep -m 5 'MISMATCH' "$log"
        failed=$((failed + 1))
    fi
done
printf 'runs %.1f s in all, %d of %d failed\n' "$total" "$failed" "${#runs[@]}"
[ $failed -eq 0 ]

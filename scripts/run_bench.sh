#!/usr/bin/env bash
# build the top-level testbench once and run every run; prints each run's last line
set -uo pipefail
cd "$(dirname "$0")/.."

out=build/tb
mkdir -p "$out/logs"

: "${PDK_ROOT:?PDK_ROOT must point at the process kits}"
cells=$PDK_ROOT/ihp-sg13g2/libs.ref
models=(
    "$cells/sg13g2_stdcell/verilog/sg13g2_udp.v"
    "$cells/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
    "$cells/sg13g2_io/verilog/sg13g2_io.v"
    "$cells/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v"
    "$cells/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v"
    "$cells/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
)

runs=(
    "+test=workload"
    "+test=latency"
    "+test=registers"
    "+test=backpressure"
    "+test=resets"
    "+test=reset_sweep"
    "+test=reset_random +verilator+rand+reset+2 +verilator+seed+7"
    "+test=review"
    "+test=rules"
    "+test=ageing"
    "+test=entries"
)
if [ "$#" -gt 0 ]; then
    runs=("$@")
fi

# the cell models carry their own primitives; the bench sits on top of the RTL
if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
        -DFUNCTIONAL --top-module goslarite_tb -j 8 -Mdir "$out/obj" -o goslarite_tb \
        "${models[@]}" rtl/*.sv tb/*.sv > "$out/logs/build.log" 2>&1; then
    tail -30 "$out/logs/build.log"
    echo "build failed"
    echo "0 passed, ${#runs[@]} failed"
    exit 1
fi

passed=0
failed=0
start=$(date +%s.%N)
for run in "${runs[@]}"; do
    name=$(echo "$run" | sed 's/^+//; s/ +/,/g')
    log="$out/logs/$(echo "$name" | tr '=,+' '__.').log"
    # shellcheck disable=SC2086
    run_start=$(date +%s.%N)
    "$out/obj/goslarite_tb" $run +period_ns=8.47 > "$log" 2>&1
    run_end=$(date +%s.%N)
    last=$(grep -v '^- ' "$log" | grep -v '^\s*$' | tail -1)
    if [ "$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$log"; then
        passed=$((passed + 1))
    else
        failed=$((failed + 1))
    fi
    printf "%-58s %5.1f s  %s\n" "$name" "$(echo "$run_end - $run_start" | bc)" "$last"
done
end=$(date +%s.%N)
printf 'all runs took %.1f s\n' "$(echo "$end - $start" | bc)"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]

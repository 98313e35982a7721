#!/usr/bin/env bash
# release 4.0's bench on the synchronizer models of tb/sync_random, in which a crossing may resolve one edge
# later than the RTL does: built once into build/sync_random, then every run with every seed at 7.69 ns.
# Runs can be named on the command line; SYNC_RANDOM_SEEDS and SYNC_RANDOM_JOBS set the seeds and the jobs.
set -uo pipefail
cd "$(dirname "$0")/.."

copy=build/goslarite_chip_rev4
out=build/sync_random
jobs=${SYNC_RANDOM_JOBS:-3}
# seeds, each drawing every crossing's delay, a change in the 0.2 ns before it resolving either way; "late"
# sets each delay to 0.999 of a period, so that every change that can resolve late does
read -r -a seeds <<< "${SYNC_RANDOM_SEEDS:-101 102 103 late}"

# the runs that cross the windows which the added stages move. msg_stop and reset_edges predict each outcome
# from the phase of a change, with the chip's delays lumped where msg_stop sweeps them, so their crossings keep
# no delay and resolve at random only within the window
runs=(
    "+test=workload"
    "+test=backpressure"
    "+test=registers"
    "+test=resets"
    "+test=reset_sweep"
    "+test=reset_random +verilator+rand+reset+2 +verilator+seed+7"
    "+test=msg_stop +sync_delay=0"
    "+test=reset_edges +sync_delay=0"
    "+test=spi_windows"
)
if [ "$#" -gt 0 ]; then
    runs=("$@")
fi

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
synchronizers=(
    "$copy/tb/sync_random/sync_random_pkg.sv"
    "$copy/tb/sync_random/sync_cell.sv"
    "$copy/tb/sync_random/reset_sync.sv"
)
for file in "${synchronizers[@]}" "$copy/rtl/sync_cell.sv" "$copy/rtl/reset_sync.sv"; do
    if [ ! -f "$file" ]; then
        echo "$file is missing: run make rev4-rtl"
        echo "0 passed, $(( ${#runs[@]} * ${#seeds[@]} )) failed"
        exit 1
    fi
done
rtl=()
for file in "$copy"/rtl/*.sv; do
    case $(basename "$file") in
        sync_cell.sv | reset_sync.sv) ;;
        *) rtl+=("$file") ;;
    esac
done

mkdir -p "$out/logs"
build_start=$SECONDS

# The bench's runs form one coroutine of some 200,000 lines, which Verilator writes into one or two files of about
# 20 MB; the compiler takes some 16 minutes to optimize each and one minute not to. They run once a simulation,
# so the files above 4 MB are compiled without optimization, and without the precompiled header, which holds the
# other files' optimization. The design's own files stay below 2 MB.
build() {
    verilator --cc --exe --main --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
        -DFUNCTIONAL --top-module goslarite_tb -Mdir "$out/obj" -o goslarite_tb \
        "${models[@]}" "${synchronizers[@]}" "${rtl[@]}" "$copy"/tb/*.sv || return 1
    : > "$out/obj/unoptimized.mk"
    local file
    for file in $(find "$out/obj" -name 'Vgoslarite_tb___024root__*.cpp' ! -name '*__Slow.cpp' -size +4M); do
        file=$(basename "$file" .cpp).o
        printf '%s: private OPT_FAST := -O0\n%s: private VK_PCH_I_FAST := -include Vgoslarite_tb__pch.h\n' \
            "$file" "$file" >> "$out/obj/unoptimized.mk"
    done
    make -C "$out/obj" -f Vgoslarite_tb.mk -f unoptimized.mk -j "$jobs" goslarite_tb
}
if ! (flock 9 && build) 9> "$out/build.lock" > "$out/logs/build.log" 2>&1; then
    tail -30 "$out/logs/build.log"
    echo "build failed"
    echo "0 passed, $(( ${#runs[@]} * ${#seeds[@]} )) failed"
    exit 1
fi
printf 'build took %d s\n' $((SECONDS - build_start))

# one log a run and seed; a run passes on BENCH PASS as its last line of the bench's own
run_one() {
    local seed=$1
    local run=$2
    local log=$3
    local start
    start=$(date +%s.%N)
    # shellcheck disable=SC2086
    if [ "$seed" = late ]; then
        "$out/obj/goslarite_tb" $run +sync_seed=1 +sync_delay=0.999 +period_ns=7.69 > "$log" 2>&1
    else
        "$out/obj/goslarite_tb" $run +sync_seed="$seed" +sync_window_ns=0.2 +period_ns=7.69 > "$log" 2>&1
    fi
    echo "$(date +%s.%N) - $start" | bc > "$log.seconds"
}

names=()
logs=()
run_seeds=()
run_start=$SECONDS
for seed in "${seeds[@]}"; do
    mkdir -p "$out/logs/seed_$seed"
    for run in "${runs[@]}"; do
        name=$(echo "$run" | sed 's/^+//; s/ +/,/g')
        log="$out/logs/seed_$seed/$(echo "$name" | tr '=,+' '__.').log"
        rm -f "$log" "$log.seconds"
        while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
            wait -n
        done
        run_one "$seed" "$run" "$log" &
        names+=("seed $seed $name")
        logs+=("$log")
        run_seeds+=("$seed")
    done
done
wait

passed=0
failed=0
for index in "${!logs[@]}"; do
    log=${logs[$index]}
    last=$(grep -v -e '^- ' -e '^sync_random: ' -e '^\s*$' "$log" | tail -1)
    late=$(sed -n 's/^sync_random: .*, \([0-9]*\) of \([0-9]*\) [a-z]* resolved late$/\1 \2/p' "$log" |
        awk '{late += $1; events += $2} END {printf "%d of %d late", late, events}')
    seed=${run_seeds[$index]/late/1}
    if [ "$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$log" && grep -q "^sync_random: seed $seed, " "$log"; then
        passed=$((passed + 1))
    else
        failed=$((failed + 1))
    fi
    printf "%-62s %5.1f s  %-22s %s\n" "${names[$index]}" "$(cat "$log.seconds" 2>/dev/null || echo 0)" "$late" "$last"
done
printf 'all runs took %d s on %d jobs\n' $((SECONDS - run_start)) "$jobs"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]

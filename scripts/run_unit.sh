#!/usr/bin/env bash
# build each unit testbench once and run it, with one line a run and the counts at the end
set -uo pipefail
cd "$(dirname "$0")/.."

: "${PDK_ROOT:?PDK_ROOT must point at the process kits}"
# UNIT_CASES may point at another copy of tests/cases, relative to the repository
cases=${UNIT_CASES:-tests/cases}
# UNIT_OUT may put the builds and logs elsewhere
out=${UNIT_OUT:-build/unit}
mkdir -p "$out/logs"

passed=0
failed=0
start=$SECONDS

record() {
    local result=$1 name=$2 seconds=$3 line=$4
    if [ "$result" = pass ]; then
        passed=$((passed + 1))
    else
        failed=$((failed + 1))
    fi
    printf "%-4s  %-40s %6s s  %s\n" "$result" "$name" "$seconds" "$line"
}

# build a bench into build/unit/NAME
build() {
    local name=$1 top=$2 list=$3
    shift 3
    rm -rf "${out:?}/$name"
    verilator --binary --timing --timescale-override 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
        --top-module "$top" -f "$list" "$@" -j 4 -Mdir "$out/$name" -o "$top" \
        > "$out/logs/build_$name.log" 2>&1 && [ -x "$out/$name/$top" ]
}

# a run passes on exit status 0, its own pass line and no error line
run() {
    local name=$1 binary=$2 pass_pattern=$3
    shift 3
    local log=$out/logs/$name.log
    local begin
    begin=$(date +%s.%N)
    timeout 300 "$binary" "$@" > "$log" 2>&1
    local status=$?
    local seconds
    seconds=$(printf "%.1f" "$(echo "$(date +%s.%N) - $begin" | bc)")
    local line
    line=$(grep -E '^PASS |FAIL .* errors|passed, [0-9]+ failed' "$log" | tail -1 | sed -E 's/.*(FAIL .* errors)$/\1/')
    if [ -z "$line" ]; then
        line=$(grep -E '^(FAIL|ERROR)|%Error|%Fatal' "$log" | head -1)
    fi
    if [ "$status" -eq 0 ] && grep -qE "$pass_pattern" "$log" && ! grep -qE '^(FAIL|ERROR)|%Error|%Fatal' "$log"; then
        record pass "$name" "$seconds" "$line"
    else
        [ "$status" -eq 124 ] && line="time-out after 300 s"
        record FAIL "$name" "$seconds" "exit $status, ${line:-no result line}"
    fi
}

build_failed() {
    local name=$1
    local line
    line=$(grep -m 1 -E '%Error|error' "$out/logs/build_$name.log")
    record FAIL "build_$name" - "${line:-build failed}, see $out/logs/build_$name.log"
}

count_pattern='^[1-9][0-9]* passed, 0 failed$'

# frame engine at both combiner widths
for lanes in 184 92; do
    name=frame_engine_$lanes
    if build "$name" frame_engine_tb tb/unit/frame_engine.f -GCOMBINE_LANES=$lanes; then
        run "$name" "$out/$name/frame_engine_tb" "$count_pattern" "+vectors=$cases/frame_engine/vectors.hex"
    else
        build_failed "$name"
    fi
done

# ingress and search, every case, the stall case with three seeds
search_cases=("$cases"/search/*.txt)
if [ ! -f "${search_cases[0]}" ]; then
    record FAIL search - "no case files in $cases/search"
elif build search search_tb tb/unit/search.f; then
    for file in "${search_cases[@]}"; do
        case_name=$(basename "$file" .txt)
        if grep -q '^stall' "$file"; then
            for seed in 1 2 3; do
                run "search_${case_name}_seed$seed" "$out/search/search_tb" "^PASS " "+case=$file" \
                    "+verilator+seed+$seed"
            done
        else
            run "search_$case_name" "$out/search/search_tb" "^PASS " "+case=$file"
        fi
    done
else
    build_failed search
fi

# link and register benches with random clock phases and traffic
for bench in frame_rx msg_link spi_regs; do
    if build "$bench" "${bench}_tb" "tb/unit/$bench.f"; then
        for seed in 1 2 3; do
            run "${bench}_seed$seed" "$out/$bench/${bench}_tb" "$count_pattern" "+seed=$seed"
        done
    else
        build_failed "$bench"
    fi
done

# reset release of every domain, at the 118 MHz and the 130 MHz core clock
if build clock_reset clock_reset_tb tb/unit/clock_reset.f; then
    for period in 8.47 7.69; do
        run "clock_reset_$period" "$out/clock_reset/clock_reset_tb" "$count_pattern" "+period_ns=$period"
    done
else
    build_failed clock_reset
fi

# the same on release 4.0's RTL copy, whose reset synchronizers have three stages
rev4_list=tb/unit/clock_reset_rev4.f
if ! make -s rev4-rtl > "$out/logs/rev4_rtl.log" 2>&1; then
    record FAIL clock_reset_rev4 - "make rev4-rtl failed, see $out/logs/rev4_rtl.log"
elif missing=$(grep '^build/' "$rev4_list" | while read -r file; do [ -f "$file" ] || echo "$file"; done) &&
    [ -n "$missing" ]; then
    record FAIL clock_reset_rev4 - "missing after make rev4-rtl: $(echo $missing)"
elif build clock_reset_rev4 clock_reset_tb "$rev4_list"; then
    for period in 8.47 7.69; do
        run "clock_reset_rev4_$period" "$out/clock_reset_rev4/clock_reset_tb" "$count_pattern" "+period_ns=$period" \
            +reset_stages=3
    done
else
    build_failed clock_reset_rev4
fi

echo "all builds and runs took $((SECONDS - start)) s"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]

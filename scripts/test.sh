#!/usr/bin/env bash
# the project's test command: every step runs, and the last line counts them
set -uo pipefail
cd "$(dirname "$0")/.."

out=build/test
mkdir -p "$out"
passed=0
failed=0
failures=()

step() {
    local name=$1
    shift
    echo "=== $name"
    local start=$SECONDS
    if "$@" > "$out/$name.log" 2>&1; then
        passed=$((passed + 1))
        echo "pass $name ($((SECONDS - start)) s)"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "FAIL $name ($((SECONDS - start)) s)"
    fi
    tail -6 "$out/$name.log"
}


step model python3 model/test_model.py
step unit scripts/run_unit.sh
step core-reset-intake make core-reset-intake
step core-reset-intake-case make core-reset-intake-case
step function-frame_engine signoff run signoff/frame_engine.toml --only lock,design,bench,coverage,mutants -j 6 \
    --out "$out/signoff-function-frame_engine"
step function-goslarite_chip signoff run signoff/goslarite_chip.toml --only lock,design,bench,coverage,mutants -j 6 \
    --out "$out/signoff-function-goslarite_chip"
step function-goslarite_chip_eco2 bash -c "make eco2-rtl && signoff run signoff/goslarite_chip_eco2.toml \
    --only lock,design,bench,coverage,mutants -j 6 --out $out/signoff-function-goslarite_chip_eco2"
step flow-frame_engine make ci-flow
step checks-cases make checks-cases
step early-frame_engine signoff run signoff/frame_engine.toml --early build/frame_engine/place/frame_engine.def \
    --out "$out/signoff-early-frame_engine"
step flow-goslarite_chip make ci-goslarite_chip
step early-goslarite_chip signoff run signoff/goslarite_chip.toml --early build/goslarite_chip/global_place/goslarite_chip.def \
    --out "$out/signoff-early-goslarite_chip"
step flow-goslarite_chip_rev2 make rev2-place
step check-floorplan-goslarite_chip_rev2 make rev2-check-floorplan
step check-floorplan-rev2-cases make check-floorplan-rev2-cases
step grade-config-check make grade-config-check
step function-frame_engine_130mhz signoff run signoff/frame_engine_130mhz.toml --only lock,design,bench -j 6 \
    --out "$out/signoff-function-frame_engine_130mhz"
step function-goslarite_chip_130mhz bash -c "make grade-rtl && signoff run signoff/goslarite_chip_130mhz.toml \
    --only lock,design,bench -j 6 --out $out/signoff-function-goslarite_chip_130mhz"
step flow-frame_engine_130mhz make grade-fe-place
step early-frame_engine_130mhz signoff run signoff/frame_engine_130mhz.toml \
    --early build/frame_engine_130mhz/place/frame_engine.def --out "$out/signoff-early-frame_engine_130mhz"
step flow-goslarite_chip_130mhz make grade-place
step early-goslarite_chip_130mhz signoff run signoff/goslarite_chip_130mhz.toml \
    --early build/goslarite_chip_130mhz/global_place/goslarite_chip.def --out "$out/signoff-early-goslarite_chip_130mhz"
step check-floorplan-goslarite_chip_130mhz make grade-check-floorplan
step rev4-config-check make rev4-config-check
step function-goslarite_chip_rev4 bash -c "make rev4-rtl && signoff run signoff/goslarite_chip_rev4.toml \
    --only lock,design,bench -j 6 --out $out/signoff-function-goslarite_chip_rev4"
step rev4-sync-random make rev4-sync-random SYNC_RANDOM_JOBS=6
step rev4-sync-random-case make rev4-sync-random-case SYNC_RANDOM_JOBS=6
step flow-goslarite_chip_rev4 make rev4-place
step early-goslarite_chip_rev4 signoff run signoff/goslarite_chip_rev4.toml \
    --early build/goslarite_chip_rev4/global_place/goslarite_chip.def --out "$out/signoff-early-goslarite_chip_rev4"
step check-floorplan-goslarite_chip_rev4 make rev4-check-floorplan

if [ "$failed" -gt 0 ]; then
    echo "failed: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]

#!/usr/bin/env bash
# Hyper-synthesis cycles per bank
set -uo pipefail
cd "$(dirname "$0")/.."

BUILD=build/hsyn
LIMIT=2048
mkdir -p "$BUILD"

# build the unit testbench
echo "hsyn-rate: building the unit testbench in $BUILD"
if ! verilator --binary --timing -j 4 --threads 1 -Wno-fatal -Wno-lint -Wno-style \
    --top-module hsyn_tb -Mdir "$BUILD/obj" -o hsyn_tb \
    tests/hsyn/hsyn_tb.sv rtl/hpd_hsyn.sv rtl/hpd_hsyn_seq.sv rtl/hpd_hsyn_lane.sv rtl/hpd_hsyn_accumulator.sv \
    rtl/hpd_hsyn_requant.sv rtl/hpd_ram_256x128.sv rtl/hpd_ram_256x64.sv sim/fakeram_256x128.v sim/fakeram_256x64.v \
    > "$BUILD/build.log" 2>&1; then
    tail -30 "$BUILD/build.log"
    echo "hsyn-rate: FAIL, build failed"
    exit 1
fi

# Run name, case, limit on the maximum (0 for none) and plusargs. The flush runs hold each tile back
# 50 cycles, because the sequencer hands back its old halves in the first cycles after a flush.
RUNS=(
    "full        full   $LIMIT"
    "full_slow   full   $LIMIT +consume=3000"
    "full_late   full   $LIMIT +ztile_delay=3000"
    "full_flush1 full   $LIMIT +ztile_delay=50 +flush_at=150"
    "full_flush2 full   $LIMIT +ztile_delay=50 +flush_at=1500"
    "single      single 0"
    "3x5         3x5    0"
    "mixed       mixed  0"
)

passed=0
failed=0
summary=()
for run in "${RUNS[@]}"; do
    read -r name case limit plusargs <<< "$run"
    log="$BUILD/$name.log"
    echo "hsyn-rate: running $name"
    "$BUILD/obj/hsyn_tb" +case=tests/cases/hsyn_$case ${plusargs:-} > "$log" 2>&1
    grep -E '^(bank|ERROR|flush)' "$log" | sed 's/^/    /'

    # judge the run
    max=$(awk '/^FIGURE hsyn_cycles_per_bank_max/ {print $3}' "$log")
    mean=$(awk '/^FIGURE hsyn_cycles_per_bank_mean/ {print $3}' "$log")
    verdict=FAIL
    reason=$(grep -m1 -E '^(PASS|FAIL):' "$log" || echo "no verdict from the bench")
    if grep -q '^PASS:' "$log"; then
        if [ -z "$max" ]; then
            reason="no figures"
        elif [ "$limit" -ne 0 ] && [ "$max" -gt "$limit" ]; then
            reason="max $max above $limit"
        else
            verdict=PASS
            reason=""
        fi
    fi
    [ "$verdict" = PASS ] && passed=$((passed + 1)) || failed=$((failed + 1))
    [ "$limit" -eq 0 ] && bound="no limit" || bound="limit $limit"
    line=$(printf '%-11s max %5s  mean %5s  %-10s %s %s' "$name" "${max:--}" "${mean:--}" "($bound)" "$verdict" "$reason")
    echo "    $line"
    summary+=("$line")
    if [ "$name" = full ]; then
        full_max=$max
        full_mean=$mean
    fi
done

# figures of the full 4 x 8 tiles without backpressure
echo "hsyn-rate: summary, cycles per bank after the refill"
printf '    %s\n' "${summary[@]}"
echo "FIGURE hsyn_cycles_per_bank_max ${full_max:-none}"
echo "FIGURE hsyn_cycles_per_bank_mean ${full_mean:-none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]

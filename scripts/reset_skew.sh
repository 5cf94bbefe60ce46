#!/usr/bin/env bash
# Fabric resets with reset path delays
set -euo pipefail
cd "$(dirname "$0")/.."

BUILD=build/reset_skew
RTL_DIR=rtl
JOBS=4
TIME_LIMIT=300
PLUSARGS=(+test=reset_skew +seed=5)

usage() {
    echo "usage: scripts/reset_skew.sh [--build DIR] [--rtl DIR]"
    echo "  --build DIR  work folder (default $BUILD)"
    echo "  --rtl DIR    take the design's RTL files from DIR instead of rtl/"
}

# Parse the options
while [ $# -gt 0 ]; do
    case "$1" in
        --build) BUILD=${2:?--build needs a folder}; shift 2 ;;
        --rtl) RTL_DIR=${2:?--rtl needs a folder}; shift 2 ;;
        -h|--help) usage; exit 0 ;;
        *) usage >&2; exit 2 ;;
    esac
done

# Read the design's files and the first clock's period
mapfile -t DESIGN_FILES < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')
if [ ${#DESIGN_FILES[@]} -eq 0 ]; then
    echo "reset-skew: FAIL, no design files in design.json"
    exit 1
fi
PERIOD_NS=$(python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')
RTL_FILES=()
for file in "${DESIGN_FILES[@]}"; do
    source_file="$RTL_DIR/$(basename "$file")"
    if [ ! -f "$source_file" ]; then
        echo "reset-skew: FAIL, $source_file not found"
        exit 1
    fi
    RTL_FILES+=("$(realpath "$source_file")")
done
RTL_DIR=$(realpath "$RTL_DIR")

mkdir -p "$BUILD"
BUILD=$(realpath "$BUILD")
rm -rf "$BUILD/obj"
echo "reset-skew: RTL from $RTL_DIR, work folder $BUILD"

# Write the simulation models of the macros and the clock gate cell
# The sign-off bench models the clock gate cell from the kit's Liberty. Its function is written out here, a latch
# that is open while CLK is low, so that the build reads no kit file.
MODELS="$BUILD/models.sv"
{
    echo "/* verilator coverage_off */ /* verilator tracing_off */"
    for model in sim/*.v; do
        echo '`default_nettype wire'
        echo '`timescale 1ns/1ps'
        echo "\`include \"$(realpath "$model")\""
    done
    echo '`default_nettype wire'
    echo '`timescale 1ns/1ps'
    cat <<'EOF'
module ICGx1_ASAP7_75t_R (output wire GCLK, input wire CLK, input wire ENA, input wire SE);
  logic enable_latched;
  always_latch if (!CLK) enable_latched = ENA | SE;
  assign GCLK = CLK & enable_latched;
endmodule
EOF
} > "$MODELS"

# Build the testbench with the path-delay model
echo "reset-skew: building with Verilator, log in $BUILD/build.log"
start=$(date +%s)
if ! verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
        -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --Mdir "$BUILD/obj" --cc --main --exe \
        --prefix Vbench --top-module moissanite_hpd_tb -o bench --x-initial unique --x-assign unique \
        --output-groups 4 --output-split-cfuncs 1000 -Itb -I"$RTL_DIR" -I. \
        "$MODELS" "${RTL_FILES[@]}" tb/moissanite_hpd_tb.sv tb/reset_paths.sv > "$BUILD/build.log" 2>&1; then
    tail -20 "$BUILD/build.log"
    echo "reset-skew: FAIL, Verilator stopped"
    exit 1
fi
echo "reset-skew: compiling with $JOBS jobs, log in $BUILD/compile.log"
if ! make -s -C "$BUILD/obj" -f Vbench.mk -j "$JOBS" OPT_FAST=-O1 OPT_GLOBAL=-O1 OBJCACHE= \
        > "$BUILD/compile.log" 2>&1; then
    tail -20 "$BUILD/compile.log"
    echo "reset-skew: FAIL, C++ build failed"
    exit 1
fi
echo "reset-skew: built in $(( $(date +%s) - start )) s"

# Run from the project's root, where the bench finds its cases
LOG="$BUILD/run.log"
echo "reset-skew: running ${PLUSARGS[*]} (limit $TIME_LIMIT s), log in $LOG"
start=$(date +%s)
status=0
timeout --kill-after=10 "$TIME_LIMIT" prlimit --core=0 "$BUILD/obj/bench" +verilator+seed+1 "${PLUSARGS[@]}" \
    +period_ns="$PERIOD_NS" > "$LOG" 2>&1 || status=$?
elapsed=$(( $(date +%s) - start ))
grep -E '^(reset_skew:|BENCH FAIL)' "$LOG" | head -6 | sed 's/^/    /' || true

# Judge the run
last=$(grep -v -E '^(- |$)' "$LOG" | tail -1 || true)
failures=$(grep -c -E '^BENCH FAIL|^%Error|Assertion failed' "$LOG" || true)
if [ "$status" -eq 124 ] || [ "$status" -eq 137 ]; then
    echo "reset-skew: FAIL, no end within $TIME_LIMIT s"
    exit 1
elif [ "$status" -ne 0 ]; then
    echo "reset-skew: FAIL, the run exited with status $status after $elapsed s"
    exit 1
elif [ "$failures" -ne 0 ] || [ "$last" != "BENCH PASS" ]; then
    echo "reset-skew: FAIL after $elapsed s, $failures failure lines, last line: ${last:-none}"
    exit 1
fi
echo "reset-skew: PASS in $elapsed s"

#!/usr/bin/env python3
# Hyper-synthesis cycles per bank by lane count: generates the lane-count table in doc/spec.rst (section Units)
#
# The schedule elaborates for 32 lanes only, so the figures for other lane counts are derived from the 32-lane
# bench on full 4 x 8 tiles. The probe bound into the testbench splits each bank's counted cycles by sequencer
# state. Word-issue cycles carry 32 MACs each and stretch to 96/L cycles per group of 96 MACs (a layer-1
# triplet or a layer-2 tap); parameter words, gaps, drain and layer-1 steps stay; a layer-2 position after the
# first of its pass still takes at least 8 cycles.

import argparse
import math
import os
import re
import subprocess
import sys

SOURCES = [
    "tests/hsyn/hsyn_tb.sv", "tests/hsyn/hsyn_probe.sv", "rtl/hpd_hsyn.sv", "rtl/hpd_hsyn_seq.sv",
    "rtl/hpd_hsyn_lane.sv", "rtl/hpd_hsyn_accumulator.sv", "rtl/hpd_hsyn_requant.sv", "rtl/hpd_ram_256x128.sv",
    "rtl/hpd_ram_256x64.sv", "sim/fakeram_256x128.v", "sim/fakeram_256x64.v",
]
LIMIT = 2048
SPACING = 8


def bank_cycles(bank, lanes, whole):
    """Counted cycles of one bank at the given lane count."""
    group = 96 / lanes
    if whole:
        group = math.ceil(group)
    fixed = bank["step_l1"] + bank["param_l1"] + bank["drain"] + bank["param_l2"] + bank["gap"]
    layer1 = bank["run_l1"] / 3 * group
    layer2 = 0
    for key, count in bank["positions"].items():
        first, words = key
        cycles = words / 3 * group
        layer2 += count * (cycles if first else max(cycles, SPACING))
    return fixed + layer1 + layer2


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default="build/hsyn_lanes")
    parser.add_argument("--case", default="tests/cases/hsyn_full")
    args = parser.parse_args()
    os.chdir(os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))

    # build the bench with the probe
    print(f"hsyn-lanes: building the unit testbench with the probe in {args.out}", flush=True)
    os.makedirs(args.out, exist_ok=True)
    build = subprocess.run(
        ["verilator", "--binary", "--timing", "-j", "2", "--threads", "1", "-Wno-fatal", "-Wno-lint", "-Wno-style",
         "--top-module", "hsyn_tb", "-Mdir", f"{args.out}/obj", "-o", "hsyn_tb"] + SOURCES,
        capture_output=True, text=True)
    if build.returncode != 0:
        print(build.stdout[-3000:] + build.stderr[-3000:])
        sys.exit("hsyn-lanes: FAIL, build failed")

    # run the full tiles
    print(f"hsyn-lanes: running {args.case}", flush=True)
    run = subprocess.run([f"{args.out}/obj/hsyn_tb", f"+case={args.case}"], capture_output=True, text=True)
    log = run.stdout
    with open(f"{args.out}/run.log", "w") as handle:
        handle.write(log)
    if not re.search(r"^PASS:", log, re.M):
        sys.exit("hsyn-lanes: FAIL, the bench did not pass")

    # pair each probe line with the bench's bank line after it
    banks = []
    pending = None
    for line in log.splitlines():
        if line.startswith("PROBE "):
            fields = line.split()[1:]
            pending = {"positions": {}}
            for name, value in zip(fields[0::2], fields[1::2]):
                match = re.fullmatch(r"(words|first)(\d+)", name)
                if match:
                    pending["positions"][(match.group(1) == "first", int(match.group(2)))] = int(value)
                else:
                    pending[name] = int(value)
        match = re.match(r"bank (\d+) \(tile (\d+), (\d+) of (\d+)x(\d+)\).*, (\d+) cycles$", line)
        if match:
            if pending is None:
                sys.exit(f"hsyn-lanes: FAIL, no probe line before: {line}")
            index, tile, position, height, width, cycles = map(int, match.groups())
            pending.update(index=index, tile=tile, position=position, width=width, banks=height * width,
                           cycles=cycles)
            banks.append(pending)
            pending = None
    if len(banks) < 2:
        sys.exit("hsyn-lanes: FAIL, no banks after the refill")

    # the model must give back every measured bank at 32 lanes
    for bank in banks:
        if bank["total"] != bank["cycles"] or abs(bank_cycles(bank, 32, False) - bank["cycles"]) > 1e-9:
            sys.exit(f"hsyn-lanes: FAIL, bank {bank['index']}: probe {bank['total']}, model "
                     f"{bank_cycles(bank, 32, False):.1f}, bench {bank['cycles']}")

    # bench figures leave out the refill; the stream mean takes a tile that the one before worked ahead on
    counted = banks[1:]
    stream = [b for b in banks if b["tile"] == 1 and b["position"] < b["banks"] - b["width"]]
    stream += [b for b in banks if b["tile"] == 0 and b["position"] >= b["banks"] - b["width"]]
    if len(stream) != banks[0]["banks"]:
        stream = []
    print("hsyn-lanes: cycles per bank, each as repacked words / whole cycles per 96 MACs")
    print(f"{'lanes':>5} {'max':>15} {'mean':>15} {'stream mean':>15}")
    for lanes in (32, 28, 24):
        figures = []
        for whole in (False, True):
            values = [bank_cycles(b, lanes, whole) for b in counted]
            stream_values = [bank_cycles(b, lanes, whole) for b in stream] or [float("nan")]
            figures.append((max(values), sum(values) / len(values), sum(stream_values) / len(stream_values)))
        columns = [f"{figures[0][k]:7.1f}/{figures[1][k]:<7.1f}" for k in range(3)]
        print(f"{lanes:>5} " + " ".join(columns))
        worst = figures[0][0]
        print(f"FIGURE hsyn_cycles_per_bank_max_{lanes}_lanes {worst:.1f} "
              f"({'within' if worst <= LIMIT else 'over'} {LIMIT})")
    print(f"hsyn-lanes: {len(counted)} banks after the refill, model matches the bench at 32 lanes")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
# Four-state reset check on the gate-level netlist
#
# Simulates the final netlist in Icarus with the kit's cell models and the project's macro models: both resets
# low for 16 clk_core cycles with both clocks running, then high. From the eighth clk_core cycle after the
# release to the sixty-fourth, every control output must be 0 or 1 at each rising edge, sampled just ahead of it.
# scan_en and scan_mode are low, s_axis_tvalid is low and m_lat_ready is high throughout.
# --break PORT cuts the data input of the register that drives PORT, which must make the check fail.
# --listed-miss PORT names an output whose unknown state is a known, listed miss: it is still reported as FAIL,
# and the check passes only if the outputs found unknown are exactly the listed ones, so that a new unknown
# output fails, and so does a listed one that has become known (its listing must then be removed).

import argparse
import re
import subprocess
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import check_scan  # noqa: E402

CONTROL_OUTPUTS = ["s_axis_tready", "m_lat_valid", "m_lat_last", "stat_busy", "stat_err"]
CORE_PERIOD_NS = 1.0417
FABRIC_PERIOD_NS = 1.25
RESET_CYCLES = 16
SETTLE_CYCLES = 8
CHECK_CYCLES = 64


def break_output(text, instances, drivers, port):
    # Follow the port back through buffers to the register that drives it, and cut that register's data input
    net = port
    for _ in range(32):
        if net not in drivers:
            raise SystemExit(f"check_reset_x: no driver for {net}")
        name, pin = drivers[net]
        cell, pins = instances[name]
        if cell.startswith(check_scan.BUFFERS + ("INV",)) or cell == "assign":
            net = pins["A"]
            continue
        if cell.startswith(("SDF", "DFF")):
            pattern = re.compile(r"(\s" + re.escape(cell) + r"\s+\\?" + re.escape(name) + r"\s*\(.*?)\.D\(\s*(\\\S+\s|[^\s()]*)\s*\)", re.S)
            result, count = pattern.subn(lambda m: m.group(1) + ".D(reset_check_cut)", text, count=1)
            if count != 1:
                raise SystemExit(f"check_reset_x: cannot cut {name}/D")
            # declare the cut net after the port declarations, ahead of the netlist's first wire
            first_wire = re.search(r"^\s*wire\b", result, re.M).start()
            print(f"cut the data input of {cell} {name}, which drives {port}")
            return result[:first_wire] + "\n wire reset_check_cut;" + result[first_wire:]
        raise SystemExit(f"check_reset_x: {port} is driven by {cell} {name}")
    raise SystemExit(f"check_reset_x: no register found behind {port}")


def testbench(path, ports):
    lines = ["`timescale 1ns/1ps", "module reset_check_tb;"]
    connections = []
    for name, (direction, width) in ports.items():
        range_text = f"[{width - 1}:0] " if width > 1 else ""
        lines.append(f"  {'reg' if direction == 'input' else 'wire'} {range_text}{name};")
        connections.append(f".{name}({name})")
    lines += [
        "  integer cycle, log;",
        f"  moissanite_hpd dut ({', '.join(connections)});",
        f"  always #{FABRIC_PERIOD_NS / 2:.4f} clk_fab = ~clk_fab;",
        "  initial begin",
        '    log = $fopen("outputs.txt", "w");',
    ]
    for name, (direction, width) in ports.items():
        if direction == "input" and name != "clk_fab":
            value = 1 if name == "m_lat_ready" else 0
            lines.append(f"    {name} = {value};")
    lines.append("    clk_fab = 0;")
    lines += [
        f"    for (cycle = 0; cycle < {RESET_CYCLES + SETTLE_CYCLES + CHECK_CYCLES}; cycle = cycle + 1) begin",
        f"      if (cycle == {RESET_CYCLES}) begin rst_core_n = 1; rst_fab_n = 1; end",
        f"      #{CORE_PERIOD_NS / 2 - 0.01:.4f};",
        '      $fdisplay(log, "%0d %b %b %b %b %b", cycle, '
        + ", ".join(CONTROL_OUTPUTS) + ");",
        "      #0.01 clk_core = 1;",
        f"      #{CORE_PERIOD_NS / 2:.4f} clk_core = 0;",
        "    end",
        "    $fclose(log);",
        "    $finish;",
        "  end",
        "endmodule",
    ]
    path.write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Check that no control output is unknown after reset")
    parser.add_argument("--odb", default="build/flow/6_final.odb")
    parser.add_argument("--netlist", help="check this netlist instead of writing one from the database")
    parser.add_argument("--work", default="build/flow/reset_check")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--break", dest="broken", metavar="PORT", help="cut the register that drives PORT")
    parser.add_argument("--listed-miss", dest="listed", metavar="PORT", action="append", default=[],
                        help="an output whose unknown state is a listed miss")
    args = parser.parse_args()
    sys.stdout.reconfigure(line_buffering=True)

    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    kit = Path(check_scan.os.environ["FLOW_HOME"]) / "platforms/asap7/verilog/stdcell"
    kit_models = [kit / name for name in check_scan.KIT_MODELS]
    macro_models = sorted(Path("sim").glob("*.v"))

    if args.netlist:
        netlist = Path(args.netlist)
    else:
        netlist = work / "netlist.v"
        print(f"writing {netlist} from {args.odb}")
        check_scan.write_netlist(args.odb, netlist, args.threads)
    text = netlist.read_text()
    instances, drivers = check_scan.parse(text, check_scan.output_pins(kit_models + macro_models))
    if check_scan.failures:
        return 1
    if args.broken:
        text = break_output(text, instances, drivers, args.broken)
        instances, drivers = check_scan.parse(text, check_scan.output_pins(kit_models + macro_models))
    ports = {}
    for direction, width, names in re.findall(r"^\s*(input|output)\s+(?:\[(\d+):0\]\s*)?([^;]+);", text[:text.index("wire")], re.M):
        for name in names.split(","):
            ports[name.strip()] = (direction, int(width) + 1 if width else 1)
    missing = [name for name in CONTROL_OUTPUTS if name not in ports]
    if missing:
        print(f"FAIL  the netlist has no port {', '.join(missing)}")
        return 1
    not_control = [name for name in args.listed if name not in CONTROL_OUTPUTS]
    if not_control:
        print(f"FAIL  listed misses that are not control outputs: {', '.join(not_control)}")
        return 1

    check_scan.sim_netlist(text, instances, work / "sim_netlist.v")
    testbench(work / "tb.v", ports)
    sources = ["tb.v", "sim_netlist.v"] + [str(Path(p).resolve()) for p in macro_models + kit_models]
    compiled = subprocess.run(["iverilog", "-g2012", "-o", "reset.vvp", "-s", "reset_check_tb"] + sources,
                              cwd=work, capture_output=True, text=True)
    if compiled.returncode != 0 or any("error" in line.lower() for line in compiled.stderr.splitlines()):
        print(compiled.stderr[-4000:])
        print("FAIL  icarus compile failed")
        return 1
    outputs = work / "outputs.txt"
    outputs.unlink(missing_ok=True)
    simulation = subprocess.run(["vvp", "-n", "reset.vvp"], cwd=work, capture_output=True, text=True)
    rows = outputs.read_text().splitlines() if simulation.returncode == 0 and outputs.exists() else []
    total = RESET_CYCLES + SETTLE_CYCLES + CHECK_CYCLES
    if len(rows) != total:
        print(f"FAIL  simulation wrote {len(rows)} of {total} cycles")
        return 1

    unknown = {}
    for row in rows:
        fields = row.split()
        cycle = int(fields[0])
        if cycle < RESET_CYCLES + SETTLE_CYCLES:
            continue
        for name, value in zip(CONTROL_OUTPUTS, fields[1:]):
            if value not in ("0", "1"):
                unknown.setdefault(name, cycle)
    first_checked = RESET_CYCLES + SETTLE_CYCLES
    for name in CONTROL_OUTPUTS:
        listed = " (a listed miss)" if name in args.listed else ""
        if name in unknown:
            print(f"FAIL  {name} is unknown at cycle {unknown[name]} (release at cycle {RESET_CYCLES}){listed}")
        else:
            print(f"PASS  {name} known from cycle {first_checked} to {total - 1}")
            if listed:
                print(f"FAIL  {name} is listed as a miss but is known: remove it from the list")
    if set(unknown) != set(args.listed):
        new = sorted(set(unknown) - set(args.listed))
        print(f"reset check failed: {len(unknown)} control outputs unknown after reset, "
              f"{len(new)} of them not listed{': ' + ', '.join(new) if new else ''}")
        return 1
    if unknown:
        print(f"reset check: only the listed misses are unknown ({', '.join(sorted(unknown))}); they stay open")
        return 0
    print("reset check passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())

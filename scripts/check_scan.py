#!/usr/bin/env python3
# Scan chain check

import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

CHAIN_COUNT = 12
BALANCE = 0.05
PERIOD_NS = 5.0
CLOCK_TO_OUTPUT_NS = 0.05
# Cells that pass their input A to Y unchanged: buffers and the HB delay cells that hold repair uses
BUFFERS = ("BUF", "HB")

KIT_MODELS = [
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
    "empty.v",
]

INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_]\w*)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(\s*(\\\S+|[^\s()]*)\s*\)")
failures = []


def fail(message):
    print(f"FAIL  {message}")
    failures.append(message)


def net_name(token):
    return token[1:] if token.startswith("\\") else token


def output_pins(model_files):
    outputs = {}
    for path in model_files:
        text = Path(path).read_text()
        for match in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule", text, re.S):
            names = re.findall(r"\boutput\s+(?:reg\s+|wire\s+)?(?:\[[^\]]*\]\s*)?(\w+(?:\s*,\s*\w+)*)", match.group(2))
            outputs[match.group(1)] = {name.strip() for group in names for name in group.split(",")}
    return outputs


def write_netlist(odb, netlist, threads):
    script = netlist.with_suffix(".tcl")
    script.write_text(f"read_db {odb}\nwrite_verilog {netlist}\n")
    subprocess.run(["openroad", "-no_init", "-exit", "-threads", str(threads), str(script)], check=True,
                   stdout=subprocess.DEVNULL)


def parse(text, outputs):
    instances = {}
    drivers = {}
    for match in INSTANCE.finditer(text):
        cell, name = match.group(1), net_name(match.group(2))
        if cell in ("module", "assign"):
            continue
        pins = {pin: net_name(net) for pin, net in PIN.findall(match.group(3))}
        instances[name] = (cell, pins)
        model = re.sub(r"_ASAP7_75t_(L|SL)$", "_ASAP7_75t_R", cell)
        if model not in outputs:
            fail(f"no model for cell {cell} ({name})")
            continue
        for pin in outputs[model] & pins.keys():
            drivers[pins[pin]] = (name, pin)
    for target, source in re.findall(r"^\s*assign\s+(\S+)\s*=\s*(\S+)\s*;", text, re.M):
        instances[f"assign {target}"] = ("assign", {"A": net_name(source), "Y": net_name(target)})
        drivers[net_name(target)] = (f"assign {target}", "Y")
    return instances, drivers


# Follow a clock or enable net up through buffers and clock gates to its port
def source_port(net, instances, drivers, ports):
    for _ in range(64):
        if net in ports:
            return net
        if net not in drivers:
            return None
        cell, pins = instances[drivers[net][0]]
        if cell.startswith("ICG"):
            net = pins["CLK"]
        elif cell.startswith(BUFFERS) or cell == "assign":
            net = pins["A"]
        else:
            return None
    return None


def trace_chain(index, instances, drivers):
    net = f"scan_out[{index}]"
    cells = []
    for _ in range(100000):
        if net == f"scan_in[{index}]":
            return list(reversed(cells)), None
        if net not in drivers:
            return list(reversed(cells)), f"net {net} has no driver"
        name, pin = drivers[net]
        cell, pins = instances[name]
        if cell.startswith("SDFH") and pin == "QN":
            cells.append(name)
            follow = "SI"
        elif cell.startswith("DLL") and pin == "Q":
            cells.append(name)
            follow = "D"
        elif (cell.startswith(BUFFERS) and pin == "Y") or cell == "assign":
            follow = "A"
        else:
            return list(reversed(cells)), f"net {net} is driven by {cell} {name}/{pin}"
        net = pins.get(follow, "")
        if not net:
            return list(reversed(cells)), f"{name}/{follow} is unconnected"
    return list(reversed(cells)), "chain does not end"


def pattern(chain, count):
    # 16-bit LFSR, seeded per chain, so that no shifted copy of a chain's sequence matches it
    state = 0xACE1 ^ (chain * 0x1F35 + 1)
    bits = []
    for _ in range(count):
        state = (state >> 1) ^ (0xB400 if state & 1 else 0)
        bits.append(state & 1)
    return bits


def sim_netlist(text, instances, path):
    # The kit ships RVT models only, and a Vt swap keeps the function. Every flop's output gets a
    # clock-to-output delay, since with zero-delay models a flop behind a clock gate would race its neighbour.
    delayed = []

    def rewrite(match):
        if match.group(1) == "module":
            return match.group(0)
        cell = re.sub(r"_ASAP7_75t_(L|SL)$", "_ASAP7_75t_R", match.group(1))
        body = match.group(3)
        if cell.startswith(("SDFH", "DFFASRHQN")):
            def delay(pin_match):
                if pin_match.group(2) == "":
                    return pin_match.group(0)
                wire = f"scan_check_qn_{len(delayed)}"
                delayed.append((pin_match.group(2), wire))
                return f".QN({wire})"
            body = re.sub(r"\.(QN)\(\s*(\\\S+\s|[^\s()]*)\s*\)", delay, body)
        return f" {cell} {match.group(2)} ({body});"

    body = INSTANCE.sub(rewrite, text)
    header_end = body.index(");") + 2
    footer = body.rindex("endmodule")
    wires = "".join(f"\n wire {wire};" for _, wire in delayed)
    assigns = "".join(f" assign #{CLOCK_TO_OUTPUT_NS} {net.strip()} = {wire};\n" for net, wire in delayed)
    path.write_text("`timescale 1ns/1ps\n" + body[:header_end] + wires + body[header_end:footer] + assigns + body[footer:])
    return len(delayed)


def testbench(path, ports, cycles):
    lines = ["`timescale 1ns/1ps", "module scan_check_tb;"]
    connections = []
    for name, (direction, width) in ports.items():
        range_text = f"[{width - 1}:0] " if width > 1 else ""
        lines.append(f"  {'reg' if direction == 'input' else 'wire'} {range_text}{name};")
        connections.append(f".{name}({name})")
    lines += [
        f"  reg [{CHAIN_COUNT - 1}:0] pattern [0:{cycles - 1}];",
        "  integer cycle, log;",
        f"  moissanite_hpd dut ({', '.join(connections)});",
        "  initial begin",
        '    $readmemb("patterns.mem", pattern);',
        '    log = $fopen("scan_out.txt", "w");',
    ]
    for name, (direction, width) in ports.items():
        if direction == "input" and name not in ("scan_in",):
            value = 1 if name in ("scan_en", "scan_mode", "rst_core_n", "rst_fab_n") else 0
            lines.append(f"    {name} = {value};")
    lines += [
        "    scan_in = pattern[0];",
        "    // Drive both clocks from one 200 MHz source, change scan_in on the falling edge",
        "    // and sample scan_out just ahead of the rising edge",
        "    for (cycle = 0; cycle < %d; cycle = cycle + 1) begin" % cycles,
        f"      #{PERIOD_NS / 2};",
        '      $fdisplay(log, "%b", scan_out);',
        "      clk_core = 1; clk_fab = 1;",
        f"      #{PERIOD_NS / 2};",
        "      clk_core = 0; clk_fab = 0;",
        f"      if (cycle < {cycles - 1}) scan_in = pattern[cycle + 1];",
        "      if (cycle % 500 == 0) $display(\"shift cycle %0d\", cycle);",
        "    end",
        "    $fclose(log);",
        "    $finish;",
        "  end",
        "endmodule",
    ]
    path.write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Trace and shift the scan chains of a placed database")
    parser.add_argument("--odb", default="build/flow/3_4_scan.odb")
    parser.add_argument("--netlist", help="check this netlist instead of writing one from the database")
    parser.add_argument("--work", default="build/flow/scan_check")
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()
    sys.stdout.reconfigure(line_buffering=True)

    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    kit = Path(os.environ["FLOW_HOME"]) / "platforms/asap7/verilog/stdcell"
    kit_models = [kit / name for name in KIT_MODELS]
    macro_models = sorted(Path("sim").glob("*.v"))

    # Write the netlist
    if args.netlist:
        netlist = Path(args.netlist)
    else:
        netlist = work / "netlist.v"
        print(f"writing {netlist} from {args.odb}")
        write_netlist(args.odb, netlist, args.threads)
    text = netlist.read_text()
    instances, drivers = parse(text, output_pins(kit_models + macro_models))
    ports = {}
    for direction, width, names in re.findall(r"^\s*(input|output)\s+(?:\[(\d+):0\]\s*)?([^;]+);", text[:text.index("wire")], re.M):
        for name in names.split(","):
            ports[name.strip()] = (direction, int(width) + 1 if width else 1)
    port_bits = {f"{name}[{bit}]" if width > 1 else name for name, (_, width) in ports.items() for bit in range(width)}
    print(f"parsed {len(instances)} instances of {netlist}")

    # Trace each chain from scan_out back to scan_in
    scan_flops = {name for name, (cell, _) in instances.items() if cell.startswith("SDFH")}
    chains = {}
    for index in range(CHAIN_COUNT):
        cells, problem = trace_chain(index, instances, drivers)
        chains[index] = cells
        if problem:
            fail(f"chain {index} broken after {len(cells)} cells from scan_out: {problem}")

    # Every scan flop on exactly one chain, with its shift enable from scan_en
    seen = {}
    for index, cells in chains.items():
        for name in cells:
            if name in seen:
                fail(f"{name} is on chains {seen[name]} and {index}")
            seen[name] = index
    missing = scan_flops - seen.keys()
    if missing:
        fail(f"{len(missing)} scan flops on no chain, such as {sorted(missing)[0]}")
    wrong_enable = [name for name in scan_flops
                    if source_port(instances[name][1].get("SE", ""), instances, drivers, port_bits) != "scan_en"]
    if wrong_enable:
        fail(f"{len(wrong_enable)} scan flops without scan_en on SE, such as {wrong_enable[0]}")

    # Clock domains: chain 0 holds the clk_fab flops, then a lockup latch, then clk_core flops
    def domain(name):
        return source_port(instances[name][1].get("CLK", ""), instances, drivers, port_bits)

    lengths = {}
    for index, cells in chains.items():
        flops = [name for name in cells if name in scan_flops]
        lengths[index] = len(flops)
        sequence = []
        for name in cells:
            kind = "latch" if instances[name][0].startswith("DLL") else domain(name)
            if not sequence or sequence[-1][0] != kind:
                sequence.append([kind, 0])
            sequence[-1][1] += 1
        shape = " ".join(f"{kind}:{count}" for kind, count in sequence)
        kinds = [kind for kind, _ in sequence]
        latches = [name for name in cells if instances[name][0].startswith("DLL")]
        if index == 0:
            ordered = kinds == ["clk_fab", "latch", "clk_core"] and len(latches) == 1 and domain(latches[0]) == "clk_fab"
        else:
            ordered = kinds == ["clk_core"]
        if not ordered:
            fail(f"chain {index} clock order is {shape}")
        print(f"chain {index:2d}: {len(flops)} flops, {shape}")
    fabric = {name for name in scan_flops if domain(name) == "clk_fab"}
    if fabric - set(chains[0]):
        fail(f"{len(fabric - set(chains[0]))} clk_fab flops are not on chain 0")

    # Balance
    longest, shortest = max(lengths.values()), min(lengths.values())
    spread = (longest - shortest) / max(shortest, 1)
    verdict = "PASS" if spread <= BALANCE else "FAIL"
    print(f"{verdict}  balance: {shortest} to {longest} flops, {100 * spread:.2f}% (limit {100 * BALANCE:.0f}%)")
    if verdict == "FAIL":
        failures.append("balance")

    # No chain, and no clk_fab run before the lockup latch, may end on a synchronizer's first stage
    rtl = "\n".join(path.read_text() for path in sorted(Path("rtl").glob("*.sv")))
    synchronizers = re.findall(r"\bhpd_sync2\s*(?:#\s*\([^;]*?\)\s*)?(\w+)\s*\(", rtl)
    if not synchronizers:
        fail("no hpd_sync2 instance found in the RTL")

    def first_stage(name):
        return any(re.search(rf"(^|/){unit}/meta\b", name) for unit in synchronizers)

    for index, cells in chains.items():
        ends = [cells[-1]] if cells else []
        ends += [cells[i - 1] for i, name in enumerate(cells) if i > 0 and instances[name][0].startswith("DLL")]
        for name in ends:
            if first_stage(name):
                fail(f"chain {index} ends a run on synchronizer first stage {name}")
    print(f"checked chain ends against the first stages of {len(synchronizers)} synchronizers ({', '.join(synchronizers)})")

    # Shift a pattern through every chain in Icarus
    # Fill the longest chain and pass 128 bits through it
    cycles = longest + 128
    sent = [pattern(chain, cycles) for chain in range(CHAIN_COUNT)]
    with open(work / "patterns.mem", "w") as handle:
        for cycle in range(cycles):
            handle.write("".join(str(sent[chain][cycle]) for chain in reversed(range(CHAIN_COUNT))) + "\n")
    delayed = sim_netlist(text, instances, work / "sim_netlist.v")
    testbench(work / "tb.v", ports, cycles)
    print(f"simulating {cycles} shift cycles at {1000 / PERIOD_NS:.0f} MHz ({delayed} flop outputs delayed by {CLOCK_TO_OUTPUT_NS} ns)")
    sources = ["tb.v", "sim_netlist.v"] + [str(Path(p).resolve()) for p in macro_models + kit_models]
    compile_run = subprocess.run(["iverilog", "-g2012", "-o", "shift.vvp", "-s", "scan_check_tb"] + sources,
                                 cwd=work, capture_output=True, text=True)
    errors = [line for line in compile_run.stderr.splitlines() if "error" in line.lower()]
    if compile_run.returncode != 0 or errors:
        print(compile_run.stderr[-4000:])
        fail("icarus compile failed")
        return finish()
    simulation = subprocess.run(["vvp", "-n", "shift.vvp"], cwd=work)
    observed = (work / "scan_out.txt").read_text().split() if simulation.returncode == 0 else []
    if len(observed) != cycles:
        fail(f"simulation wrote {len(observed)} of {cycles} cycles")
        return finish()

    # A bit shifted in at cycle t leaves at cycle t + length, inverted once for each flop
    for index in range(CHAIN_COUNT):
        column = [line[CHAIN_COUNT - 1 - index] for line in observed]
        length = lengths[index]
        matches = [delay for delay in range(1, cycles - 32)
                   if all(column[cycle + delay] == str(sent[index][cycle] ^ (delay & 1)) for cycle in range(cycles - delay))]
        measured = f"pattern out after {', '.join(map(str, matches))} cycles" if matches else "pattern never out"
        if matches == [length]:
            print(f"PASS  chain {index:2d}: {length} flops, {measured}")
        else:
            fail(f"chain {index:2d}: {length} flops, {measured}")

    return finish()


def finish():
    if failures:
        print(f"scan check failed: {len(failures)} failures")
        return 1
    print("scan check passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())

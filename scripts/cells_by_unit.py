#!/usr/bin/env python3
# Standard cells by unit: generates the table of cells by top-level unit instance in doc/spec.rst (section Units)
#
# Reads a synthesized netlist as Yosys writes it with the units' hierarchy kept, walks the instance tree from the
# top module and counts the library cells under each top-level instance. Macros (fakeram*, fakeregfile*) are left
# out, as in the flow's standard-cell count. The clock gates, reset synchronizers and cells of the top module
# itself are summed as "top". With --detail UNIT, the cells of that unit are also given by sub-instance module.
#
#   scripts/cells_by_unit.py [--detail u_hsyn] [NETLIST]
#
# The default netlist is the flow's synthesis in the build folder, taken from the repository's top.

import argparse
import os
import re
import sys
from collections import Counter, defaultdict

DEFAULT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "build/flow/results/asap7/moissanite_hpd/base/1_2_yosys.v")
TOP = "moissanite_hpd"
UNITS = ["u_ingress", "u_parser", "u_fdec", "u_hsyn", "u_pmap", "u_sq", "u_ldec"]
MACRO = re.compile(r"^(fakeram|fakeregfile)")
INSTANCE = re.compile(r"^\s+(\S+)\s+(\S+)\s+\($")


def read(path):
    """Modules of the netlist: name -> list of (type, instance)."""
    modules = {}
    current = None
    with open(path) as netlist:
        for line in netlist:
            if line.startswith("module "):
                current = line[7:].split("(")[0].strip()
                modules[current] = []
            elif line.startswith("endmodule"):
                current = None
            elif current is not None:
                match = INSTANCE.match(line)
                if match and match.group(1) not in ("module", "input", "output", "wire", "inout", "assign"):
                    modules[current].append((match.group(1), match.group(2)))
    return modules


def count(modules, name, cache):
    """Standard cells and macros under a module, including its submodules."""
    if name not in cache:
        cells = macros = 0
        for kind, _ in modules[name]:
            if kind in modules:
                sub_cells, sub_macros = count(modules, kind, cache)
                cells += sub_cells
                macros += sub_macros
            elif MACRO.match(kind):
                macros += 1
            else:
                cells += 1
        cache[name] = (cells, macros)
    return cache[name]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", nargs="?", default=DEFAULT)
    parser.add_argument("--detail", action="append", default=[], help="unit to break down by sub-instance module")
    args = parser.parse_args()

    modules = read(args.netlist)
    if TOP not in modules:
        sys.exit(f"no module {TOP} in {args.netlist}")
    cache = {}
    by_unit = Counter()
    macros = Counter()
    for kind, instance in modules[TOP]:
        unit = instance.lstrip("\\") if instance.lstrip("\\") in UNITS else "top"
        if kind in modules:
            cells, macro_count = count(modules, kind, cache)
        else:
            cells, macro_count = (0, 1) if MACRO.match(kind) else (1, 0)
        by_unit[unit] += cells
        macros[unit] += macro_count

    missing = [unit for unit in UNITS if by_unit[unit] == 0]
    if missing:
        sys.exit(f"no cells under {', '.join(missing)} in {args.netlist}")

    total = sum(by_unit.values())
    print(f"netlist {args.netlist}")
    print(f"{'unit':<10} {'cells':>8} {'share':>7} {'macros':>7}")
    for unit in UNITS + ["top"]:
        print(f"{unit:<10} {by_unit[unit]:>8,} {100 * by_unit[unit] / total:>6.1f}% {macros[unit]:>7}")
    print(f"{'total':<10} {total:>8,} {'':>7} {sum(macros.values()):>7}")

    # breakdown of a unit by the module of each sub-instance, own cells as "(own)"
    for unit in args.detail:
        kinds = {kind for kind, instance in modules[TOP] if instance.lstrip("\\") == unit}
        if len(kinds) != 1:
            sys.exit(f"no single instance {unit}")
        unit_module = kinds.pop()
        parts = defaultdict(lambda: [0, 0])
        for kind, instance in modules[unit_module]:
            if kind in modules:
                base = kind.lstrip("\\").split("$")[0]
                parts[base][0] += count(modules, kind, cache)[0]
                parts[base][1] += 1
            elif not MACRO.match(kind):
                parts["(own)"][0] += 1
                parts["(own)"][1] = 1
        print(f"\n{unit} by sub-instance module (cells, instances)")
        for base, (cells, instances) in sorted(parts.items(), key=lambda item: -item[1][0]):
            print(f"  {base:<24} {cells:>8,} {instances:>4}")


if __name__ == "__main__":
    main()

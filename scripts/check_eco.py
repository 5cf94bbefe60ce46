#!/usr/bin/env python3
# B0 ECO checks

import argparse
import os
import subprocess
import sys
from pathlib import Path

# Master classes that are no logic: fillers, decaps and well taps
PHYSICAL = ("CORE_SPACER", "CORE_WELLTAP", "CORE_ANTENNACELL")
SLVT_SUFFIX = "_SL"


def cells(odb, work):
    """{instance: (master, class, place)} of a database, dumped once by OpenROAD and kept beside the work folder."""
    odb = Path(odb)
    dump = Path(work) / f"{odb.parent.name}_{odb.stem}.cells.tsv"
    if not dump.exists() or dump.stat().st_mtime < odb.stat().st_mtime:
        dump.parent.mkdir(parents=True, exist_ok=True)
        print(f"listing the instances of {odb}")
        subprocess.run(["openroad", "-no_init", "-exit", "scripts/dump_cells.tcl"], check=True, stdout=subprocess.DEVNULL,
                       env=dict(os.environ, DUMP_ODB=str(odb), DUMP_OUT=str(dump)))
    found = {}
    for line in dump.read_text().splitlines():
        name, master, kind, x, y, orient = line.split("\t")
        found[name] = (master, kind, f"{x} {y} {orient}")
    return found


def logic(found):
    """Every instance but fillers, decaps and taps, as sign-off's frozen check counts them."""
    return {name: one for name, one in found.items() if one[1] not in PHYSICAL}


def standard(found):
    return {name: one for name, one in logic(found).items() if one[1].startswith("CORE")}


def check_slvt(args):
    found = standard(cells(args.odb, args.work))
    if not found:
        print(f"FAIL  {args.odb} holds no standard cell")
        return 1
    slvt = sum(master.endswith(SLVT_SUFFIX) for master, _, _ in found.values())
    share = 100.0 * slvt / len(found)
    print(f"SLVT cells: {slvt} of {len(found)} standard cells, {share:.3f}% (at most {args.max_percent:g}%)")
    if share > args.max_percent:
        print(f"FAIL  SLVT share {share:.3f}% is over {args.max_percent:g}%")
        return 1
    print("PASS  SLVT share")
    return 0


def check_touched(args):
    start, now = logic(cells(args.start, args.work)), logic(cells(args.odb, args.work))
    both = start.keys() & now.keys()
    counts = {
        "added": len(now.keys() - start.keys()),
        "removed": len(start.keys() - now.keys()),
        "resized": sum(start[name][0] != now[name][0] for name in both),
        "moved": sum(start[name][2] != now[name][2] for name in both),
    }
    # A cell both resized and moved is one instance touched
    touched = len({name for name in both if start[name][0] != now[name][0] or start[name][2] != now[name][2]})
    touched += counts["added"] + counts["removed"]
    total = sum(counts.values())
    print(f"since {args.start}: " + ", ".join(f"{count} {word}" for word, count in counts.items()))
    print(f"touched: {touched} instances, {total} as sign-off counts them (at most {args.max})")
    if total > args.max:
        print(f"FAIL  {total} touched instances are over {args.max}")
        return 1
    print("PASS  touched instances")
    return 0


def main():
    parser = argparse.ArgumentParser(description="SLVT share and touched instances of a B0 ECO round")
    parser.add_argument("--work", default="build/b0/checks", help="folder for the instance lists")
    checks = parser.add_subparsers(dest="check", required=True)
    slvt = checks.add_parser("slvt", help="SLVT share of the standard cells, fill and taps aside")
    slvt.add_argument("--odb", required=True)
    slvt.add_argument("--max-percent", type=float, default=25.0)
    touched = checks.add_parser("touched", help="instances added, removed, resized and moved since the start")
    touched.add_argument("--start", default="build/flow/6_final.odb")
    touched.add_argument("--odb", required=True)
    touched.add_argument("--max", type=int, default=2000)
    args = parser.parse_args()
    return check_slvt(args) if args.check == "slvt" else check_touched(args)


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""The clock report's verdict at one corner, against its listed misses.

scripts/clock_report.tcl judges each item of the clock tree and writes it, with its figure and the limits it must
lie within, to an item list (CORNER.items.tsv beside its report). A miss that the layout of record cannot meet is
listed in flow/clock_misses.tsv with the corner, the item as the report names it, the figure the report measured,
and the row of signoff/pending that records it. Every listed miss is still printed as FAIL with its figure; the
check passes only when:
  - the items that fail at the corner are exactly the listed ones,
  - each listed item fails on the same side of its limits as its listed figure, by no more (0.05 ps is allowed
    for the listed figure's rounding to 0.1 ps),
  - each listing names a row of signoff/pending.
So a new failure fails, a listed miss that got worse fails, and so does a listed miss that now passes (its listing
and row must then be removed). Exits 1 on a failure and 2 when an input cannot be read or holds a line that is
not understood.
"""
import argparse
import sys

ROUNDING = 0.05
CORNERS = ("slow", "typical", "fast")


class Unreadable(Exception):
    pass


def number(text, where):
    try:
        return float(text)
    except ValueError:
        raise Unreadable(f"{where}: '{text}' is not a number")


def read_items(path):
    """The judged items of one run: corner, and for each item its verdict, figure and limits."""
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise Unreadable(f"cannot read the item list {path}: {error}")
    if not lines or not lines[0].startswith("corner\t"):
        raise Unreadable(f"{path}: the first line does not name the corner")
    corner = lines[0].split("\t", 1)[1]
    if not lines[-1].startswith("end\t"):
        raise Unreadable(f"{path}: no end line; the list is cut short")
    count = int(number(lines[-1].split("\t", 1)[1], f"{path}, end line"))
    items = {}
    for number_of_line, line in enumerate(lines[1:-1], start=2):
        where = f"{path} line {number_of_line}"
        fields = line.split("\t")
        if len(fields) != 6 or fields[0] != "item" or fields[1] not in ("PASS", "FAIL"):
            raise Unreadable(f"{where}: not an item line: {line!r}")
        _, verdict, name, figure, low, high = fields
        if name in items:
            raise Unreadable(f"{where}: item '{name}' judged twice")
        if figure == "-":
            if verdict == "PASS" or low != "-" or high != "-":
                raise Unreadable(f"{where}: an item without a figure must fail and have no limits")
            items[name] = (verdict, None, None, None)
            continue
        figure, low, high = (number(text, where) for text in (figure, low, high))
        if (low <= figure <= high) != (verdict == "PASS"):
            raise Unreadable(f"{where}: verdict {verdict} does not follow from {figure} within {low} to {high}")
        items[name] = (verdict, figure, low, high)
    if len(items) != count:
        raise Unreadable(f"{path}: {len(items)} items, but the end line counts {count}")
    return corner, items


def read_listing(path, corners):
    """Listed misses: (corner, item) -> (figure, pending row)."""
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise Unreadable(f"cannot read the listing {path}: {error}")
    listing = {}
    for number_of_line, line in enumerate(lines, start=1):
        where = f"{path} line {number_of_line}"
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split("\t")
        if len(fields) != 4:
            raise Unreadable(f"{where}: not four tab-separated fields: {line!r}")
        corner, name, figure, row = fields
        if corner not in corners:
            raise Unreadable(f"{where}: unknown corner '{corner}'")
        if (corner, name) in listing:
            raise Unreadable(f"{where}: '{name}' listed twice at {corner}")
        listing[(corner, name)] = (number(figure, where), row)
    return listing


def read_pending_rows(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise Unreadable(f"cannot read the pending list {path}: {error}")
    return {line.split()[0] for line in lines if line.strip() and not line.startswith("#")}


def outside(figure, low, high):
    """Side and distance of a figure outside its limits, or None within them."""
    if figure < low:
        return "below", low - figure
    if figure > high:
        return "above", figure - high
    return None


def judge(corner, items, listing, rows):
    """Print each failing item and problem; return the number of problems that fail the check."""
    problems = 0
    listed_here = {name: entry for (where, name), entry in listing.items() if where == corner}
    held = []
    for name, (verdict, figure, low, high) in items.items():
        if name not in listed_here:
            if verdict == "FAIL":
                shown = "no figure" if figure is None else f"{figure:.2f}"
                print(f"FAIL  {name}: fails at {corner} ({shown}) and is not a listed miss")
                problems += 1
            continue
        listed_figure, row = listed_here[name]
        if row not in rows:
            print(f"FAIL  {name}: listed at {corner} under row '{row}', which signoff/pending does not hold")
            problems += 1
            continue
        if verdict == "PASS":
            print(f"FAIL  {name}: passes at {corner} ({figure:.2f}, within {low:g} to {high:g}) but is listed as a "
                  f"miss at {listed_figure:g}: remove the listing and its row")
            problems += 1
            continue
        if figure is None:
            print(f"FAIL  {name}: fails at {corner} without a figure, which no listing can hold")
            problems += 1
            continue
        listed_side = outside(listed_figure, low, high)
        side, distance = outside(figure, low, high)
        if listed_side is None:
            print(f"FAIL  {name}: its listed figure {listed_figure:g} lies within {low:g} to {high:g}")
            problems += 1
        elif side != listed_side[0]:
            print(f"FAIL  {name}: {figure:.2f} at {corner} is {side} its limits ({low:g} to {high:g}), but its listed "
                  f"miss at {listed_figure:g} is {listed_side[0]} them")
            problems += 1
        elif distance > listed_side[1] + ROUNDING:
            print(f"FAIL  {name}: {figure:.2f} at {corner}, worse than its listed miss at {listed_figure:g} "
                  f"(limits {low:g} to {high:g})")
            problems += 1
        else:
            print(f"FAIL  {name}: {figure:.2f} at {corner} (limits {low:g} to {high:g}), a listed miss at "
                  f"{listed_figure:g}, row {row}; stays open")
            held.append(name)
    for name, (listed_figure, row) in listed_here.items():
        if name not in items:
            print(f"FAIL  {name}: listed as a miss at {corner} at {listed_figure:g} but not judged by the report")
            problems += 1
    if problems:
        print(f"clock misses at {corner}: {problems} failures besides the listed misses")
    else:
        print(f"clock misses at {corner}: only the {len(held)} listed misses fail; they stay open")
    return problems


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--items", required=True, help="the clock report's item list at one corner")
    parser.add_argument("--listing", default="flow/clock_misses.tsv", help="the listed misses")
    parser.add_argument("--pending", default="signoff/pending", help="the pending list the listings name")
    args = parser.parse_args()
    try:
        corner, items = read_items(args.items)
        if corner not in CORNERS:
            raise Unreadable(f"{args.items}: unknown corner '{corner}'")
        listing = read_listing(args.listing, CORNERS)
        rows = read_pending_rows(args.pending)
    except Unreadable as error:
        print(f"FAIL  clock misses: {error}")
        sys.exit(2)
    sys.exit(1 if judge(corner, items, listing, rows) else 0)


if __name__ == "__main__":
    main()

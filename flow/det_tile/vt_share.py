#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter

FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
CELL = re.compile(r"^\w+_ASAP7_75t_(R|L|SL)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)\w*_ASAP7_75t_(R|L|SL)$")
MACRO = re.compile(r"^fakeram\w*$")
INSTANCE = re.compile(r"^\s*(\\\S+|[A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\]\.]*)\s*\(")
KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign", "endmodule", "supply0", "supply1"}


def read_modules(path):
    modules = {}
    current = None
    with open(path) as netlist:
        for number, line in enumerate(netlist, 1):
            text = line.split("//")[0]
            header = re.match(r"^\s*module\s+(\\\S+|\w+)", text)
            if header:
                current = header.group(1).lstrip("\\")
                modules[current] = Counter()
                continue
            if re.match(r"^\s*endmodule", text):
                current = None
                continue
            match = INSTANCE.match(text)
            if not match or match.group(1) in KEYWORDS:
                continue
            if current is None:
                sys.exit(f"vt_share: {path}:{number}: instance outside a module")
            modules[current][match.group(1).lstrip("\\")] += 1
    return modules


def count(modules, name, stack=()):
    if name in stack:
        sys.exit(f"vt_share: module {name} instantiates itself")
    totals = Counter()
    for master, number in modules[name].items():
        flavour = CELL.match(master)
        if PHYSICAL.match(master):
            totals["physical"] += number
        elif flavour:
            totals[FLAVOURS[flavour.group(1)]] += number
        elif MACRO.match(master):
            totals["macro"] += number
        elif master in modules:
            for key, value in count(modules, master, stack + (name,)).items():
                totals[key] += value * number
        else:
            sys.exit(f"vt_share: {master} in {name} is neither a kit cell, a macro nor a module of the netlist")
    return totals


def main():
    parser = argparse.ArgumentParser(description="Share of each Vt flavour among the standard cells of a netlist")
    parser.add_argument("netlist")
    parser.add_argument("--top", default="det_tile")
    parser.add_argument("--limit", type=float, default=28.0, help="largest SLVT share in percent")
    args = parser.parse_args()

    try:
        modules = read_modules(args.netlist)
    except OSError as error:
        sys.exit(f"vt_share: {error}")
    if args.top not in modules:
        sys.exit(f"vt_share: no module {args.top} in {args.netlist}")
    totals = count(modules, args.top)
    cells = sum(totals[flavour] for flavour in FLAVOURS.values())
    if cells == 0:
        sys.exit(f"vt_share: no standard cells in {args.netlist}")

    print(f"{'flavour':8} {'cells':>8} {'share':>7}")
    for flavour in FLAVOURS.values():
        print(f"{flavour:8} {totals[flavour]:8d} {100.0 * totals[flavour] / cells:6.1f}%")
    print(f"{'total':8} {cells:8d}   (and {totals['macro']} macros, {totals['physical']} taps and fillers)")

    share = 100.0 * totals["SLVT"] / cells
    if share > args.limit:
        print(f"FAIL: SLVT share {share:.1f}% is over {args.limit:.0f}%")
        return 1
    print(f"PASS: SLVT share {share:.1f}% is within {args.limit:.0f}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())

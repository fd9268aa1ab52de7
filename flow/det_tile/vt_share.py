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
PARTITION = "det_tile"
TOP = "mimo_detector"
PARTITION_COPIES = 4


class NetlistError(Exception):
    pass


def read_modules(path):
    modules = {}
    current = None
    try:
        netlist = open(path)
    except OSError as error:
        raise NetlistError(str(error))
    with netlist:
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
                raise NetlistError(f"{path}:{number}: instance outside a module")
            modules[current][match.group(1).lstrip("\\")] += 1
    return modules


def count(modules, name, blocks=(), stack=()):
    if name in stack:
        raise NetlistError(f"module {name} instantiates itself")
    totals = Counter()
    for master, number in modules[name].items():
        flavour = CELL.match(master)
        if PHYSICAL.match(master):
            totals["physical"] += number
        elif flavour:
            totals[FLAVOURS[flavour.group(1)]] += number
        elif MACRO.match(master):
            totals["macro"] += number
        elif master in blocks and not modules.get(master):
            totals[master] += number
        elif master in modules:
            for key, value in count(modules, master, blocks, stack + (name,)).items():
                totals[key] += value * number
        else:
            raise NetlistError(f"{master} in {name} is neither a kit cell, a macro nor a module of the netlist")
    return totals


def read_level(path, top, blocks=()):
    modules = read_modules(path)
    if top not in modules:
        raise NetlistError(f"no module {top} in {path}")
    totals = count(modules, top, blocks)
    if sum(totals[flavour] for flavour in FLAVOURS.values()) == 0:
        raise NetlistError(f"no standard cells in {path}")
    return totals


def print_table(rows):
    print(f"{'level':16} {'cells':>8} {'RVT':>8} {'LVT':>8} {'SLVT':>8} {'SLVT share':>10}")
    for name, totals in rows:
        cells = sum(totals[flavour] for flavour in FLAVOURS.values())
        print(f"{name:16} {cells:8d} {totals['RVT']:8d} {totals['LVT']:8d} {totals['SLVT']:8d} "
              f"{100.0 * totals['SLVT'] / cells:9.1f}%")


def check_levels(args):
    failed = 0

    def item(name, figure, passed):
        nonlocal failed
        print(f"{'PASS' if passed else 'FAIL'}  {name}: {figure}")
        failed += 0 if passed else 1

    levels = {}
    for name, path, blocks in ((PARTITION, args.partition, ()), (TOP, args.top_netlist, (PARTITION,))):
        try:
            levels[name] = read_level(path, name, blocks)
        except NetlistError as error:
            item(f"SLVT share {name}", f"unreadable netlist, {error}", False)

    if len(levels) == 2:
        copies = levels[TOP][PARTITION]
        item("partition copies", f"{copies} instances of {PARTITION} in {TOP}, planned {PARTITION_COPIES}",
             copies == PARTITION_COPIES)
        whole = Counter()
        for flavour in FLAVOURS.values():
            whole[flavour] = copies * levels[PARTITION][flavour] + levels[TOP][flavour]
        levels["whole design"] = whole
        print_table(levels.items())
        for name, totals in levels.items():
            share = 100.0 * totals["SLVT"] / sum(totals[flavour] for flavour in FLAVOURS.values())
            item(f"SLVT share {name}", f"{share:.1f}%, limit {args.limit:g}%", share <= args.limit)

    print(f"SLVT {'FAIL' if failed else 'PASS'} ({failed} failed)")
    return 1 if failed else 0


def check_netlist(args):
    try:
        totals = read_level(args.netlist, args.top)
    except NetlistError as error:
        sys.exit(f"vt_share: {error}")
    cells = sum(totals[flavour] for flavour in FLAVOURS.values())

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


def main():
    parser = argparse.ArgumentParser(description="Share of each Vt flavour among the standard cells of a netlist, "
                                     "or of each level and the whole design with --partition and --top-netlist")
    parser.add_argument("netlist", nargs="?")
    parser.add_argument("--top", default=PARTITION, help="top module of NETLIST")
    parser.add_argument("--partition", help=f"netlist of {PARTITION}")
    parser.add_argument("--top-netlist", help=f"netlist of {TOP}, with {PARTITION} as a hardened block")
    parser.add_argument("--limit", type=float, default=28.0, help="largest SLVT share in percent")
    args = parser.parse_args()

    if args.partition or args.top_netlist:
        if args.netlist or not (args.partition and args.top_netlist):
            parser.error("give both --partition and --top-netlist, and no NETLIST")
        return check_levels(args)
    if not args.netlist:
        parser.error("give a NETLIST, or --partition and --top-netlist")
    return check_netlist(args)


if __name__ == "__main__":
    sys.exit(main())

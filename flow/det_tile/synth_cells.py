#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict


def main():
    parser = argparse.ArgumentParser(description="Cells and area by unit from a hierarchical Yosys stat report")
    parser.add_argument("report")
    parser.add_argument("--top", default="det_tile")
    args = parser.parse_args()

    try:
        text = open(args.report).read()
    except OSError as error:
        sys.exit(f"synth_cells: {error}")

    blocks = re.split(r"^=== (.+) ===$", text, flags=re.M)
    units = defaultdict(lambda: [0, 0, 0.0, 0, 0])
    for name, body in zip(blocks[1::2], blocks[2::2]):
        if name == "design hierarchy":
            continue
        if not re.search(r"^\s+\d+\s+\S+\s+cells$", body, flags=re.M):
            sys.exit(f"synth_cells: no cell count for module {name}")
        module = name.lstrip("\\").split("$")[0]
        unit = units[module]
        unit[0] += 1
        for count, area, cell in re.findall(r"^\s+(\d+)\s+(\d[0-9.Ee+-]*)\s+(\S+)$", body, flags=re.M):
            if cell == "cells":
                continue
            if re.match(r"^\w+_ASAP7_75t_(R|L|SL)$", cell):
                unit[1] += int(count)
                unit[2] += float(area)
                if cell.startswith(("DFF", "SDF")):
                    unit[4] += int(count)
            elif cell.startswith("fakeram"):
                unit[3] += int(count)
            else:
                sys.exit(f"synth_cells: {cell} in {name} is neither a kit cell nor a macro")
    if args.top not in units:
        sys.exit(f"synth_cells: no module {args.top} in {args.report}")

    rows = sorted(units.items(), key=lambda item: -item[1][1])
    total_cells = sum(unit[1] for _, unit in rows)
    total_area = sum(unit[2] for _, unit in rows)
    total_macros = sum(unit[3] for _, unit in rows)
    total_flops = sum(unit[4] for _, unit in rows)
    print(f"{'unit':16} {'instances':>9} {'cells':>8} {'flops':>6} {'area um2':>9} {'share':>6}")
    for module, (instances, cells, area, macros, flops) in rows:
        print(f"{module:16} {instances:9d} {cells:8d} {flops:6d} {area:9.1f} {100.0 * cells / total_cells:5.1f}%")
    print(f"{'total':16} {'':9} {total_cells:8d} {total_flops:6d} {total_area:9.1f}   (and {total_macros} macros)")
    return 0


if __name__ == "__main__":
    sys.exit(main())

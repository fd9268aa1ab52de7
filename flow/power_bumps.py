import argparse
import math
import os
import sys
import tomllib

import odb

BUMP_LAYER = "M9"
SUPPLIES = ("VDD", "VSS")          # checkerboard order, VDD at the first site
DECIMALS = 3


def read_block(args):
    for path in [args.odb or args.deffile] + args.lef:
        if not os.path.isfile(path):
            raise RuntimeError(f"{path} does not exist")
    db = odb.dbDatabase.create()
    if args.odb:
        odb.read_db(db, args.odb)
    else:
        for lef in args.lef:
            odb.read_lef(db, lef)
        odb.read_def(db.getTech(), args.deffile)
    chip = db.getChip()
    if chip is None or chip.getBlock() is None:
        raise RuntimeError("no design in the database")
    return chip.getBlock()


def box_um(block, box):
    dbu = block.getDbUnitsPerMicron()
    return [value / dbu for value in (box.xMin(), box.yMin(), box.xMax(), box.yMax())]


def keepouts(block):
    boxes = []
    for obstruction in block.getObstructions():
        shape = obstruction.getBBox()
        if shape.getTechLayer() is not None and shape.getTechLayer().getName() == BUMP_LAYER:
            boxes.append(box_um(block, shape))
    return boxes


def straps(block, net_name):
    net = block.findNet(net_name)
    if net is None:
        raise RuntimeError(f"supply net {net_name} is missing")
    lines = []
    for swire in net.getSWires():
        for wire in swire.getWires():
            if wire.isVia() or wire.getTechLayer() is None or wire.getTechLayer().getName() != BUMP_LAYER:
                continue
            x1, y1, x2, y2 = box_um(block, wire)
            if x2 - x1 >= y2 - y1:
                raise RuntimeError(f"{net_name} has a {BUMP_LAYER} wire that is not a vertical strap at "
                                   f"({x1:.3f}, {y1:.3f})")
            lines.append(((x1 + x2) / 2, (x2 - x1) / 2, y1, y2))
    if not lines:
        raise RuntimeError(f"{net_name} has no {BUMP_LAYER} straps")
    return lines


def overlap(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


# BUMP ARRAY
# The array runs through the origin site (VDD), or is centered on the die without one, and a site is
# kept where its whole pad lies on the die and over the L.
def bump_sites(die, blocked, pitch, diameter, origin):
    radius = diameter / 2
    if origin is None:
        columns = int((die[2] - die[0] - diameter) // pitch) + 1
        rows = int((die[3] - die[1] - diameter) // pitch) + 1
        origin = ((die[0] + die[2]) / 2 - (columns - 1) * pitch / 2,
                  (die[1] + die[3]) / 2 - (rows - 1) * pitch / 2)
    first_column = math.ceil((die[0] + radius - origin[0]) / pitch - 1e-9)
    last_column = math.floor((die[2] - radius - origin[0]) / pitch + 1e-9)
    first_row = math.ceil((die[1] + radius - origin[1]) / pitch - 1e-9)
    last_row = math.floor((die[3] - radius - origin[1]) / pitch + 1e-9)
    sites = []
    for row in range(first_row, last_row + 1):
        for column in range(first_column, last_column + 1):
            x = origin[0] + column * pitch
            y = origin[1] + row * pitch
            pad = [x - radius, y - radius, x + radius, y + radius]
            if any(overlap(pad, box) for box in blocked):
                continue
            sites.append((SUPPLIES[(row + column) % 2], x, y))
    return sites


# FEED POINTS
# A pad lands on every strap of its net that it covers, so each covered strap gets points at the pad's
# center line and halfway out along the chord.
def feed_points(site, lines, radius):
    _, x, y = site
    points = []
    for center, half_width, bottom, top in lines:
        offset = abs(center - x) + half_width
        if offset > radius:
            continue
        chord = math.sqrt(radius * radius - offset * offset)
        for step in (-0.5, 0.0, 0.5):
            point_y = y + step * chord
            if bottom <= point_y <= top:
                points.append([BUMP_LAYER, round(center, DECIMALS), round(point_y, DECIMALS)])
    return points


def sources(block, pitch, diameter, origin, above_notch):
    die = box_um(block, block.getDieArea())
    if above_notch is not None:
        notch = keepouts(block)
        if not notch:
            raise RuntimeError(f"no {BUMP_LAYER} keep-out marks the notch")
        origin = ((die[0] + die[2]) / 2, max(box[3] for box in notch) + above_notch)
    sites = bump_sites(die, keepouts(block), pitch, diameter, origin)
    feeds = {}
    for net_name in SUPPLIES:
        lines = straps(block, net_name)
        feeds[net_name] = []
        for site in sites:
            if site[0] != net_name:
                continue
            points = feed_points(site, lines, diameter / 2)
            if not points:
                raise RuntimeError(f"the {net_name} bump at ({site[1]:.3f}, {site[2]:.3f}) covers no strap")
            feeds[net_name].extend(points)
    return sites, feeds


def toml_text(feeds):
    lines = []
    for net_name in SUPPLIES:
        lines.append(f"sources.{net_name} = [")
        for layer, x, y in feeds[net_name]:
            lines.append(f'  ["{layer}", {x:.3f}, {y:.3f}],')
        lines.append("]")
    return "\n".join(lines) + "\n"


def compare(config, feeds):
    with open(config, "rb") as handle:
        given = tomllib.load(handle).get("power", {}).get("sources", {})
    failed = 0
    for net_name in SUPPLIES:
        want = {(layer, round(x, DECIMALS), round(y, DECIMALS)) for layer, x, y in feeds[net_name]}
        have = {(layer, round(x, DECIMALS), round(y, DECIMALS)) for layer, x, y in given.get(net_name, [])}
        missing = len(want - have)
        extra = len(have - want)
        passed = bool(want) and not missing and not extra
        print(f"{'PASS' if passed else 'FAIL'}  {net_name} sources: {len(have)} in {config}, "
              f"{len(want)} from the layout, {missing} missing, {extra} not on a bump")
        failed += not passed
    return failed


def main():
    parser = argparse.ArgumentParser(description="Lays the bump array over the top's M9 mesh and writes "
                                     "its feed points as the [power] sources of signoff.")
    parser.add_argument("--odb")
    parser.add_argument("--def", dest="deffile")
    parser.add_argument("--lef", action="append", default=[], help="technology first; with --def")
    parser.add_argument("--pitch", type=float, required=True, help="bump pitch in um")
    parser.add_argument("--diameter", type=float, required=True, help="bump pad diameter in um")
    parser.add_argument("--origin", type=float, nargs=2, metavar=("X", "Y"),
                        help="center of one VDD site in um; default: the array centered on the die")
    parser.add_argument("--above-notch", type=float, metavar="D",
                        help="one VDD site on the die's vertical axis, D um above the notch's top edge")
    parser.add_argument("--out", help="file for the sources, else standard output")
    parser.add_argument("--check", help="a configuration whose sources must equal the array's")
    args = parser.parse_args()
    if bool(args.odb) == bool(args.deffile):
        parser.error("give one of --odb and --def")
    if args.origin and args.above_notch is not None:
        parser.error("give at most one of --origin and --above-notch")

    try:
        block = read_block(args)
        sites, feeds = sources(block, args.pitch, args.diameter, args.origin, args.above_notch)
    except RuntimeError as error:
        print(f"FAIL  bump array: {error}")
        return 1

    counts = {net_name: sum(1 for site in sites if site[0] == net_name) for net_name in SUPPLIES}
    print(f"bump array: {args.pitch:g} um pitch, {args.diameter:g} um pads, "
          + ", ".join(f"{counts[n]} {n} bumps with {len(feeds[n])} feed points" for n in SUPPLIES),
          file=sys.stderr)
    text = toml_text(feeds)
    if args.out:
        with open(args.out, "w") as handle:
            handle.write(text)
    elif not args.check:
        sys.stdout.write(text)
    if args.check:
        return 1 if compare(args.check, feeds) else 0
    return 0


if __name__ == "__main__":
    sys.exit(main())

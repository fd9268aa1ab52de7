import argparse
import os
import re
import sys

import odb

PARTITION = "det_tile"
OBSTRUCTED = [f"M{number}" for number in range(1, 7)]
SUPPLY_LAYERS = {"M6"}
TOLERANCE = 0.001  # um, one database unit of the abstract


class Report:
    def __init__(self):
        self.failed = 0

    def item(self, name, figure, passed):
        print(f"{'PASS' if passed else 'FAIL'}  {name}: {figure}")
        if not passed:
            self.failed += 1


def um(units, value):
    return round(value / units, 4)


def shapes_um(units, boxes):
    return sorted((box.getTechLayer().getName(), tuple(um(units, v) for v in
                   (box.xMin(), box.yMin(), box.xMax(), box.yMax())))
                  for box in boxes if box.getTechLayer() is not None)


def metal_number(layer):
    match = re.match(r"^M(\d+)$", layer)
    return int(match.group(1)) if match else None


def covered(rects, area):
    # Union of the rectangles over the area, on the grid of their own edges.
    xs = sorted({area[0], area[2]} | {x for rect in rects for x in (rect[0], rect[2]) if area[0] < x < area[2]})
    ys = sorted({area[1], area[3]} | {y for rect in rects for y in (rect[1], rect[3]) if area[1] < y < area[3]})
    for x0, x1 in zip(xs, xs[1:]):
        for y0, y1 in zip(ys, ys[1:]):
            if not any(rect[0] <= x0 + TOLERANCE and rect[2] >= x1 - TOLERANCE and
                       rect[1] <= y0 + TOLERANCE and rect[3] >= y1 - TOLERANCE for rect in rects):
                return False
    return True


def read_abstract(tech_lef, lef):
    db = odb.dbDatabase.create()
    odb.read_lef(db, tech_lef)
    odb.read_lef(db, lef)
    masters = [master for lib in db.getLibs() for master in lib.getMasters() if master.getName() == PARTITION]
    if len(masters) != 1:
        raise RuntimeError(f"{lef} holds {len(masters)} macros named {PARTITION}")
    return db.getTech().getDbUnitsPerMicron(), masters[0]


def read_routed(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    chip = db.getChip()
    if chip is None or chip.getBlock() is None or chip.getBlock().getName() != PARTITION:
        raise RuntimeError(f"{path} holds no {PARTITION} block")
    return chip.getBlock()


def routed_pins(block):
    units = block.getDbUnitsPerMicron()
    pins = {}
    for bterm in block.getBTerms():
        boxes = [box for pin in bterm.getBPins() for box in pin.getBoxes()]
        pins[bterm.getName()] = {"io": bterm.getIoType(), "use": bterm.getSigType(), "shapes": shapes_um(units, boxes)}
    return pins


def abstract_pins(units, master):
    pins = {}
    for mterm in master.getMTerms():
        boxes = [box for pin in mterm.getMPins() for box in pin.getGeometry()]
        pins[mterm.getName()] = {"io": mterm.getIoType(), "use": mterm.getSigType(), "shapes": shapes_um(units, boxes)}
    return pins


def listed(names, count=5):
    names = sorted(names)
    return " ".join(names[:count]) + (f" and {len(names) - count} more" if len(names) > count else "")


def check(report, units, master, block):
    die = [um(block.getDbUnitsPerMicron(), v) for v in
           (block.getDieArea().xMin(), block.getDieArea().yMin(), block.getDieArea().xMax(), block.getDieArea().yMax())]
    core = [um(block.getDbUnitsPerMicron(), v) for v in
            (block.getCoreArea().xMin(), block.getCoreArea().yMin(), block.getCoreArea().xMax(), block.getCoreArea().yMax())]
    width, height = um(units, master.getWidth()), um(units, master.getHeight())
    report.item("size", f"{width:.3f} x {height:.3f} um, die {die[2] - die[0]:.3f} x {die[3] - die[1]:.3f} um",
                abs(width - (die[2] - die[0])) <= TOLERANCE and abs(height - (die[3] - die[1])) <= TOLERANCE
                and die[0] == 0 and die[1] == 0 and master.getType() == "BLOCK")

    # PINS
    lef = abstract_pins(units, master)
    odb_pins = routed_pins(block)
    report.item("pin count", f"{len(lef)} in the abstract, {len(odb_pins)} in the routed partition",
                len(lef) == len(odb_pins) and len(lef) > 0)
    missing, extra = set(odb_pins) - set(lef), set(lef) - set(odb_pins)
    report.item("pin names", "the same in both" if not missing and not extra else
                f"missing {listed(missing) or 'none'}, extra {listed(extra) or 'none'}", not missing and not extra)
    common = sorted(set(lef) & set(odb_pins))
    wrong = [name for name in common if (lef[name]["io"], lef[name]["use"]) != (odb_pins[name]["io"], odb_pins[name]["use"])]
    report.item("pin direction and use", f"{len(common) - len(wrong)} of {len(common)} agree"
                + (f", not {listed(wrong)}" if wrong else ""), common and not wrong)

    signals = [name for name in common if lef[name]["use"] not in ("POWER", "GROUND")]
    moved = [name for name in signals if lef[name]["shapes"] != odb_pins[name]["shapes"]]
    report.item("signal pin shapes", f"{len(signals) - len(moved)} of {len(signals)} with the routed layers and "
                "rectangles" + (f", not {listed(moved)}" if moved else ""), signals and not moved)
    layers = sorted({layer for name in signals for layer, _ in lef[name]["shapes"]})
    report.item("signal pin layers", " ".join(layers) or "none",
                bool(layers) and all(metal_number(layer) is not None and metal_number(layer) <= 6 for layer in layers))
    off_edge = [name for name in signals if not lef[name]["shapes"] or
                any(abs(rect[2] - width) > TOLERANCE for _, rect in lef[name]["shapes"])]
    report.item("pin side", f"{len(signals) - len(off_edge)} of {len(signals)} signal pins on the east edge"
                + (f", not {listed(off_edge)}" if off_edge else ""), signals and not off_edge)

    # SUPPLIES
    for name, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        pin = lef.get(name)
        found = sorted({layer for layer, _ in pin["shapes"]}) if pin else []
        same = pin is not None and name in odb_pins and pin["shapes"] == odb_pins[name]["shapes"]
        report.item(f"supply pin {name}", f"{pin['use'] if pin else 'missing'}, {len(pin['shapes']) if pin else 0} "
                    f"shapes on {' '.join(found) or 'no layer'}, "
                    f"{'as' if same else 'not as'} routed, required {use} on M6",
                    pin is not None and pin["use"] == use and set(found) == SUPPLY_LAYERS and same)

    # OBSTRUCTIONS
    obstructions = {}
    for layer, rect in shapes_um(units, master.getObstructions()):
        obstructions.setdefault(layer, []).append(rect)
    bare = [layer for layer in OBSTRUCTED if not covered(obstructions.get(layer, []), core)]
    report.item("obstructions", f"{len(OBSTRUCTED) - len(bare)} of {len(OBSTRUCTED)} layers M1 to M6 cover the core "
                f"({core[0]:.3f} {core[1]:.3f} {core[2]:.3f} {core[3]:.3f})"
                + (f", not {' '.join(bare)}" if bare else ""), not bare)
    above = sorted({layer for layer in obstructions if (metal_number(layer) or 0) > 6} |
                   {layer for name in lef for layer, _ in lef[name]["shapes"] if (metal_number(layer) or 0) > 6})
    report.item("layers above M6", "free" if not above else f"used by {' '.join(above)}", not above)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True, help="the partition's abstract")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--odb", required=True, help="the routed partition")
    args = parser.parse_args()

    report = Report()
    try:
        for path in (args.lef, args.tech_lef, args.odb):
            if not os.path.isfile(path) or os.path.getsize(path) == 0:
                raise RuntimeError(f"{path} is missing or empty")
        units, master = read_abstract(args.tech_lef, args.lef)
        block = read_routed(args.odb)
        print(f"Abstract {args.lef} against {args.odb}")
        check(report, units, master, block)
    except Exception as error:
        print(f"FAIL  unreadable input: {error}")
        sys.exit(2)
    print(f"LEF CHECK {'FAIL' if report.failed else 'PASS'} ({report.failed} failed)")
    sys.exit(1 if report.failed else 0)


main()

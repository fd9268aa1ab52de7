import argparse
import os
import re
import sys

import odb

# Limits of the floorplan and scan targets
ASPECT_RANGE = (1.0, 1.5)
PARTITION_UTILIZATION = 53.0
UTILIZATION_RANGE = (48.0, 65.0)   # placed: port buffers and repair add 5 to 10 points to the start
NOTCH_RANGE = (20.0, 26.0)         # about 23% of the bounding box
CHANNEL_MAX = 12.0
SPINE_RANGE = (15.0, 25.0)         # about 20 um
ROW_USE_MAX = 70.0                 # top cells over the leg's and the spine's rows
EDGE_TOLERANCE = 0.5               # um between a pin and the edge it belongs to
SCAN_CHAINS = 8
LAYER_LIMITS = {"partition": ("M6", "M6"), "top": ("M7", "M9")}
PARTITION = "det_tile"
TILES = {"u_tile0": ("near", "R0"), "u_tile1": ("near", "MY"),
         "u_tile2": ("far", "R0"), "u_tile3": ("far", "MY")}
LLR_PORTS = re.compile(r"^llr_")
PAIR_REGISTERS = re.compile(r"^u_spine\.g_pair\[\d\]\.(tone|fac|llr)_\w+_stage(\[\d+\])?\$")
PAIR_TOLERANCE = 20.0              # um between a pair register, or a gate that serves it alone, and its pins
BROADCAST_LOADS = 8                # a pin behind more loads counts only for a register with no other pin


class Report:
    def __init__(self):
        self.failed = 0

    def item(self, name, figure, passed):
        print(f"{'PASS' if passed else 'FAIL'}  {name}: {figure}")
        if not passed:
            self.failed += 1


def read_settings(path):
    settings = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"^\s*(?:export\s+)?([A-Z_0-9]+)\s*[:?]?=\s*(.*?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def setting(settings, name):
    if name not in settings or settings[name] == "":
        raise RuntimeError(f"setting {name} is missing")
    return settings[name]


def read_design(args):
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
    return db, chip.getBlock()


def um(block, value):
    return value / block.getDbUnitsPerMicron()


def box_um(block, box):
    return [um(block, v) for v in (box.xMin(), box.yMin(), box.xMax(), box.yMax())]


def overlap(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def covers(outer, inner, slack=0.01):
    return (outer[0] <= inner[0] + slack and outer[1] <= inner[1] + slack
            and outer[2] >= inner[2] - slack and outer[3] >= inner[3] - slack)


def pin_boxes(block, bterm):
    boxes = []
    for pin in bterm.getBPins():
        for shape in pin.getBoxes():
            if shape.getTechLayer() is not None:
                boxes.append((shape.getTechLayer().getName(), box_um(block, shape)))
    return boxes


def is_supply(net_or_term):
    return net_or_term.getSigType() in ("POWER", "GROUND")


def std_cell(inst):
    master = inst.getMaster()
    return not master.isBlock() and master.getType() not in ("CORE_WELLTAP", "CORE_SPACER") \
        and not master.isFiller()


def area(block, inst):
    box = inst.getBBox()
    return um(block, box.getDX()) * um(block, box.getDY())


def layer_number(name):
    match = re.match(r"^M(\d+)$", name)
    if not match:
        raise RuntimeError(f"layer {name} is not a metal layer")
    return int(match.group(1))


def check_layers(report, block, level, settings):
    signal_limit, supply_limit = LAYER_LIMITS[level]
    top = setting(settings, "MAX_ROUTING_LAYER")
    report.item("routing layer setting", f"MAX_ROUTING_LAYER {top}, limit {signal_limit}",
                layer_number(top) <= layer_number(signal_limit))

    highest_signal = 0
    highest_supply = 0
    for net in block.getNets():
        if is_supply(net):
            for swire in net.getSWires():
                for wire in swire.getWires():
                    layer = wire.getTechLayer()
                    if layer is not None and layer.getType() == "ROUTING":
                        highest_supply = max(highest_supply, layer_number(layer.getName()))
        elif net.getWire() is not None:
            decoder = odb.dbWireDecoder()
            decoder.begin(net.getWire())
            while True:
                opcode = decoder.next()
                if opcode == odb.dbWireDecoder.END_DECODE:
                    break
                # The decoder's layer follows each via, so a path that climbs without a NEW is seen too
                layer = decoder.getLayer()
                if layer is not None and layer.getType() == "ROUTING":
                    highest_signal = max(highest_signal, layer_number(layer.getName()))
    for bterm in block.getBTerms():
        for layer, _ in pin_boxes(block, bterm):
            if is_supply(bterm):
                highest_supply = max(highest_supply, layer_number(layer))
            else:
                highest_signal = max(highest_signal, layer_number(layer))
    report.item("signal wires and pins", f"highest M{highest_signal}, limit {signal_limit}",
                0 < highest_signal <= layer_number(signal_limit))
    report.item("supply wires and pins", f"highest M{highest_supply}, required {supply_limit}",
                highest_supply == layer_number(supply_limit))


def check_scan(report, block):
    names = {bterm.getName() for bterm in block.getBTerms()}
    inputs = sum(1 for i in range(SCAN_CHAINS) if f"scan_in[{i}]" in names)
    outputs = sum(1 for i in range(SCAN_CHAINS) if f"scan_out[{i}]" in names)
    report.item("scan ports", f"{inputs} scan_in and {outputs} scan_out of {SCAN_CHAINS}",
                inputs == SCAN_CHAINS and outputs == SCAN_CHAINS
                and "scan_en" in names and "test_mode" in names)


def check_partition(report, block, settings):
    core = box_um(block, block.getCoreArea())
    die = box_um(block, block.getDieArea())
    width, height = core[2] - core[0], core[3] - core[1]

    target = float(setting(settings, "DET_TILE_UTILIZATION"))
    report.item("utilization setting", f"{target:g}%, target {PARTITION_UTILIZATION:g}%",
                target == PARTITION_UTILIZATION)
    used = sum(area(block, inst) for inst in block.getInsts()
               if inst.getMaster().isBlock() or std_cell(inst))
    utilization = 100.0 * used / (width * height)
    report.item("utilization", f"{utilization:.1f}% of a {width:.3f} x {height:.3f} um core, "
                f"allowed {UTILIZATION_RANGE[0]:g} to {UTILIZATION_RANGE[1]:g}%",
                UTILIZATION_RANGE[0] <= utilization <= UTILIZATION_RANGE[1])

    aspect = max(width, height) / min(width, height)
    report.item("aspect ratio", f"{aspect:.2f}:1, allowed {ASPECT_RANGE[0]:g} to {ASPECT_RANGE[1]:g}",
                ASPECT_RANGE[0] <= aspect <= ASPECT_RANGE[1])
    die_width = die[2] - die[0]
    report.item("width grid", f"{die_width:.3f} um, {die_width / 0.432:.2f} x 0.432 um",
                abs(die_width / 0.432 - round(die_width / 0.432)) < 1e-3)
    die_height = die[3] - die[1]
    report.item("height grid", f"{die_height:.3f} um, {die_height / 0.27:.2f} x 0.27 um",
                abs(die_height / 0.27 - round(die_height / 0.27)) < 1e-3)

    off_edge = []
    signals = 0
    for bterm in block.getBTerms():
        if is_supply(bterm):
            continue
        signals += 1
        boxes = pin_boxes(block, bterm)
        if not boxes or any(die[2] - shape[2] > EDGE_TOLERANCE for _, shape in boxes):
            off_edge.append(bterm.getName())
    report.item("pin side", f"{signals - len(off_edge)} of {signals} signal pins on the east edge"
                + (f", not {' '.join(sorted(off_edge)[:5])}" if off_edge else ""),
                signals > 0 and not off_edge)

    supply_layers = {layer for bterm in block.getBTerms() if is_supply(bterm)
                     for layer, _ in pin_boxes(block, bterm)}
    report.item("supply pins", f"on {' '.join(sorted(supply_layers)) or 'no layer'}, required M6",
                supply_layers == {"M6"})

    srams = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith("fakeram")]
    wrong = []
    for inst in srams:
        center = (inst.getBBox().xMin() + inst.getBBox().xMax()) / 2
        pins_x = [shape.xMin() for iterm in inst.getITerms() if not is_supply(iterm)
                  for shape in [iterm.getBBox()]]
        facing = "east" if pins_x and sum(pins_x) / len(pins_x) > center else "west"
        if inst.getOrient() != "MY" or facing != "east":
            wrong.append(f"{inst.getName()} {inst.getOrient()} facing {facing}")
    report.item("SRAM orientation", f"{len(srams) - len(wrong)} of {len(srams)} MY with pins east"
                + (f", not {', '.join(wrong)}" if wrong else ""), len(srams) == 4 and not wrong)


def check_top(report, block, settings):
    die = box_um(block, block.getDieArea())
    tiles = {inst.getName(): inst for inst in block.getInsts()
             if inst.getMaster().getName() == PARTITION}
    if sorted(tiles) != sorted(TILES):
        raise RuntimeError(f"expected partitions {' '.join(sorted(TILES))}, found {' '.join(sorted(tiles))}")
    boxes = {name: box_um(block, inst.getBBox()) for name, inst in tiles.items()}

    # Contexts and orientation
    band_bottom = min(box[1] for box in boxes.values())
    near_top = max(boxes[name][3] for name in TILES if TILES[name][0] == "near")
    far_bottom = min(boxes[name][1] for name in TILES if TILES[name][0] == "far")
    spine_left = max(boxes[name][2] for name in TILES if TILES[name][1] == "R0")
    spine_right = min(boxes[name][0] for name in TILES if TILES[name][1] == "MY")
    for name, (pair, orient) in sorted(TILES.items()):
        inst = tiles[name]
        box = boxes[name]
        center = (box[0] + box[2]) / 2
        pins_x = [um(block, iterm.getBBox().xMin()) for iterm in inst.getITerms()
                  if not is_supply(iterm) and iterm.getBBox() is not None]
        mean = sum(pins_x) / len(pins_x) if pins_x else center
        facing = "east" if mean > center else "west"
        wanted_facing = "east" if orient == "R0" else "west"
        in_pair = abs(box[1] - (band_bottom if pair == "near" else far_bottom)) < 0.1
        report.item(f"partition {name}", f"{inst.getOrient()} at ({box[0]:.3f}, {box[1]:.3f}), "
                    f"pins facing {facing}, planned {pair} {orient}",
                    inst.getOrient() == orient and facing == wanted_facing and in_pair
                    and inst.getPlacementStatus() in ("FIRM", "LOCKED", "COVER"))

    # Spine and plain channel
    spine = spine_right - spine_left
    report.item("spine channel", f"{spine:.3f} um, allowed {SPINE_RANGE[0]:g} to {SPINE_RANGE[1]:g}",
                SPINE_RANGE[0] <= spine <= SPINE_RANGE[1])
    channel = far_bottom - near_top
    report.item("plain channel", f"{channel:.3f} um, limit {CHANNEL_MAX:g} um", 0 < channel <= CHANNEL_MAX)
    setting_width = float(setting(settings, "CHANNEL_WIDTH"))
    report.item("plain channel setting", f"CHANNEL_WIDTH {setting_width:g} um, limit {CHANNEL_MAX:g} um",
                setting_width <= CHANNEL_MAX)
    channels = [[die[0], near_top, spine_left, far_bottom], [spine_right, near_top, die[2], far_bottom]]
    inside = [inst.getName() for inst in block.getInsts() if not inst.getMaster().isBlock()
              and any(overlap(box_um(block, inst.getBBox()), box) for box in channels)]
    report.item("plain channels empty", f"{len(inside)} cells" + (f", such as {inside[0]}" if inside else ""),
                not inside)

    # Notch and L outline
    leg_rows = [box_um(block, row.getBBox()) for row in block.getRows()
                if um(block, row.getBBox().yMax()) <= band_bottom + 0.01]
    if not leg_rows:
        raise RuntimeError("the leg has no rows")
    leg_right = max(row[2] for row in leg_rows)
    leg_top = max(row[3] for row in leg_rows)
    notch = [leg_right, die[1], die[2], leg_top]
    box_area = (die[2] - die[0]) * (die[3] - die[1])
    notch_share = 100.0 * (notch[2] - notch[0]) * (notch[3] - notch[1]) / box_area
    report.item("notch", f"{notch[2] - notch[0]:.3f} x {notch[3] - notch[1]:.3f} um, {notch_share:.1f}% "
                f"of the box, allowed {NOTCH_RANGE[0]:g} to {NOTCH_RANGE[1]:g}%",
                NOTCH_RANGE[0] <= notch_share <= NOTCH_RANGE[1])
    report.item("leg past the spine", f"{leg_right - spine_right:.3f} um", leg_right > spine_right)

    tech = block.getDb().getTech()
    metals = sorted((layer.getName() for layer in tech.getLayers()
                     if layer.getType() == "ROUTING" and re.match(r"^M\d+$", layer.getName())),
                    key=layer_number)
    blocked = {obstruction.getBBox().getTechLayer().getName() for obstruction in block.getObstructions()
               if covers(box_um(block, obstruction.getBBox()), notch)}
    open_layers = [layer for layer in metals if layer not in blocked]
    report.item("notch routing blockages", f"{len(metals) - len(open_layers)} of {len(metals)} layers"
                + (f", open on {' '.join(open_layers)}" if open_layers else ""), not open_layers)
    placement = any(covers(box_um(block, blockage.getBBox()), notch) and not blockage.isSoft()
                    for blockage in block.getBlockages())
    report.item("notch placement blockage", "present" if placement else "missing", placement)
    intruders = [inst.getName() for inst in block.getInsts()
                 if overlap(box_um(block, inst.getBBox()), notch)]
    intruders += [row.getName() for row in block.getRows() if overlap(box_um(block, row.getBBox()), notch)]
    report.item("notch empty", f"{len(intruders)} cells or rows" + (f", such as {intruders[0]}" if intruders else ""),
                not intruders)

    rows_area = sum((r[2] - r[0]) * (r[3] - r[1]) for r in (box_um(block, row.getBBox()) for row in block.getRows()))
    cells = [inst for inst in block.getInsts() if std_cell(inst)]
    cell_area = sum(area(block, inst) for inst in cells)
    row_use = 100.0 * cell_area / rows_area if rows_area else 100.0
    report.item("use of the leg and spine rows", f"{len(cells)} cells, {cell_area:.0f} of {rows_area:.0f} um2, "
                f"{row_use:.1f}%, limit {ROW_USE_MAX:g}%", row_use <= ROW_USE_MAX)
    l_area = box_area - (notch[2] - notch[0]) * (notch[3] - notch[1])
    macro_area = sum((b[2] - b[0]) * (b[3] - b[1]) for b in boxes.values())
    report.item("use of the L", f"{100.0 * (cell_area + macro_area) / l_area:.1f}% "
                f"(partitions {100.0 * macro_area / l_area:.1f}%)", cell_area + macro_area < l_area)

    # Pin sides
    west, llr, misplaced, total = 0, 0, [], 0
    for bterm in block.getBTerms():
        if is_supply(bterm):
            continue
        total += 1
        shapes = [shape for _, shape in pin_boxes(block, bterm)]
        name = bterm.getName()
        if not shapes:
            misplaced.append(name)
        elif LLR_PORTS.match(name):
            if all(abs(s[2] - leg_right) <= EDGE_TOLERANCE and s[3] <= band_bottom for s in shapes):
                llr += 1
            else:
                misplaced.append(name)
        elif all(s[0] - die[0] <= EDGE_TOLERANCE and s[3] <= band_bottom for s in shapes):
            west += 1
        else:
            misplaced.append(name)
    report.item("pins on the leg's west edge", f"{west} of {total - llr - sum(1 for n in misplaced if LLR_PORTS.match(n))}",
                not [n for n in misplaced if not LLR_PORTS.match(n)] and west > 0)
    report.item("LLR pins on the notch's inner edge", f"{llr}", not [n for n in misplaced if LLR_PORTS.match(n)] and llr > 0)
    if misplaced:
        print(f"      misplaced: {' '.join(sorted(misplaced)[:8])}")


# PAIR REGISTERS
# The same tracing as the flow's spine guide: buffers and inverters are passed through, and at most two
# other gates. The D side follows drivers only, so the top's reset adds no pin of another pair.
def is_register(inst):
    return re.match(r"^(SDF|DFF|DLL|ICG)", inst.getMaster().getName()) is not None


def is_buffer(inst):
    return re.match(r"^(BUF|HB|INV|CKINV)", inst.getMaster().getName()) is not None


def driver_of(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def output_net(inst):
    for iterm in inst.getITerms():
        if iterm.isOutputSignal():
            return iterm.getNet()
    return None


def net_loads(net):
    count, nets = 0, [net]
    while nets and count <= 50:
        for load in nets.pop().getITerms():
            if not load.isInputSignal():
                continue
            cell = load.getInst()
            following = None if cell.getMaster().isBlock() or not is_buffer(cell) else output_net(cell)
            if following is not None:
                nets.append(following)
            else:
                count += 1
    return count


class ServedPins:
    def __init__(self, register):
        self.register = register
        self.pins, self.wide, self.private = [], [], []
        self.seen = {register.getName()}

    def back(self, iterm, gates, wide):
        net = iterm.getNet()
        if net is None or net.getBTerms():
            return False
        driver = driver_of(net)
        if driver is None:
            return False
        cell = driver.getInst()
        if not wide and not is_buffer(cell):
            wide = net_loads(net) > BROADCAST_LOADS
        if cell.getMaster().isBlock():
            (self.wide if wide else self.pins).append(driver.getAvgXY()[2])
            return True
        if is_register(cell) or cell.getName() in self.seen:
            return False
        self.seen.add(cell.getName())
        if not is_buffer(cell):
            if gates == 2:
                return False
            gates += 1
        owned = {self.register.getName()} | {other.getName() for other in self.private}
        own = all(load.getInst().getName() in owned for load in net.getITerms() if load.isInputSignal())
        if own:
            self.private.append(cell)
        found = False
        for load in cell.getITerms():
            if load.isInputSignal() and self.back(load, gates, wide):
                found = True
        if not found and own:
            self.private.remove(cell)
        return found

    def forward(self, net, gates):
        if net is None or net.getBTerms():
            return False
        found = False
        for load in net.getITerms():
            if not load.isInputSignal():
                continue
            cell = load.getInst()
            if cell.getMaster().isBlock():
                self.pins.append(load.getAvgXY()[2])
                found = True
                continue
            if is_register(cell) or cell.getName() in self.seen:
                continue
            self.seen.add(cell.getName())
            following = gates
            if not is_buffer(cell):
                if gates == 2:
                    continue
                following += 1
            owned = {self.register.getName()} | {other.getName() for other in self.private}
            drivers = [driver_of(i.getNet()) for i in cell.getITerms() if i.isInputSignal() and i.getNet()]
            own = all(d is not None and d.getInst().getName() in owned for d in drivers)
            if own:
                self.private.append(cell)
            if self.forward(output_net(cell), following):
                found = True
            elif own:
                self.private.remove(cell)
        return found

    def trace(self):
        self.back(self.register.findITerm("D"), 0, False)
        self.forward(self.register.findITerm("QN").getNet(), 0)
        return self.pins or self.wide


def check_pair_registers(report, block):
    registers = [inst for inst in block.getInsts() if PAIR_REGISTERS.match(inst.getName().replace("\\", ""))]
    far, unserved, worst = [], [], (0.0, "")
    for register in registers:
        served = ServedPins(register)
        heights = served.trace()
        name = register.getName().replace("\\", "")
        if not heights:
            unserved.append(name)
            continue
        level = um(block, sum(heights) / len(heights))
        reach = max(abs(um(block, (cell.getBBox().yMin() + cell.getBBox().yMax()) / 2) - level)
                    for cell in [register] + served.private)
        worst = max(worst, (reach, name))
        if reach > PAIR_TOLERANCE:
            far.append(f"{name} {reach:.1f} um")
    report.item("pair registers", f"{len(registers) - len(far) - len(unserved)} of {len(registers)} within "
                f"{PAIR_TOLERANCE:g} um of their partition pins with the gates that serve them alone, "
                f"worst {worst[0]:.1f} um ({worst[1]})"
                + (f", not {', '.join(far[:3])}" if far else "")
                + (f", no partition pin found for {', '.join(unserved[:3])}" if unserved else ""),
                registers and not far and not unserved)


def main():
    parser = argparse.ArgumentParser(description="Holds a placed database and the flow's settings "
                                     "to the floorplan and scan targets.")
    parser.add_argument("--level", choices=("partition", "top"), required=True)
    parser.add_argument("--settings", required=True, help="the level's config.mk")
    parser.add_argument("--odb")
    parser.add_argument("--def", dest="deffile")
    parser.add_argument("--lef", action="append", default=[], help="technology first; with --def")
    parser.add_argument("--stage", choices=("placed", "final"), default="placed",
                        help="final leaves the layer items to sign-off's routing check")
    parser.add_argument("--pair-registers", action="store_true",
                        help="top: hold every pair register of the spine to the partition pins that it serves")
    args = parser.parse_args()
    if bool(args.odb) == bool(args.deffile):
        parser.error("give either --odb or --def")

    report = Report()
    try:
        settings = read_settings(args.settings)
        db, block = read_design(args)
        print(f"Floorplan check of {block.getName()} ({args.level}, {args.stage}) from {args.odb or args.deffile}")
        if args.level == "partition":
            check_partition(report, block, settings)
        else:
            check_top(report, block, settings)
            if args.pair_registers:
                check_pair_registers(report, block)
        if args.stage == "placed":
            check_layers(report, block, args.level, settings)
        check_scan(report, block)
    except Exception as error:
        print(f"FAIL  unreadable input: {error}")
        sys.exit(2)
    print(f"FLOORPLAN {'FAIL' if report.failed else 'PASS'} ({report.failed} failed)")
    sys.exit(1 if report.failed else 0)


main()

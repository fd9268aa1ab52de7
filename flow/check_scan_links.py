#!/usr/bin/env python3
"""Scan links of the top: each chain's entry register and each lockup latch between partitions drives
only a partition's scan_in bit, and every lockup latch is open while clk is low.

The top's functional SDC leaves the setup of these links to the shift mode (set_false_path -setup from
scan_entry* and scan_lockup_tile*, and to the latches' D pins). That holds only while nothing but a
partition's scan_in, which the partition never reads with scan_en at 0, sees their outputs. This check
reads the top's netlist and fails on any other load, and on a link that is missing.

A lockup latch gives the link after it half a cycle of hold margin only if it opens at the falling edge.
Zero-delay simulation cannot tell the phase: a latch open in the high phase shifts the same bits, since a
flip-flop takes the old value of a latch that opens on its edge. So the check also follows each latch's
clock pin back to the port clk through buffers and inverters, and fails a latch that is open while clk
is high or whose clock comes from anything else.
"""
import argparse
import re
import sys

STATEMENT_END = re.compile(r";")
INSTANCE = re.compile(r"^\s*(\\\S+|[A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\]\.]*)\s*\((.*)\)\s*$", re.S)
KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign", "endmodule", "supply0", "supply1"}
PARTITION = "det_tile"
# Link registers and latches, named by synthesis after the RTL's signals, and the partition that each
# kind of link feeds.
LINKS = {
    "scan_entry": "u_tile0",
    "scan_lockup_tile1": "u_tile1",
    "scan_lockup_tile2": "u_tile2",
    "scan_lockup_tile3": "u_tile3",
}
CHAINS = 8                     # scan chains of the top
REPEATER = re.compile(r"^(BUF|INV|HB)\w*_ASAP7_75t_(R|L|SL)$")
INVERTER = re.compile(r"^INV\w*_ASAP7_75t_(R|L|SL)$")
# Lockup latches, and the kit's latches by the level at which they are open.
LOCKUPS = ["scan_lockup_tile1", "scan_lockup_tile2", "scan_lockup_tile3", "scan_lockup_top"]
# Synthesis names the last latch of a chain after the port scan_out that it drives, so it is found by
# its D pin on the last partition's scan_out instead.
LAST_LOCKUP = "scan_lockup_top"
LAST_PARTITION = "u_tile3"
LATCH_OPEN_LOW = re.compile(r"^DLLx\d+_ASAP7_75t_(R|L|SL)$")
LATCH_OPEN_HIGH = re.compile(r"^DHLx\d+_ASAP7_75t_(R|L|SL)$")
OUTPUT_PINS = ("Y", "Q", "QN", "GCLK")
CLOCK = "clk"


def split_top(text, separator):
    """Splits at separators outside brackets and braces."""
    parts, depth, start = [], 0, 0
    for index, char in enumerate(text):
        if char in "({":
            depth += 1
        elif char in ")}":
            depth -= 1
        elif char == separator and depth == 0:
            parts.append(text[start:index])
            start = index + 1
    parts.append(text[start:])
    return [part.strip() for part in parts if part.strip()]


def pins_of(body):
    """{pin: [net of each bit, most significant first]} from '.PIN(expr), ...'."""
    pins = {}
    for part in split_top(body, ","):
        match = re.match(r"^\.(\w+)\s*\((.*)\)$", part, re.S)
        if not match:
            raise ValueError(f"unparsed connection '{part[:60]}'")
        expr = match.group(2).strip()
        if expr.startswith("{"):
            nets = split_top(expr[1:-1], ",")
        else:
            nets = [expr] if expr else []
        pins[match.group(1)] = [net.strip() for net in nets]
    return pins


def read_top(path, top):
    text = open(path).read()
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"\(\*.*?\*\)", "", text, flags=re.S)         # attributes, as synthesis writes them
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    found = re.search(rf"\bmodule\s+{re.escape(top)}\b(.*?)\bendmodule\b", text, re.S)
    if not found:
        raise ValueError(f"no module {top} in {path}")
    instances = []
    for statement in found.group(1).split(";"):
        match = INSTANCE.match(statement)
        if not match or match.group(1) in KEYWORDS:
            continue
        instances.append((match.group(1).lstrip("\\"), match.group(2), pins_of(match.group(3))))
    header = re.search(rf"\bmodule\s+{re.escape(top)}\s*\((.*?)\)\s*;", text, re.S)
    ports = {port.strip().lstrip("\\") for port in header.group(1).split(",")} if header else set()
    return instances, ports


def report(item, bad, failure, success):
    """Prints one item with its faults, and gives 1 if it failed."""
    if not bad:
        print(f"PASS  {item}: {success}")
        return 0
    print(f"FAIL  {item}: {failure}")
    for line in bad:
        print(f"      {line}")
    return 1


def loads_of(net, source, uses, pins_by_name, ports, top):
    """Loads of a net, through the buffers and inverters that the flow put on it; a port is a load too."""
    loads, pending = [], [(net, source)]
    while pending:
        net, source = pending.pop()
        if net.lstrip("\\") in ports:
            loads.append(("port", top, net, 0))
        for use in uses.get(net, []):
            if use[0] == source:
                continue
            if REPEATER.match(use[1]) and use[2] == "A":
                pending.append((pins_by_name[use[0]]["Y"][0], use[0]))
            else:
                loads.append(use)
    return loads


def last_lockups(instances, pins_by_name, uses, ports, top, chains):
    """The cell that each bit of the last partition's scan_out feeds, and what is amiss."""
    by_name = {name.strip(): (master, name, pins) for master, name, pins in instances}
    outputs = pins_by_name.get(LAST_PARTITION, {}).get("scan_out", [])
    if len(outputs) != chains:
        return [], [f"{LAST_PARTITION}/scan_out has {len(outputs)} bits, {chains} expected"]
    latches, missing = [], []
    for chain in range(chains):
        loads = loads_of(outputs[chains - 1 - chain], LAST_PARTITION, uses, pins_by_name, ports, top)
        if len(loads) == 1 and loads[0][2] == "D":
            latches.append(by_name[loads[0][0]])
        else:
            missing.append(f"{LAST_PARTITION}/scan_out[{chain}] feeds {loads or 'nothing'}, not one D pin")
    return latches, missing


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", default="mimo_detector")
    parser.add_argument("--chains", type=int, default=CHAINS)
    args = parser.parse_args()
    try:
        instances, ports = read_top(args.netlist, args.top)
    except (OSError, ValueError) as error:
        print(f"FAIL  {args.netlist}: {error}")
        print("SCAN-LINKS FAIL (1 failed)")
        return 1

    # Every connection of every net: (instance, master, pin, bit).
    uses = {}
    pins_by_name = {name.strip(): pins for master, name, pins in instances}
    for master, name, pins in instances:
        for pin, nets in pins.items():
            for position, net in enumerate(nets):
                uses.setdefault(net, []).append((name.strip(), master, pin, len(nets) - 1 - position))

    failed = 0
    items = 0
    for prefix, tile in LINKS.items():
        links = [(name, pins) for master, name, pins in instances
                 if name.lstrip("\\").startswith(prefix + "[")]
        items += 1
        if len(links) != args.chains:
            print(f"FAIL  {prefix}: {len(links)} link cells, {args.chains} expected")
            failed += 1
            continue
        bad = []
        for name, pins in links:
            output = pins.get("Q") or pins.get("QN")
            if not output or len(output) != 1:
                bad.append(f"{name.strip()}: no single output pin")
                continue
            chain = int(re.match(rf"^\\?{prefix}\[(\d+)\]", name).group(1))
            expected = [(tile, PARTITION, "scan_in", chain)]
            got = loads_of(output[0], name.strip(), uses, pins_by_name, ports, args.top)
            if got != expected:
                bad.append(f"{name.strip()} drives {got or 'nothing'}")
        failed += report(f"{prefix}[0..{args.chains - 1}]", bad, f"a load other than {tile}/scan_in",
                         f"each drives only {tile}/scan_in of its chain")

    # Phase of each lockup latch: the level of clk at which it is open.
    drivers = {}
    for master, name, pins in instances:
        for pin in OUTPUT_PINS:
            for net in pins.get(pin, []):
                drivers[net] = (name.strip(), master)
    for prefix in LOCKUPS:
        items += 1
        if prefix == LAST_LOCKUP:
            latches, missing = last_lockups(instances, pins_by_name, uses, ports, args.top, args.chains)
        else:
            latches = [(master, name, pins) for master, name, pins in instances
                       if name.lstrip("\\").startswith(prefix + "[")]
            missing = []
        if missing or len(latches) != args.chains:
            print(f"FAIL  {prefix} phase: {len(latches)} latches, {args.chains} expected")
            for line in missing:
                print(f"      {line}")
            failed += 1
            continue
        bad = []
        for master, name, pins in latches:
            if LATCH_OPEN_LOW.match(master):
                open_low = True
            elif LATCH_OPEN_HIGH.match(master):
                open_low = False
            else:
                bad.append(f"{name.strip()}: {master} is not a latch of the kit")
                continue
            clock = pins.get("CLK", [])
            if len(clock) != 1:
                bad.append(f"{name.strip()}: no single CLK pin")
                continue
            net, path = clock[0], []
            while net.lstrip("\\") != CLOCK and net in drivers and REPEATER.match(drivers[net][1]) \
                    and len(path) < 100:
                driver, cell = drivers[net]
                path.append(driver)
                if INVERTER.match(cell):
                    open_low = not open_low
                net = pins_by_name[driver]["A"][0]
            if net.lstrip("\\") != CLOCK or net.lstrip("\\") not in ports:
                source = drivers.get(net, ("nothing", ""))[0]
                bad.append(f"{name.strip()}: CLK comes from {source} on net {net}, not from the port {CLOCK}")
            elif not open_low:
                bad.append(f"{name.strip()}: {master}, open while {CLOCK} is high"
                           f" ({len(path)} buffers and inverters on its clock)")
        failed += report(f"{prefix}[0..{args.chains - 1}]", bad, f"a latch not open while {CLOCK} is low",
                         f"each open while {CLOCK} is low")
    print(f"SCAN-LINKS {'FAIL' if failed else 'PASS'} ({failed} failed)")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

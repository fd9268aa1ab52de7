import argparse
import re
import sys

from scan_netlist import read_modules
from scan_trace import BUFFER, SCAN_FLOP


def fail(message):
    print(f"scan break: {message}")
    sys.exit(1)


def verilog_name(name):
    return name if re.fullmatch(r"[A-Za-z_][\w$]*", name) else f"\\{name} "


# Scan flops from scan_out back through flops and buffers, last first.
def chain_flops(module, chain):
    drivers = {}
    for instance in module.instances:
        if SCAN_FLOP.match(instance.cell) and instance.pins.get("QN"):
            drivers[instance.pins["QN"][0]] = (instance, "SI")
        elif BUFFER.match(instance.cell) and instance.pins.get("Y"):
            drivers[instance.pins["Y"][0]] = (instance, "A")
    aliases = {left[0]: right[0] for left, right in module.assigns if len(left) == 1}
    net = aliases.get(f"scan_out[{chain}]", f"scan_out[{chain}]")
    flops = []
    while net in drivers and len(flops) <= len(drivers):
        instance, pin = drivers[net]
        if pin == "SI":
            flops.append(instance)
        net = instance.pins[pin][0]
    return flops


def statement(text, instance):
    name = re.escape(verilog_name(instance.name).rstrip())
    found = re.search(rf"^\s*{re.escape(instance.cell)}\s+{name}\s*\(.*?\);", text, re.S | re.M)
    if not found:
        fail(f"no instance statement for {instance.name}")
    return found


def connection(pin):
    return re.compile(rf"\.{pin}\s*\((.*?)\)(?=\s*[,)])", re.S)


# Replace one pin's connection inside one instance statement, keeping the
# net as it is written, escaped or not.
def reconnect(text, instance, pin, net_text):
    found = statement(text, instance)
    body, count = connection(pin).subn(lambda match: f".{pin}({net_text})", found.group(0), 1)
    if count != 1:
        fail(f"{instance.name} has no pin {pin}")
    return text[:found.start()] + body + text[found.end():]


def pin_text(text, instance, pin):
    match = connection(pin).search(statement(text, instance).group(0))
    if not match:
        fail(f"{instance.name} has no pin {pin}")
    return match.group(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--si-chain", type=int, default=1)
    parser.add_argument("--se-chain", type=int, default=5)
    parser.add_argument("--tie", default="TIELOx1_ASAP7_75t_R")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    modules = read_modules(args.netlist)
    if args.top not in modules:
        fail(f"no module {args.top} in {args.netlist}")
    module = modules[args.top]
    with open(args.netlist) as handle:
        text = handle.read()

    # SCAN INPUT SKIPS A FLOP
    # A flop in the middle of the chain takes its scan input from two stages
    # back, so the flop between hangs off the chain.
    run = chain_flops(module, args.si_chain)
    if len(run) < 3:
        fail(f"chain {args.si_chain} has fewer than three scan flops")
    middle = len(run) // 2
    taker, skipped, source = run[middle - 1], run[middle], run[middle + 1]
    text = reconnect(text, taker, "SI", pin_text(text, source, "QN"))
    print(f"scan break: chain {args.si_chain}, {taker.name} skips {skipped.name}")

    # SCAN ENABLE TIED LOW
    run = chain_flops(module, args.se_chain)
    if len(run) < 2:
        fail(f"chain {args.se_chain} has fewer than two scan flops")
    flop = run[len(run) // 2]
    text = reconnect(text, flop, "SE", "scan_break_tie")
    header = re.search(rf"^module\s+{re.escape(args.top)}\b.*?\);", text, re.S | re.M)
    end = text.index("endmodule", header.end())
    text = (text[:header.end()] + "\n wire scan_break_tie;" + text[header.end():end]
            + f" {args.tie} scan_break_tie_cell (.L(scan_break_tie));\n" + text[end:])
    print(f"scan break: chain {args.se_chain}, {flop.name} has its scan enable tied low")

    with open(args.out, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()

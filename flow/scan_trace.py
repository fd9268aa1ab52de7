import re
from dataclasses import dataclass, field

from scan_netlist import NetlistError

# Cells a chain may pass, by name: data pin in, output pin out
SCAN_FLOP = re.compile(r"^SDF[HL]x\w+_ASAP7_75t_\w+$")
BUFFER = re.compile(r"^(BUF|HB\d)\w*_ASAP7_75t_\w+$")
INVERTER = re.compile(r"^INVx\w+_ASAP7_75t_\w+$")
LATCH = re.compile(r"^DLLx\w+_ASAP7_75t_\w+$")


@dataclass
class Segment:
    flops: list = field(default_factory=list)  # from the output back to the input
    inversions: int = 0
    latches: int = 0
    source: str = None  # input port bit the segment starts at
    error: str = None

    def extend(self, other, prefix):
        self.flops += [f"{prefix}/{name}" for name in other.flops]
        self.inversions += other.inversions
        self.latches += other.latches


class Design:
    def __init__(self, modules, cells):
        self.modules = modules
        self.cells = cells
        self.drivers = {}
        self.segments = {}
        self.scan_flops = {}
        self.names = {}

    def instance(self, module, name):
        if module.name not in self.names:
            self.names[module.name] = {instance.name: instance for instance in module.instances}
        return self.names[module.name].get(name)

    def ports(self, cell):
        definition = self.modules.get(cell) or self.cells.get(cell)
        if definition is None:
            raise NetlistError(f"no definition of cell {cell}")
        return definition

    def driver_map(self, module):
        if module.name in self.drivers:
            return self.drivers[module.name]
        drivers = {}
        for instance in module.instances:
            definition = self.ports(instance.cell)
            for pin, bits in instance.pins.items():
                if pin not in definition.ports:
                    raise NetlistError(f"{instance.cell} has no pin {pin} ({instance.name})")
                if definition.ports[pin][0] != "output":
                    continue
                for pin_bit, net in zip(definition.port_bits(pin), bits):
                    if not net.startswith("1'b"):
                        drivers.setdefault(net, []).append((instance, pin_bit))
        for left, right in module.assigns:
            for net, source in zip(left, right):
                drivers.setdefault(net, []).append(("assign", source))
        self.drivers[module.name] = drivers
        return drivers

    # Every scan flop below a module, by hierarchical name
    def flops(self, module):
        if module.name not in self.scan_flops:
            names = []
            for instance in module.instances:
                if SCAN_FLOP.match(instance.cell):
                    names.append(instance.name)
                elif instance.cell in self.modules:
                    names += [f"{instance.name}/{name}" for name in self.flops(self.modules[instance.cell])]
            self.scan_flops[module.name] = names
        return self.scan_flops[module.name]

    # From a net back to an input port of the module, through scan flops,
    # buffers, inverters, latches and instances of other netlist modules.
    def trace(self, module, net):
        key = (module.name, net)
        if key in self.segments:
            return self.segments[key]
        drivers = self.driver_map(module)
        inputs = {bit for name, (direction, _) in module.ports.items() if direction == "input"
                  for bit in module.port_bits(name)}
        segment = Segment()
        seen = set()
        while True:
            if net in seen:
                segment.error = f"loop at {net}"
                break
            seen.add(net)
            if net in inputs:
                segment.source = net
                break
            found = drivers.get(net, [])
            if len(found) != 1:
                segment.error = f"{net} has {len(found)} drivers"
                break
            instance, pin = found[0]
            if instance == "assign":
                net = pin
                continue
            cell = instance.cell
            if SCAN_FLOP.match(cell) and pin == "QN":
                segment.flops.append(instance.name)
                segment.inversions += 1
                net = instance.pins.get("SI", [None])[0]
            elif BUFFER.match(cell) and pin == "Y":
                net = instance.pins.get("A", [None])[0]
            elif INVERTER.match(cell) and pin == "Y":
                segment.inversions += 1
                net = instance.pins.get("A", [None])[0]
            elif LATCH.match(cell) and pin == "Q":
                segment.latches += 1
                net = instance.pins.get("D", [None])[0]
            elif cell in self.modules:
                inner = self.trace(self.modules[cell], pin)
                segment.extend(inner, instance.name)
                if inner.error:
                    segment.error = f"{instance.name}: {inner.error}"
                    break
                port = inner.source.split("[")[0]
                bits = instance.pins.get(port, [])
                position = self.modules[cell].port_bits(port).index(inner.source)
                net = bits[position] if position < len(bits) else None
            else:
                segment.error = f"{net} is driven by {cell} {instance.name} ({pin})"
                break
            if net is None or net.startswith("1'b"):
                segment.error = f"{instance.name} has its scan input tied or open ({net})"
                break
        self.segments[key] = segment
        return segment


@dataclass
class Chain:
    index: int
    segment: Segment
    strays: int = 0
    errors: list = field(default_factory=list)

    @property
    def length(self):
        return len(self.segment.flops)

    @property
    def parity(self):
        return self.segment.inversions % 2


# Chains from each scan_out bit back to its scan_in bit, and the scan flops
# that no chain passes, each charged to the chain its scan input hangs from.
def trace_chains(design, top_name, count):
    top = design.modules[top_name]
    for port in ("scan_in", "scan_out"):
        if port not in top.ports or len(top.port_bits(port)) != count:
            raise NetlistError(f"{top_name} has no {count}-bit {port}")
    chains = []
    owner = {}
    for index in range(count):
        segment = design.trace(top, f"scan_out[{index}]")
        chain = Chain(index, segment)
        if segment.error:
            chain.errors.append(segment.error)
        elif segment.source != f"scan_in[{index}]":
            chain.errors.append(f"enters at {segment.source}")
        for name in segment.flops:
            if name in owner:
                chain.errors.append(f"{name} is also on chain {owner[name]}")
            owner[name] = index
        chains.append(chain)

    unowned = 0
    for name in design.flops(top):
        if name in owner:
            continue
        chain = stray_owner(design, top, name, owner)
        if chain is None:
            unowned += 1
        else:
            chains[chain].strays += 1
    for chain in chains:
        if chain.strays:
            plural = "s" if chain.strays > 1 else ""
            chain.errors.append(f"{chain.strays} scan flop{plural} off the chain")
    return chains, unowned


def stray_owner(design, top, name, owner):
    module, prefix = top, ""
    path = instance_path(design, top, name)
    for part in path[:-1]:
        prefix += part + "/"
        module = design.modules[design.instance(module, part).cell]
    net = design.instance(module, path[-1]).pins.get("SI", [None])[0]
    if net is None or net.startswith("1'b"):
        return None
    segment = design.trace(module, net)
    for inner in segment.flops:
        if prefix + inner in owner:
            return owner[prefix + inner]
    return None


# Instance names may hold '/', so the path is matched against the hierarchy.
def instance_path(design, top, name):
    if design.instance(top, name):
        return [name]
    for instance in top.instances:
        if instance.cell in design.modules and name.startswith(instance.name + "/"):
            rest = name[len(instance.name) + 1:]
            return [instance.name] + instance_path(design, design.modules[instance.cell], rest)
    raise NetlistError(f"no instance {name}")

import argparse
import gzip
import itertools
import re
import subprocess
import sys
from pathlib import Path

from scan_netlist import read_modules


def fail(message):
    print(f"scan models: {message}", file=sys.stderr)
    sys.exit(1)


def read_text(path):
    opener = gzip.open if str(path).endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


# Cell groups of a Liberty file, cut at each top-level cell.
def liberty_cells(text):
    starts = [match for match in re.finditer(r"^\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)\s*\{", text, re.M)]
    for index, match in enumerate(starts):
        end = starts[index + 1].start() if index + 1 < len(starts) else len(text)
        yield match.group(1), text[match.start():end]


def liberty_expression(text):
    if not re.fullmatch(r"[\w\s()!&|*+^']*", text):
        raise ValueError(f"unsupported Liberty expression '{text}'")
    text = re.sub(r"(\w+)\s*'", r"!\1", text)
    text = text.replace("*", "&").replace("+", "|").replace("!", "~")
    return re.sub(r"(?<=[\w)])\s+(?=[\w(~])", " & ", text).strip()


# STATETABLE CELLS
# Yosys leaves out the clock-gating cells, whose state is a statetable. Each
# is rebuilt as a latch that loads the table's value whenever the table does
# not hold, with its output pin's state_function.
def statetable_model(name, body):
    table = re.search(r"statetable\s*\(\s*\"([^\"]+)\"\s*,\s*\"(\w+)\"\s*\)\s*\{[\s\\]*table\s*:\s*\"(.*?)\"\s*;", body, re.S)
    if not table:
        raise ValueError("no statetable")
    inputs = table.group(1).split()
    state = table.group(2)
    rows = []
    for row in table.group(3).replace("\\", " ").split(","):
        fields = [field.split() for field in row.split(":")]
        if len(fields) != 3 or len(fields[0]) != len(inputs) or len(fields[2]) != 1:
            raise ValueError(f"unparsed table row '{row.strip()}'")
        rows.append((fields[0], fields[2][0]))

    cases = []
    for values in itertools.product("LH", repeat=len(inputs)):
        matches = [result for levels, result in rows
                   if all(level in ("-", value) for level, value in zip(levels, values))]
        if len(matches) != 1 or matches[0] not in ("L", "H", "N"):
            raise ValueError(f"table gives {matches} for {''.join(values)}")
        if matches[0] != "N":
            bits = "".join("1" if value == "H" else "0" for value in values)
            cases.append(f"      {len(inputs)}'b{bits}: {state} = 1'b{1 if matches[0] == 'H' else 0};")

    pins = {}
    for pin, pin_body in re.findall(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{(.*?)(?=\bpin\s*\(|\Z)", body, re.S):
        direction = re.search(r"direction\s*:\s*(\w+)", pin_body)
        if direction and direction.group(1) in ("input", "output"):
            pins[pin] = (direction.group(1), pin_body)
    outputs = [pin for pin, (direction, _) in pins.items() if direction == "output"]
    missing = [pin for pin in inputs if pins.get(pin, ("",))[0] != "input"]
    if missing or not outputs:
        raise ValueError(f"pins do not match the table ({missing or 'no output'})")

    lines = [f"module {name} ("]
    ports = [f"  input  {pin}" for pin, (direction, _) in pins.items() if direction == "input"]
    ports += [f"  output {pin}" for pin in outputs]
    lines.append(",\n".join(ports))
    lines += [");", "", f"  reg {state};", "", "  always_latch begin",
              f"    case ({{{', '.join(inputs)}}})"]
    lines += cases
    lines += ["      default: ;", "    endcase", "  end", ""]
    for pin in outputs:
        function = re.search(r"state_function\s*:\s*\"([^\"]+)\"", pins[pin][1])
        if not function:
            raise ValueError(f"output {pin} has no state_function")
        lines.append(f"  assign {pin} = {liberty_expression(function.group(1))};")
    lines += ["", "endmodule", ""]
    return "\n".join(lines)


# PHYSICAL CELLS
# Taps and fillers have no Liberty view and no signal pin, so an empty module
# stands in for them.
def physical_cells(lef_paths):
    names = set()
    for path in lef_paths:
        text = read_text(path)
        for name, body in re.findall(r"^MACRO\s+(\S+)(.*?)^END\s+\1\s*$", text, re.S | re.M):
            pins = re.findall(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", body, re.S | re.M)
            if all(re.search(r"\bUSE\s+(POWER|GROUND)\b", pin_body) for _, pin_body in pins):
                names.add(name)
    return names


def write_models(liberty, lef, netlist_modules, models, out):
    out = Path(out)
    out.mkdir(parents=True, exist_ok=True)
    for path in liberty + lef + models:
        if not Path(path).is_file():
            fail(f"missing file {path}")

    # Combinational cells, flops and latches
    liberty_file = out / "liberty_cells.v"
    script = f"read_liberty -ignore_miss_func {' '.join(liberty)}; write_verilog -noattr {liberty_file}.body"
    result = subprocess.run(["yosys", "-q", "-p", script], capture_output=True, text=True)
    if result.returncode != 0:
        fail(f"yosys read_liberty failed\n{result.stdout}{result.stderr}")
    body = Path(f"{liberty_file}.body").read_text()
    Path(f"{liberty_file}.body").unlink()
    liberty_file.write_text("// Generated by flow/scan_models.py: yosys read_liberty of the kit's Liberty files.\n" + body)
    modeled = set(re.findall(r"^module\s+(\w+)", body, re.M))

    # Clock gates
    gates = []
    for path in liberty:
        for name, cell in liberty_cells(read_text(path)):
            if name in modeled or "statetable" not in cell:
                continue
            try:
                gates.append(statetable_model(name, cell))
            except ValueError as error:
                fail(f"{name} in {path}: {error}")
            modeled.add(name)
    gate_file = out / "statetable_cells.v"
    gate_file.write_text("// Generated by flow/scan_models.py from the statetables of the kit's Liberty files.\n\n"
                         + "\n".join(gates))

    # Physical cells and the check that every used cell has a model
    defined = set(modeled)
    for path in models:
        defined |= set(read_modules(path, headers_only=True))
    defined |= set(netlist_modules)
    used = {instance.cell for module in netlist_modules.values() for instance in module.instances}
    physical = sorted((used - defined) & physical_cells(lef))
    physical_file = out / "physical_cells.v"
    physical_file.write_text("// Generated by flow/scan_models.py: the kit's cells without signal pins.\n\n"
                             + "".join(f"module {name};\nendmodule\n\n" for name in physical))
    missing = sorted(used - defined - set(physical))
    if missing:
        fail(f"no model for {len(missing)} cells: {' '.join(missing)}")

    files = [path.resolve() for path in [liberty_file, gate_file, physical_file] + [Path(model) for model in models]]
    (out / "models.f").write_text("".join(f"{path}\n" for path in files))
    print(f"scan models: {len(modeled)} cells from Liberty ({len(gates)} from statetables), "
          f"{len(physical)} physical, {len(used)} used")
    return [str(path) for path in files]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--netlist", nargs="+", required=True)
    parser.add_argument("--model", nargs="*", default=[])
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    netlist_modules = {}
    for path in args.netlist:
        if not Path(path).is_file():
            fail(f"missing file {path}")
        netlist_modules.update(read_modules(path))
    write_models(args.liberty, args.lef, netlist_modules, args.model, args.out)


if __name__ == "__main__":
    main()

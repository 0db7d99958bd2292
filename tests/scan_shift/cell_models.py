#!/usr/bin/env python3
"""usage: cell_models.py NETLIST... OUT_DIR LIBERTY...

The first netlist holds the top. Modules that one of the netlists defines (hardened blocks) are
not modelled, and their clock gates are forced through the instance path."""
import gzip
import re
import sys
from pathlib import Path

INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$\[\]]*)\s*\((.*)$")
FUNCTION_TEXT = re.compile(r"^[A-Za-z0-9_ ()!*+&|^]+$")

MACROS = {"fakeram_256x64"}

# the clock pin of a hardened block, whose gate at the level above the top scan shift simulation checks
BLOCK_CLOCK_PIN = "clk_core"

SEQUENTIAL = [
    (re.compile(r"^SDFHx\d+_ASAP7_75t_(L|SL|R)$"), ["CLK", "D", "SE", "SI", "QN"], """\
module {name} (CLK, D, SE, SI, QN);
  input CLK;
  input D;
  input SE;
  input SI;
  output QN;
  reg state;
  always @(posedge CLK) state <= SE ? SI : D;
  assign QN = ~state;
endmodule
"""),
    (re.compile(r"^DFFHQNx\d+_ASAP7_75t_(L|SL|R)$"), ["CLK", "D", "QN"], """\
module {name} (CLK, D, QN);
  input CLK;
  input D;
  output QN;
  reg state;
  always @(posedge CLK) state <= D;
  assign QN = ~state;
endmodule
"""),
    # enable is a separate net so that a testbench can force it without forcing the
    # net that drives ENA outside the cell
    (re.compile(r"^ICGx\w+_ASAP7_75t_(L|SL|R)$"), ["CLK", "ENA", "SE", "GCLK"], """\
module {name} (CLK, ENA, SE, GCLK);
  input CLK;
  input ENA;
  input SE;
  output GCLK;
  wire enable;
  reg open;
  assign enable = ENA;
  always @(CLK or enable or SE) if (!CLK) open = enable | SE;
  assign GCLK = CLK & open;
endmodule
"""),
]


def read_modules(netlist, modules):
    module = None
    in_module_header = False
    with open(netlist) as text:
        for line in text:
            if line.startswith("module "):
                module = {"cells": {}, "gates": [], "children": [], "header": line}
                modules[line.split()[1].split("(")[0]] = module
                in_module_header = not line.rstrip().endswith(";")
                continue
            if in_module_header:
                module["header"] += line
                in_module_header = not line.rstrip().endswith(";")
                continue
            match = INSTANCE.match(line)
            if module is None or not match or match.group(1) in ("input", "output", "inout", "wire", "assign",
                                                                   "module"):
                continue
            cell, instance, rest = match.groups()
            connected = not rest.lstrip().startswith(")")
            module["cells"][cell] = module["cells"].get(cell, False) or connected
            module["children"].append((cell, instance))
            if cell.startswith("ICG"):
                module["gates"].append(instance)
    return modules


def hierarchical(path, instance):
    # an escaped name ends at white space, so it needs one before the next dot
    return f"{path}.{instance} " if instance.startswith("\\") else f"{path}.{instance}"


def gate_paths(modules, name, path):
    module = modules[name]
    paths = [hierarchical(path, instance) for instance in module["gates"]]
    for cell, instance in module["children"]:
        if cell in modules:
            paths += gate_paths(modules, cell, hierarchical(path, instance))
    return paths


def block_clocks(modules, name, path):
    clocks = []
    for cell, instance in modules[name]["children"]:
        if cell in modules:
            if not re.search(rf"\b{BLOCK_CLOCK_PIN}\b", modules[cell]["header"]):
                raise ValueError(f"hardened block {cell} has no port {BLOCK_CLOCK_PIN}")
            clocks.append(f"{hierarchical(path, instance)}.{BLOCK_CLOCK_PIN}")
            clocks += block_clocks(modules, cell, hierarchical(path, instance))
    return clocks


def read_liberty(paths, wanted):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = None
        pin = None
        with opener(path, "rt") as text:
            for line in text:
                line = line.strip()
                match = re.match(r"cell\s*\(\s*\"?([^\")]+)\"?\s*\)", line)
                if match:
                    name = match.group(1)
                    cell = name if name in wanted and name not in cells else None
                    if cell:
                        cells[cell] = {}
                    pin = None
                    continue
                if cell is None:
                    continue
                match = re.match(r"pin\s*\(\s*\"?([^\")]+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    cells[cell].setdefault(pin, {})
                    continue
                if pin is None:
                    continue
                match = re.match(r"(direction|function)\s*:\s*\"?([^\";]+)\"?\s*;", line)
                if match:
                    cells[cell][pin].setdefault(match.group(1), match.group(2).strip())
    return cells


def verilog_expression(function):
    if not FUNCTION_TEXT.match(function):
        raise ValueError(f"unsupported Liberty function {function!r}")
    text = function.replace("!", "~").replace("*", "&").replace("+", "|")
    text = re.sub(r"(?<![A-Za-z0-9_])([01])(?![A-Za-z0-9_])", r"1'b\1", text)
    # Liberty also reads a space between two operands as AND
    text = re.sub(r"([A-Za-z0-9_)])\s+(?=[A-Za-z0-9_~(])", r"\1 & ", text)
    return text


def combinational_model(name, pins):
    inputs = [pin for pin, data in pins.items() if data.get("direction") == "input"]
    outputs = [pin for pin, data in pins.items() if data.get("direction") == "output"]
    if not outputs:
        raise ValueError(f"{name} has no output pin")
    lines = [f"module {name} ({', '.join(outputs + inputs)});"]
    lines += [f"  input {pin};" for pin in inputs]
    lines += [f"  output {pin};" for pin in outputs]
    for pin in outputs:
        function = pins[pin].get("function")
        if function is None:
            raise ValueError(f"{name}/{pin} has no function")
        lines.append(f"  assign {pin} = {verilog_expression(function)};")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def main():
    arguments = sys.argv[1:]
    netlists = []
    while arguments and arguments[0].endswith(".v"):
        netlists.append(arguments.pop(0))
    if not netlists or len(arguments) < 2:
        sys.exit(__doc__)
    out_dir, liberty = Path(arguments[0]), arguments[1:]
    modules = {}
    for netlist in netlists:
        read_modules(netlist, modules)
    if not modules:
        sys.exit(f"no module in {' '.join(netlists)}")
    top = next(iter(modules))
    types = {}
    for module in modules.values():
        for cell, connected in module["cells"].items():
            if cell not in modules:
                types[cell] = types.get(cell, False) or connected
    cells = read_liberty(liberty, set(types))

    models = []
    problems = []
    counts = {"liberty": 0, "hand": 0, "physical": 0}
    for name in sorted(types):
        if name in MACROS:
            continue
        hand = [entry for entry in SEQUENTIAL if entry[0].match(name)]
        try:
            if hand:
                _, ports, template = hand[0]
                liberty_pins = sorted(pin for pin, data in cells.get(name, {}).items()
                                      if data.get("direction") in ("input", "output"))
                if liberty_pins != sorted(ports):
                    raise ValueError(f"{name}: Liberty pins {liberty_pins} differ from the model's {sorted(ports)}")
                models.append(template.format(name=name))
                counts["hand"] += 1
            elif name in cells:
                models.append(combinational_model(name, cells[name]))
                counts["liberty"] += 1
            elif not types[name]:
                models.append(f"module {name} ();\nendmodule\n")
                counts["physical"] += 1
            else:
                raise ValueError(f"{name} is in no Liberty file given")
        except ValueError as error:
            problems.append(str(error))

    if problems:
        sys.exit("\n".join(problems))

    out_dir.mkdir(parents=True, exist_ok=True)
    # the cells have no delays, and the time unit only matches the benches'
    (out_dir / "cells.v").write_text("`timescale 1ns/1ps\n" + "".join(models))
    gates = gate_paths(modules, top, "dut")
    if not gates:
        sys.exit(f"no clock gate found in {' '.join(netlists)}")
    forces = [f"force {path}.enable = 1'b0;\n" for path in gates]
    (out_dir / "clock_gates.svh").write_text("".join(forces))

    # clock pins of the hardened blocks, which must stop with every functional enable at 0
    try:
        clocks = block_clocks(modules, top, "dut")
    except ValueError as error:
        sys.exit(str(error))
    lines = [f"localparam int BLOCK_CLOCKS = {len(clocks)};\n", f"wire [{max(len(clocks), 1) - 1}:0] block_clock;\n"]
    lines += [f"assign block_clock[{index}] = {path};\n" for index, path in enumerate(clocks)]
    (out_dir / "block_clocks.svh").write_text("".join(lines))

    own = {name: len(module["gates"]) for name, module in modules.items() if module["gates"]}
    print(f"models: {counts['liberty']} from Liberty, {counts['hand']} by hand, {counts['physical']} without pins; "
          f"clock gates: {len(gates)} forced ({', '.join(f'{count} in module {name}' for name, count in own.items())}); "
          f"hardened block clock pins: {len(clocks)}")


if __name__ == "__main__":
    main()

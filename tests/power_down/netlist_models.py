#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "scan_shift"))
import cell_models  # noqa: E402

KIT_CELL = re.compile(r"^\s*(\w+_ASAP7_75t_\w+)\s+\w+\s*\(", re.M)
POWER_UPS = 2


def kit_cells(netlist, rtl_files):
    modules = cell_models.read_modules(netlist, {})
    if not modules:
        sys.exit(f"no module in {netlist}")
    types = {}
    for module in modules.values():
        for cell, connected in module["cells"].items():
            if cell not in modules:
                types[cell] = types.get(cell, False) or connected
    for name in rtl_files:
        for cell in KIT_CELL.findall(Path(name).read_text()):
            types[cell] = True
    return types


def write_cells(types, liberty, out_dir, blocks):
    cells = cell_models.read_liberty(liberty, set(types))
    models = []
    problems = []
    for name in sorted(types):
        if name in cell_models.MACROS or name in blocks:
            continue
        hand = [entry for entry in cell_models.SEQUENTIAL if entry[0].match(name)]
        try:
            if hand:
                _, ports, template = hand[0]
                pins = sorted(pin for pin, data in cells.get(name, {}).items()
                              if data.get("direction") in ("input", "output"))
                if pins != sorted(ports):
                    raise ValueError(f"{name}: Liberty pins {pins} differ from the model's {sorted(ports)}")
                models.append(template.format(name=name))
            elif name in cells:
                models.append(cell_models.combinational_model(name, cells[name]))
            elif not types[name]:
                models.append(f"module {name} ();\nendmodule\n")
            else:
                raise ValueError(f"{name} is in no Liberty file given")
        except ValueError as error:
            problems.append(str(error))
    if problems:
        sys.exit("\n".join(problems))
    (out_dir / "cells.v").write_text("`timescale 1ns/1ps\n" + "".join(models))
    return len(models)


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", "", text)


def closing(text, start):
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "(":
            depth += 1
        elif text[index] == ")":
            depth -= 1
            if depth == 0:
                return index
    sys.exit("unbalanced parentheses in the lane's module header")


def lane_header(text, name):
    match = re.search(rf"\bmodule\s+{name}\b\s*", text)
    if not match:
        sys.exit(f"no module {name} in the lane RTL")
    position = match.end()
    parameters = ""
    if text[position] == "#":
        open_at = text.index("(", position)
        end = closing(text, open_at)
        parameters = text[open_at + 1:end]
        position = end + 1
    open_at = text.index("(", position)
    end = closing(text, open_at)
    return parameters, text[open_at + 1:end]


def parse_ports(port_text):
    ports = []
    direction = None
    kind = None
    for item in strip_comments(port_text).split(","):
        item = " ".join(item.split())
        if not item:
            continue
        match = re.match(r"^(input|output|inout)\s+(.*?)\s*(\w+)$", item)
        if match:
            direction, kind, name = match.groups()
        elif re.match(r"^\w+$", item) and direction:
            name = item
        else:
            sys.exit(f"lane port not understood: '{item}'")
        if direction == "inout":
            sys.exit(f"lane port {name} is an inout, which the model cannot switch off")
        ports.append((direction, kind or "logic", name))
    if not ports:
        sys.exit("the lane has no ports")
    return ports


def parse_parameters(parameter_text):
    return re.findall(r"\bparameter\s+(?:\w+\s+)?(?:\[[^\]]*\]\s*)?(\w+)\s*=", strip_comments(parameter_text))


def lane_model(lane_rtl):
    text = Path(lane_rtl).read_text()
    parameter_text, port_text = lane_header(text, "upl_lane")
    ports = parse_ports(port_text)
    parameters = parse_parameters(parameter_text)
    renamed, count = re.subn(r"\bmodule\s+upl_lane\b", "module upl_lane_powered", text)
    if count != 1:
        sys.exit(f"{lane_rtl}: 'module upl_lane' found {count} times")

    outputs = [port for port in ports if port[0] == "output"]
    lines = [renamed.rstrip(), ""]
    header = f"module upl_lane #({parameter_text}) ({port_text});" if parameter_text else \
        f"module upl_lane ({port_text});"
    lines += [header, ""]
    lines.append(f"  localparam int POWER_UPS = {POWER_UPS};")
    lines.append("")
    lines.append("  int unsigned          live;")
    lines.append("  logic [POWER_UPS-1:0] powered;")
    for _, kind, name in outputs:
        lines.append(f"  {kind} {name}_of [POWER_UPS];")
    lines.append("")
    lines.append("  initial begin")
    lines.append("    live = 0;")
    lines.append("    upl_vddl::lane_models++;")
    lines.append("  end")
    lines.append("")
    lines.append("  // each power-up brings in an instance that was never clocked, so the lane returns")
    lines.append("  // with every register and SRAM word unknown, as after a real loss of VDDL")
    lines.append("  always @(upl_vddl::vddl_on) begin")
    lines.append("    if (!upl_vddl::vddl_on) begin")
    lines.append("      live++;")
    lines.append("    end else if (live >= POWER_UPS) begin")
    lines.append("      $error(\"%m: VDDL switched on again after the model's last power-up (%0d)\", POWER_UPS);")
    lines.append("    end else begin")
    lines.append("      upl_vddl::lane_power_ups++;")
    lines.append("    end")
    lines.append("  end")
    lines.append("")
    lines.append("  for (genvar i = 0; i < POWER_UPS; i++) begin : g_power_up")
    lines.append("    assign powered[i] = upl_vddl::vddl_on && live == i;")
    lines.append("")
    lines.append("    // inputs held at 0 keep an unpowered instance from ever being clocked")
    overrides = "".join(f"\n      .{name} ({name})," for name in parameters).rstrip(",")
    lines.append(f"    upl_lane_powered #({overrides}\n    ) u_lane (" if parameters else "    upl_lane_powered u_lane (")
    connections = []
    for direction, _, name in ports:
        if direction == "input":
            connections.append(f"      .{name} (powered[i] ? {name} : '0)")
        else:
            connections.append(f"      .{name} ({name}_of[i])")
    lines.append(",\n".join(connections))
    lines.append("    );")
    lines.append("  end")
    lines.append("")
    for _, _, name in outputs:
        lines.append(f"  assign {name} = |powered ? {name}_of[live] : 'x;")
    lines.append("")
    lines.append("endmodule")
    return "\n".join(lines) + "\n", ports


def check_connections(netlist, ports):
    names = {name for _, _, name in ports}
    instances = 0
    for statement in Path(netlist).read_text().split(";"):
        match = re.match(r"^\s*upl_lane\s+(\\\S+|\w+)\s*\(", statement)
        if not match:
            continue
        instances += 1
        connected = set(re.findall(r"\.(\w+)\s*\(", statement[match.end():]))
        if connected != names:
            sys.exit(f"{match.group(1)} in {netlist} and the lane RTL differ: only in the netlist "
                     f"{sorted(connected - names)}, only in the RTL {sorted(names - connected)}")
    if instances == 0:
        sys.exit(f"{netlist} holds no upl_lane")
    return instances


def main():
    parser = argparse.ArgumentParser(description="kit cell models of the top's netlist and the lane model")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lane", required=True)
    parser.add_argument("--rtl", nargs="*", default=[])
    parser.add_argument("--out", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    arguments = parser.parse_args()

    out_dir = Path(arguments.out)
    out_dir.mkdir(parents=True, exist_ok=True)
    model, ports = lane_model(arguments.lane)
    (out_dir / "upl_lane_model.sv").write_text(model)
    lanes = check_connections(arguments.netlist, ports)
    types = kit_cells(arguments.netlist, arguments.rtl + [arguments.lane])
    count = write_cells(types, arguments.liberty, out_dir, {"upl_lane"})
    inputs = sum(1 for port in ports if port[0] == "input")
    print(f"cell models: {count}; lanes: {lanes}; lane model: {inputs} inputs, {len(ports) - inputs} outputs, "
          f"{POWER_UPS} power-ups")


if __name__ == "__main__":
    main()

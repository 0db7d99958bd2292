#!/usr/bin/env python3
"""usage: check_views_lef.py LEVEL ABSTRACT.lef INTERFACE.rst SECTION TECH.lef LIMITS.toml SUPPLY_LAYER NET:USE.."""
import re
import sys
import tomllib
from collections import Counter, defaultdict

DIRECTIONS = {"in": "INPUT", "out": "OUTPUT"}
CROSSING = {"north": "VERTICAL", "south": "VERTICAL", "east": "HORIZONTAL", "west": "HORIZONTAL"}
EPSILON = 1e-6


class Report:
    def __init__(self):
        self.faults = 0

    def fault(self, message):
        print(f"LEF-FAULT: {message}")
        self.faults += 1


def list_table(path, section):
    """Rows of the first list-table under a section title, each a list of cell texts."""
    lines = open(path).read().split("\n")
    if section not in lines:
        sys.exit(f"LEF check FAIL: no section '{section}' in {path}")
    at = lines.index(section) + 2
    while at < len(lines) and not lines[at].startswith(".. list-table::"):
        if re.fullmatch(r"-{3,}", lines[at]):
            break
        at += 1
    if at == len(lines) or not lines[at].startswith(".. list-table::"):
        sys.exit(f"LEF check FAIL: no table under '{section}' in {path}")
    rows = []
    for line in lines[at + 1:]:
        if line.startswith("   * - "):
            rows.append([line[7:].strip()])
        elif line.startswith("     - ") or line == "     -":
            rows[-1].append(line[7:].strip())
        elif line.startswith("       ") and rows:
            rows[-1][-1] += " " + line.strip()
        elif line.startswith("   :") or line == "":
            continue
        else:
            break
    return rows


def expand(name):
    match = re.fullmatch(r"(\w+)\[(\d+):(\d+)\]", name)
    if not match:
        return name, [name]
    base, high, low = match.group(1), int(match.group(2)), int(match.group(3))
    return base, [f"{base}[{bit}]" for bit in range(min(high, low), max(high, low) + 1)]


def per_name(cell, count, what, row):
    values = [value.strip() for value in cell.split(",")]
    if len(values) == 1:
        return values * count
    if len(values) != count:
        sys.exit(f"LEF check FAIL: row '{row}' names {count} ports and {len(values)} values of {what}")
    return values


def interface_ports(path, section):
    rows = list_table(path, section)
    header = [cell.lower() for cell in rows[0]]
    for column in ("port", "dir", "side", "layer"):
        if column not in header:
            sys.exit(f"LEF check FAIL: the table under '{section}' has no column '{column}'")
    ports = {}
    buses = {}
    for row in rows[1:]:
        cells = dict(zip(header, row))
        names = re.findall(r"``([^`]+)``", cells["port"])
        if not names:
            sys.exit(f"LEF check FAIL: no port name in row '{cells['port']}'")
        directions = per_name(cells["dir"], len(names), "dir", cells["port"])
        sides = per_name(cells["side"], len(names), "side", cells["port"])
        layers = per_name(cells["layer"], len(names), "layer", cells["port"])
        for name, direction, side, layer in zip(names, directions, sides, layers):
            if direction not in DIRECTIONS or side not in CROSSING:
                sys.exit(f"LEF check FAIL: port {name} has dir '{direction}' and side '{side}'")
            base, bits = expand(name)
            buses[base] = len(bits)
            for bit in bits:
                ports[bit] = (DIRECTIONS[direction], side, layer)
    return ports, buses


def technology(path):
    layers = []
    directions = {}
    name = None
    for line in open(path):
        words = line.split()
        if words[:1] == ["LAYER"] and len(words) == 2:
            name = words[1]
        elif name and words[:2] == ["TYPE", "ROUTING"] and name not in layers:
            layers.append(name)
        elif name and words[:1] == ["DIRECTION"] and name in layers:
            directions[name] = words[1]
        elif words[:2] == ["END", name]:
            name = None
    return layers, directions


def read_abstract(path, report):
    macro = None
    size = None
    pins = {}
    obstructions = defaultdict(list)
    pin = None
    in_obs = False
    layer = None
    for number, line in enumerate(open(path), 1):
        words = line.replace(";", " ").split()
        if not words or words[0].startswith("#"):
            continue
        key = words[0]
        if key == "MACRO":
            if macro:
                report.fault(f"{path} holds more than one macro ({macro}, {words[1]})")
            macro = words[1]
        elif key == "SIZE":
            size = (float(words[1]), float(words[3]))
        elif key == "PIN":
            pin = {"name": words[1], "direction": None, "use": "SIGNAL", "shapes": []}
            pins[words[1]] = pin
        elif key == "OBS":
            in_obs = True
        elif key == "LAYER" and (pin or in_obs):
            layer = words[1]
        elif key == "RECT" and (pin or in_obs):
            rect = tuple(float(word) for word in words[1:5])
            if pin:
                pin["shapes"].append((layer, rect))
            else:
                obstructions[layer].append(rect)
        elif key == "DIRECTION" and pin:
            pin["direction"] = words[1]
        elif key == "USE" and pin:
            pin["use"] = words[1]
        elif key == "END":
            if pin and words[1:2] == [pin["name"]]:
                pin = None
            elif in_obs and len(words) == 1:
                in_obs = False
        elif key in ("PORT", "SHAPE", "CLASS", "FOREIGN", "ORIGIN", "SYMMETRY", "SITE", "VERSION", "BUSBITCHARS",
                     "DIVIDERCHAR", "UNITS", "DATABASE"):
            continue
        else:
            report.fault(f"{path} line {number} is not understood: {line.strip()}")
    return macro, size, pins, obstructions


def edges(rect, size):
    x0, y0, x1, y1 = rect
    width, height = size
    touched = set()
    if abs(y1 - height) < EPSILON:
        touched.add("north")
    if abs(y0) < EPSILON:
        touched.add("south")
    if abs(x0) < EPSILON:
        touched.add("west")
    if abs(x1 - width) < EPSILON:
        touched.add("east")
    return touched


def covered(rects, size):
    """Share of the outline that the union of the rectangles covers."""
    width, height = size
    clipped = [(max(x0, 0), max(y0, 0), min(x1, width), min(y1, height)) for x0, y0, x1, y1 in rects]
    clipped = [r for r in clipped if r[2] > r[0] and r[3] > r[1]]
    xs = sorted({value for r in clipped for value in (r[0], r[2])})
    area = 0.0
    for left, right in zip(xs, xs[1:]):
        spans = sorted((r[1], r[3]) for r in clipped if r[0] <= left and r[2] >= right)
        length = 0.0
        top = None
        for low, high in spans:
            if top is None or low > top:
                length += high - low
                top = high
            elif high > top:
                length += high - top
                top = high
        area += length * (right - left)
    return area / (width * height)


def main():
    if len(sys.argv) < 9:
        sys.exit(__doc__)
    level, lef, interface, section, tech, limits, supply_layer = sys.argv[1:8]
    supplies = dict(item.split(":") for item in sys.argv[8:])
    report = Report()

    routing, directions = technology(tech)
    with open(limits, "rb") as file:
        top_layer = tomllib.load(file)["routing"]["top_layer"]
    routed = routing[:routing.index(top_layer) + 1]
    ports, buses = interface_ports(interface, section)
    macro, size, pins, obstructions = read_abstract(lef, report)
    if macro != level or size is None:
        print(f"LEF check FAIL: {lef} holds macro {macro} of size {size}, not {level}")
        sys.exit(1)
    print(f"lef: {level} {size[0]} x {size[1]} um, {len(pins)} pins; interface section '{section}', "
          f"{len(ports)} port bits in {len(buses)} names; routed layers {routed[0]} to {routed[-1]}")

    # signal pins against the table
    signals = {name: pin for name, pin in pins.items() if pin["use"] not in ("POWER", "GROUND")}
    for name in sorted(set(ports) - set(signals)):
        report.fault(f"{name} is in the interface but has no pin")
    for name in sorted(set(signals) - set(ports)):
        report.fault(f"pin {name} is not in the interface")
    lef_buses = Counter(re.sub(r"\[\d+\]$", "", name) for name in signals)
    for base, width in sorted(buses.items()):
        if base in lef_buses and lef_buses[base] != width:
            report.fault(f"{base} has {lef_buses[base]} bits, the interface {width}")

    tally = Counter()
    for name, (direction, side, layer) in sorted(ports.items()):
        pin = signals.get(name)
        if not pin:
            continue
        if pin["direction"] != direction:
            report.fault(f"{name} is {pin['direction']}, the interface gives {direction}")
        if not pin["shapes"]:
            report.fault(f"{name} has no shape")
            continue
        for shape_layer, rect in pin["shapes"]:
            if shape_layer != layer:
                report.fault(f"{name} has a shape on {shape_layer}, the interface gives {layer}")
            touched = edges(rect, size)
            if not touched:
                report.fault(f"{name} lies inside the outline at {rect}, on no edge")
            elif touched != {side}:
                report.fault(f"{name} is on the {' and '.join(sorted(touched))} edge, the interface gives {side}")
            elif shape_layer not in routed:
                report.fault(f"{name} is on {shape_layer}, above the routed layers")
            elif directions.get(shape_layer) != CROSSING[side]:
                report.fault(f"{name} on {shape_layer} cannot be entered across the {side} edge")
        tally[(direction, side, layer)] += 1
    for (direction, side, layer), count in sorted(tally.items()):
        print(f"lef: {count} {direction.lower()} pins on the {side} edge on {layer}")

    # obstructions: whole outline on every routed layer, nothing above the supply pins
    for layer in routed:
        share = covered(obstructions.get(layer, []), size)
        if share < 1 - EPSILON:
            report.fault(f"OBS on {layer} covers {100 * share:.1f}% of the outline")
    above = routing[routing.index(supply_layer) + 1:]
    for layer in above:
        if obstructions.get(layer):
            report.fault(f"OBS on {layer} covers the supply pins on {supply_layer}")
    obstructed = [layer for layer in routing if covered(obstructions.get(layer, []), size) > 1 - EPSILON]
    print(f"lef: OBS covers the whole outline on {', '.join(obstructed) or 'no layer'}")

    # supply pins on the grid's pin layer
    found = {name: pin for name, pin in pins.items() if pin["use"] in ("POWER", "GROUND")}
    for name in sorted(set(found) - set(supplies)):
        report.fault(f"supply pin {name} is not a supply of {level}")
    for name, use in supplies.items():
        pin = found.get(name)
        if not pin:
            report.fault(f"supply {name} has no {use} pin")
            continue
        if pin["use"] != use:
            report.fault(f"supply pin {name} is USE {pin['use']}, not {use}")
        layers = sorted({layer for layer, _ in pin["shapes"]})
        if layers != [supply_layer]:
            report.fault(f"supply pin {name} is on {', '.join(layers) or 'no layer'}, the grid gives {supply_layer}")
        print(f"lef: supply {name} USE {pin['use']}, {len(pin['shapes'])} shapes on {', '.join(layers)}")

    if report.faults:
        print(f"LEF check FAIL: {report.faults} faults in {lef}")
        sys.exit(1)
    print(f"LEF check PASS: {lef}")


if __name__ == "__main__":
    main()

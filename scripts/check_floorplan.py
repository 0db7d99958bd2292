#!/usr/bin/env python3
"""usage: check_floorplan.py PLACED.def SETTINGS.mk"""
import os
import re
import sys
from collections import defaultdict

SRAM = "fakeram_256x64"
SOUTH_PORTS = re.compile(r"^gb_(valid|data\[\d+\])$")
PIN_LAYERS = {"M4", "M5"}
LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]
# the lane's utilization (Specification, Floorplan); the flow's setting must be it, and the placed
# lane must come within the tolerance of it
REQUIRED_UTILIZATION = 53.0
UTILIZATION_TOLERANCE = 2.0
# buffers and inverters that a chain may pass between two of its cells: a chain that rides on a
# functional net reaches its next SI through that net's repair tree, which in the top's early layout
# of release 2.4 took 9 levels from the core reset synchronizer to chain 1's next flip-flop
BUFFER_DEPTH = 16
CHANNEL_TOLERANCE = 0.5
LEFS = ["asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_SL_1x_220121a.lef", "fakeram_256x64.lef"]
ORIENTATIONS = {"N": "R0", "S": "R180", "FN": "MY", "FS": "MX", "W": "R90", "E": "R270", "FW": "MX90", "FE": "MY90"}


def read_settings(path):
    settings = {}
    for line in open(path):
        match = re.match(r"^(?:export\s+)?(\w+)\s*=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


def read_lefs():
    lef_dir = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
    sizes, pin_x = {}, defaultdict(list)
    for name in LEFS:
        macro = pin = None
        for line in open(os.path.join(lef_dir, name)):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro, pin = words[1], None
            elif words[0] == "SIZE" and macro:
                sizes[macro] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "USE" and pin and words[1].rstrip(";") in ("POWER", "GROUND"):
                pin = None
            elif words[0] == "RECT" and pin and macro == SRAM:
                pin_x[macro].append((float(words[1]) + float(words[3])) / 2)
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    return sizes, pin_x


def read_def(path):
    text = open(path).read()
    design = {"units": int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))}
    box = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    design["die"] = [int(v) for v in box.groups()]
    design["rows"] = []
    for match in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y, count, _, step, _ = (int(v) for v in match.groups())
        design["rows"].append((x, y, x + count * step))
    design["components"] = {}
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    for entry in section.group(1).split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", entry, re.S)
        if match:
            name, master, _, x, y, orient = match.groups()
            design["components"][name] = (master, int(x), int(y), orient)
        elif entry.strip():
            name = entry.split()[1]
            design["components"][name] = (entry.split()[2], None, None, None)
    design["pins"] = {}
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S)
    for entry in re.split(r"\n\s*-\s+", "\n" + section.group(1)):
        words = entry.split()
        if not words:
            continue
        layers = re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
        place = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \)", entry)
        special = "+ SPECIAL" in entry
        design["pins"][words[0]] = {
            "layers": [layer[0] for layer in layers],
            "place": (int(place.group(2)), int(place.group(3))) if place else None,
            "special": special,
        }
    design["nets"] = {}
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)
    for entry in section.group(1).split(";"):
        match = re.match(r"\s*-\s+(\S+)(.*)", entry, re.S)
        if not match:
            continue
        name, body = match.groups()
        connections = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", body.split("+ ROUTED")[0])
        routed = re.findall(r"(?:ROUTED|NEW)\s+(M\d+|Pad)", body)
        design["nets"][name] = {"connections": connections, "layers": routed}
    design["special_layers"] = defaultdict(set)
    section = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.M | re.S)
    for entry in section.group(1).split(";") if section else []:
        match = re.match(r"\s*-\s+(\S+)(.*)", entry, re.S)
        if match:
            design["special_layers"][match.group(1)].update(re.findall(r"(?:ROUTED|NEW)\s+(M\d+|Pad)\s+\d+", match.group(2)))
    return design


class Report:
    def __init__(self):
        self.failures = 0

    def check(self, name, ok, detail):
        print(f"{'PASS' if ok else 'FAIL'}  {name:14} {detail}")
        if not ok:
            self.failures += 1


def check_utilization(report, design, sizes, settings):
    units = design["units"]
    rows = design["rows"]
    x0, y0 = min(r[0] for r in rows), min(r[1] for r in rows)
    x1, y1 = max(r[2] for r in rows), max(r[1] for r in rows) + round(0.27 * units)
    core_area = (x1 - x0) * (y1 - y0) / units ** 2
    used = sum(sizes[master][0] * sizes[master][1] for master, *_ in design["components"].values() if master in sizes)
    utilization = 100 * used / core_area
    setting = float(settings["CORE_UTILIZATION"])
    problems = []
    if setting != REQUIRED_UTILIZATION:
        problems.append(f"the flow's CORE_UTILIZATION is {setting:g}%, not the required {REQUIRED_UTILIZATION:.0f}%")
    if abs(utilization - REQUIRED_UTILIZATION) > UTILIZATION_TOLERANCE:
        problems.append(f"placed {utilization:.1f}% of {core_area:.0f} um2, not {REQUIRED_UTILIZATION:.0f}% +- {UTILIZATION_TOLERANCE:.0f}")
    report.check("utilization", not problems,
                 f"{utilization:.1f}% of {core_area:.0f} um2, setting {setting:g}%, required "
                 f"{REQUIRED_UTILIZATION:.0f}% +- {UTILIZATION_TOLERANCE:.0f}" if not problems else "; ".join(problems))


def macro_boxes(design, sizes):
    boxes = {}
    for name, (master, x, y, orient) in design["components"].items():
        if master == SRAM:
            width, height = sizes[master]
            if orient in ("W", "E", "FW", "FE"):
                width, height = height, width
            units = design["units"]
            boxes[name] = (x / units, y / units, x / units + width, y / units + height, orient)
    return boxes


def check_keepouts(report, design, sizes, settings, boxes):
    halo = float(settings["MACRO_HALO"])
    units = design["units"]
    inside = []
    for name, (master, x, y, _) in design["components"].items():
        if master == SRAM or master not in sizes or x is None:
            continue
        width, height = sizes[master]
        cx0, cy0 = x / units, y / units
        for macro, (mx0, my0, mx1, my1, _) in boxes.items():
            if cx0 < mx1 + halo and mx0 - halo < cx0 + width and cy0 < my1 + halo and my0 - halo < cy0 + height:
                inside.append(f"{name} by {macro}")
    report.check("keep-outs", not inside,
                 f"no cell within {halo} um of an SRAM" if not inside else f"{len(inside)} cells inside a halo: {', '.join(inside[:3])}")


def check_macros(report, design, sizes, pin_x, settings, boxes):
    problems = []
    if len(boxes) != 4:
        problems.append(f"{len(boxes)} SRAMs, not 4")
    ordered = sorted(boxes.items(), key=lambda item: item[1][0])
    core_top = max(r[1] for r in design["rows"]) / design["units"] + 0.27
    width = sizes[SRAM][0]
    # pin side of the master: west if the pins lie in its west half
    master_side = "west" if sum(pin_x[SRAM]) / len(pin_x[SRAM]) < width / 2 else "east"
    flipped = {"west": "east", "east": "west"}
    sides = []
    for name, (x0, y0, x1, y1, orient) in ordered:
        if orient not in ("N", "FN"):
            problems.append(f"{name} is {ORIENTATIONS.get(orient, orient)}")
        sides.append(master_side if orient == "N" else flipped[master_side])
        if core_top - y1 > 0.6:
            problems.append(f"{name} is {core_top - y1:.2f} um below the north edge")
    if len({box[1] for _, box in ordered}) > 1:
        problems.append("SRAMs are not in one row")
    channel = float(settings["MACRO_CHANNEL"])
    for pair in range(0, min(len(ordered), 4), 2):
        (west, west_box), (east, east_box) = ordered[pair], ordered[pair + 1]
        if (sides[pair], sides[pair + 1]) != ("east", "west"):
            problems.append(f"pins of {west} ({sides[pair]}) and {east} ({sides[pair + 1]}) do not face each other")
        gap = east_box[0] - west_box[2]
        if abs(gap - channel) > CHANNEL_TOLERANCE:
            problems.append(f"channel between {west} and {east} is {gap:.2f} um, not {channel}")
    report.check("macros", not problems,
                 "two mirrored pairs on the north edge, pins facing their channels" if not problems else "; ".join(problems))


def check_pins(report, design):
    die_top = design["die"][3]
    die_bottom = design["die"][1]
    wrong = []
    for name, pin in design["pins"].items():
        if pin["special"]:
            continue
        edge = None
        if pin["place"]:
            edge = "south" if pin["place"][1] - die_bottom < die_top - pin["place"][1] else "north"
        wanted = "south" if SOUTH_PORTS.match(name) else "north"
        if edge != wanted:
            wrong.append(f"{name} on {edge}")
        if not set(pin["layers"]) <= PIN_LAYERS:
            wrong.append(f"{name} on {'/'.join(pin['layers'])}")
    signals = sum(1 for pin in design["pins"].values() if not pin["special"])
    report.check("pin sides", not wrong,
                 f"{signals} pins: gearbox south, all else north, on M4/M5" if not wrong else ", ".join(wrong[:6]))


def connectivity(design):
    loads, nets = defaultdict(list), {}
    for net, data in design["nets"].items():
        for inst, pin in data["connections"]:
            pin = pin.replace("\\", "")
            loads[net].append((inst, pin))
            nets[inst, pin] = net
    return loads, nets


def follow_chain(design, connections, chain, step):
    # step(inst, pin) gives the net on which a load carries the chain on, or None
    loads, nets = connections
    components = design["components"]

    def reached(net, depth=0):
        # loads of a net, looking through the buffers that repair puts on it
        found = []
        for inst, pin in loads.get(net, []):
            master = components.get(inst, ("",))[0]
            if pin == "A" and re.match(r"^(BUF|HB|INV)", master) and depth < BUFFER_DEPTH:
                found += reached(nets.get((inst, "Y")), depth + 1)
            else:
                found.append((inst, pin))
        return found

    end = ("PIN", f"scan_out[{chain}]")
    net, passed = nets.get(("PIN", f"scan_in[{chain}]")), []
    while net is not None:
        found = reached(net)
        if end in found:
            return passed, True
        following = [load for load in found if step(*load)]
        if len(following) != 1:
            break
        passed.append(following[0])
        if following[0] in passed[:-1]:
            break
        net = step(*following[0])
    return passed, False


def check_chains(report, design, settings):
    chains = int(settings["SCAN_CHAINS"])
    components = design["components"]
    connections = connectivity(design)
    nets = connections[1]
    scan_flops = {name for name, (master, *_) in components.items() if master.startswith("SDFH")}

    def step(inst, pin):
        return nets.get((inst, "QN")) if pin == "SI" and inst in scan_flops else None

    problems, lengths, seen = [], [], set()
    for chain in range(chains):
        passed, ended = follow_chain(design, connections, chain, step)
        length = 0
        for flop, _ in passed:
            if flop in seen:
                problems.append(f"chain {chain} passes {flop} twice")
                continue
            seen.add(flop)
            length += 1
        if not ended:
            problems.append(f"chain {chain} does not end on scan_out[{chain}]")
        lengths.append(length)
    missing = len(scan_flops - seen)
    if missing:
        problems.append(f"{missing} scan flip-flops on no chain")
    plain = [name for name, (master, *_) in components.items() if re.match(r"^(DFF|DHL|DLL)", master)]
    if plain:
        problems.append(f"{len(plain)} flip-flops without scan")
    report.check("chains", not problems,
                 f"{chains} chains of {min(lengths)} to {max(lengths)} flip-flops, scan_in[k] to scan_out[k]"
                 if not problems else "; ".join(problems[:4]))


def check_layers(report, design, settings):
    problems = []
    top = settings.get("MAX_ROUTING_LAYER", "")
    if top not in LAYERS or LAYERS.index(top) > LAYERS.index("M5"):
        problems.append(f"MAX_ROUTING_LAYER is {top or 'unset'}")
    high = [net for net, data in design["nets"].items() if any(LAYERS.index(l) > LAYERS.index("M5") for l in data["layers"])]
    if high:
        problems.append(f"{len(high)} signal nets above M5")
    for supply in ("VDDL", "VSS"):
        layers = design["special_layers"].get(supply, set())
        if not layers or max(LAYERS.index(l) for l in layers) != LAYERS.index("M6"):
            problems.append(f"{supply} grid tops out on {max(layers, key=LAYERS.index) if layers else 'nothing'}")
        pin = design["pins"].get(supply)
        if not pin or set(pin["layers"]) != {"M6"}:
            problems.append(f"{supply} pins are not on M6")
    report.check("layers", not problems,
                 f"signals up to {top}, VDDL and VSS grid and pins on M6" if not problems else "; ".join(problems))


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    design = read_def(sys.argv[1])
    settings = read_settings(sys.argv[2])
    sizes, pin_x = read_lefs()
    boxes = macro_boxes(design, sizes)
    report = Report()
    check_utilization(report, design, sizes, settings)
    check_keepouts(report, design, sizes, settings, boxes)
    check_macros(report, design, sizes, pin_x, settings, boxes)
    check_pins(report, design)
    check_chains(report, design, settings)
    check_layers(report, design, settings)
    if report.failures:
        print(f"floorplan check: {report.failures} failed")
        sys.exit(1)
    print("floorplan check: all passed")


if __name__ == "__main__":
    main()

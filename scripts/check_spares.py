#!/usr/bin/env python3
"""usage: check_spares.py LAYOUT.def SETTINGS.mk PREFIX [EXTRA.lef ...]

PREFIX is the settings' prefix of the level: "" for the lane's flow/upl_lane.mk, TOP_ for flow/upl_top.mk.
"""
import os
import re
import sys
from collections import Counter, defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import Report, read_settings

KIT_LEFS = ["asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_SL_1x_220121a.lef", "fakeram_256x64.lef"]
SPARE = re.compile(r"^spare_(\d+)_(.+)$")
NOT_LOGIC = re.compile(r"^(FILLER|TAPCELL|DECAP)")
SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG)")
RAIL_LAYERS = ("M1", "M2")
TIE_FANOUT = 16
TIE_SPAN_UM = 10.0


def plain(name):
    return name.replace("\\", "")


def resolve(settings):
    # values such as $(MACRO_HALO) are looked up in the same file
    def expand(value, depth=0):
        if depth > 8:
            return value
        return re.sub(r"\$\((\w+)\)", lambda m: expand(settings.get(m.group(1), ""), depth + 1), value)
    return {key: expand(value) for key, value in settings.items()}


def items(report, name, faults, passed):
    # one FAIL line a fault, the first twenty of them
    if not faults:
        report.check(name, True, passed)
    for fault in faults[:20]:
        report.check(name, False, fault)
    if len(faults) > 20:
        report.check(name, False, f"and {len(faults) - 20} more")


def read_lefs(extra):
    lef_dir = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
    paths = [os.path.join(lef_dir, name) for name in KIT_LEFS] + list(extra)
    cells = {}
    for path in paths:
        macro = pin = layer = None
        for line in open(path):
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro, pin = words[1], None
                cells[macro] = {"size": (0.0, 0.0), "block": False, "pins": {}, "power": None, "ground": None, "rail_y": None}
            elif macro is None:
                continue
            elif words[0] == "CLASS" and pin is None:
                cells[macro]["block"] = words[1] == "BLOCK"
            elif words[0] == "SIZE":
                cells[macro]["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
                cells[macro]["pins"][pin] = "INOUT"
            elif words[0] == "DIRECTION" and pin:
                cells[macro]["pins"][pin] = words[1]
            elif words[0] == "USE" and pin and words[1] in ("POWER", "GROUND"):
                cells[macro]["power" if words[1] == "POWER" else "ground"] = pin
                cells[macro]["pins"][pin] = words[1]
            elif words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT" and pin and pin == cells[macro]["power"] and layer == "M1":
                if cells[macro]["rail_y"] is None:
                    cells[macro]["rail_y"] = (float(words[2]) + float(words[4])) / 2
            elif words[0] == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] == macro:
                    macro = pin = None
    return cells


def read_def(path):
    text = open(path).read()
    design = {"units": int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))}
    design["components"] = {}
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    for entry in section.group(1).split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+)(.*)", entry, re.S)
        if not match:
            continue
        name, master, rest = match.groups()
        place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", rest)
        design["components"][plain(name)] = {
            "master": master,
            "place": (int(place.group(2)), int(place.group(3)), place.group(4)) if place else None,
            "status": place.group(1) if place else "UNPLACED",
        }
    design["nets"] = {}
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)
    for entry in section.group(1).split(";") if section else []:
        match = re.match(r"\s*-\s+(\S+)(.*)", entry, re.S)
        if match:
            body = re.split(r"\+ (?:ROUTED|FIXED|COVER|USE|SOURCE|WEIGHT)", match.group(2))[0]
            pins = [(plain(inst), plain(pin)) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", body)]
            design["nets"][plain(match.group(1))] = pins
    design["supplies"] = {}
    design["rails"] = defaultdict(list)
    section = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.M | re.S)
    for entry in section.group(1).split(";") if section else []:
        match = re.match(r"\s*-\s+(\S+)(.*)", entry, re.S)
        if not match:
            continue
        net, body = match.group(1), match.group(2)
        head = re.split(r"\+", body, maxsplit=1)[0]
        design["supplies"][net] = [(plain(inst), pin) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)]
        for layer, width, x0, y0, x1, y1 in re.findall(
                r"(M\d)\s+(\d+)\s+\+\s+SHAPE\s+FOLLOWPIN\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+|\*)\s+(-?\d+|\*)\s*\)", body):
            if layer not in RAIL_LAYERS:
                continue
            x1 = x0 if x1 == "*" else x1
            y1 = y0 if y1 == "*" else y1
            design["rails"][int(y0)].append((min(int(x0), int(x1)), max(int(x0), int(x1)), net))
    return design


def cell_box(design, cells, name):
    component = design["components"][name]
    units = design["units"]
    width, height = cells[component["master"]]["size"]
    x, y, orient = component["place"]
    if orient in ("W", "E", "FW", "FE"):
        width, height = height, width
    return x / units, y / units, x / units + width, y / units + height


def supply_of(design, name, pin):
    # an explicit connection wins over a pin-name wildcard
    wildcard = None
    for net, pins in design["supplies"].items():
        for inst, supply_pin in pins:
            if supply_pin != pin:
                continue
            if inst == name:
                return net
            if inst == "*":
                wildcard = net
    return wildcard


def rail_under(design, cells, name):
    # the followpin stripe that the cell's power pin sits on, by the pin's height and the orientation
    component = design["components"][name]
    master = cells[component["master"]]
    units = design["units"]
    x, y, orient = component["place"]
    height = master["size"][1]
    offset = master["rail_y"] if orient in ("N", "FN") else height - master["rail_y"]
    rail_y = y + round(offset * units)
    x0, _, x1, _ = (round(v * units) for v in cell_box(design, cells, name))
    for start, end, net in design["rails"].get(rail_y, []):
        if start <= x0 and x1 <= end:
            return net
    return None


def centre(box):
    return (box[0] + box[2]) / 2, (box[1] + box[3]) / 2


def main():
    if len(sys.argv) < 4:
        sys.exit(__doc__)
    design = read_def(sys.argv[1])
    settings = resolve(read_settings(sys.argv[2]))
    prefix = sys.argv[3]
    cells = read_lefs(sys.argv[4:])
    supply = settings[prefix + "SPARE_SUPPLY"]
    bound = float(settings[prefix + "SPARE_DISTANCE"])
    clearance = float(settings[prefix + "SPARE_CLEARANCE"])
    suffix = settings[prefix + "SPARE_CELL_SUFFIX"]
    words = settings[prefix + "SPARE_MIX"].split()
    mix = {cell + suffix: int(count) for cell, count in zip(words[::2], words[1::2])}
    report = Report()

    unknown = sorted({c["master"] for c in design["components"].values() if c["master"] not in cells})
    if unknown:
        report.check("views", False, f"no LEF for {', '.join(unknown[:4])}")
        print(f"spare check: {report.failures} failed")
        sys.exit(1)

    # spares and clusters
    spares, logic, macros = {}, [], []
    for name, component in design["components"].items():
        master = component["master"]
        match = SPARE.match(name)
        if match:
            spares[name] = match.group(1)
        elif cells[master]["block"]:
            macros.append(name)
        elif not NOT_LOGIC.match(master):
            logic.append(name)
    clusters = defaultdict(list)
    for name, cluster in spares.items():
        clusters[cluster].append(name)
    ties = [name for name in spares if design["components"][name]["master"].startswith("TIE")]
    spare_logic = [name for name in spares if name not in ties]
    types = Counter(design["components"][name]["master"] for name in spare_logic)
    share = 100.0 * len(spare_logic) / max(1, len(logic))
    print(f"spares: {len(clusters)} clusters, {len(spare_logic)} cells and {len(ties)} ties; "
          f"{len(logic)} other cells, so the spares are {share:.2f}% of them")
    for master, count in sorted(types.items()):
        print(f"spares: {count:5d} {master}")

    problems = []
    for cluster, names in sorted(clusters.items()):
        held = Counter(design["components"][name]["master"] for name in names if name not in ties)
        missing = [f"{count - held[master]} {master}" for master, count in mix.items() if held[master] < count]
        if missing:
            problems.append(f"cluster {cluster} lacks {', '.join(missing)}")
    sequential = [name for name in spare_logic if SEQUENTIAL.match(design["components"][name]["master"])]
    if sequential:
        problems.append(f"{len(sequential)} flip-flops or latches among the spares, such as {sequential[0]}")
    unplaced = [name for name in spares if design["components"][name]["status"] not in ("FIXED", "PLACED")]
    if unplaced:
        problems.append(f"{len(unplaced)} spares not placed, such as {unplaced[0]}")
    if not clusters:
        problems.append("no spares")
    items(report, "mix", problems, f"{len(clusters)} clusters of {sum(mix.values())} cells and 2 ties, no flip-flop")

    # connections: inputs on a net that only a tie drives, outputs on no net or alone on theirs
    pin_net = {}
    for net, pins in design["nets"].items():
        for pin in pins:
            pin_net[pin] = net

    def direction(inst, pin):
        if inst == "PIN":
            return "INPUT"
        return cells[design["components"][inst]["master"]]["pins"].get(pin, "INOUT")

    untied, loaded, fanouts, spans = [], [], {}, {}
    for name in sorted(spares):
        master = cells[design["components"][name]["master"]]
        for pin, kind in master["pins"].items():
            net = pin_net.get((name, pin))
            if kind == "INPUT":
                drivers = [p for p in design["nets"].get(net, []) if direction(*p) in ("OUTPUT", "INOUT")]
                if net is None or len(drivers) != 1 or drivers[0][0] == "PIN" \
                        or not design["components"][drivers[0][0]]["master"].startswith("TIE"):
                    untied.append(f"{name}/{pin}" + (f" on {net}" if net else " open"))
            elif kind == "OUTPUT" and net is not None:
                others = [p for p in design["nets"][net] if p != (name, pin)]
                if name in ties:
                    fanouts[name] = len(others)
                    boxes = [cell_box(design, cells, inst) for inst, _ in design["nets"][net]
                             if inst != "PIN" and design["components"][inst]["place"]]
                    if boxes:
                        spans[name] = (max(b[2] for b in boxes) - min(b[0] for b in boxes)
                                       + max(b[3] for b in boxes) - min(b[1] for b in boxes))
                elif others:
                    loaded.append(f"{name}/{pin} drives {others[0][0]}/{others[0][1]}")
    items(report, "inputs tied", [f"{pin} is not tied" for pin in untied],
          "every spare input on a net that one tie cell drives alone")
    items(report, "outputs open", loaded, "every spare output unconnected or alone on its net")
    heavy = [f"{name} drives {count} pins, limit {TIE_FANOUT}" for name, count in fanouts.items() if count > TIE_FANOUT]
    long = [f"{name} net spans {span:.1f} um, limit {TIE_SPAN_UM:g}" for name, span in spans.items() if span > TIE_SPAN_UM]
    items(report, "ties", heavy + long,
          f"tie fanout at most {max(fanouts.values(), default=0)} (limit {TIE_FANOUT}), "
          f"nets within {max(spans.values(), default=0):.1f} um (limit {TIE_SPAN_UM:g})")

    # supplies: the DEF's SPECIALNETS connections, and the followpin rail under the power pin
    wrong = []
    for name in sorted(spares):
        master = cells[design["components"][name]["master"]]
        net = supply_of(design, name, master["power"])
        ground = supply_of(design, name, master["ground"])
        rail = rail_under(design, cells, name) if design["components"][name]["place"] else None
        if net != supply:
            wrong.append(f"{name} power pin on {net or 'nothing'}")
        elif rail != supply:
            wrong.append(f"{name} sits on a {rail or 'missing'} rail")
        if ground != "VSS":
            wrong.append(f"{name} ground pin on {ground or 'nothing'}")
    items(report, "supply", wrong, f"every spare on {supply} and VSS, by connection and by the rail under it")

    # distance from every other cell to the nearest cluster's centre, Manhattan
    centres = {}
    for cluster, names in clusters.items():
        boxes = [cell_box(design, cells, name) for name in names if design["components"][name]["place"]]
        if boxes:
            centres[cluster] = ((min(b[0] for b in boxes) + max(b[2] for b in boxes)) / 2,
                                (min(b[1] for b in boxes) + max(b[3] for b in boxes)) / 2)
    worst, worst_name = 0.0, None
    points = list(centres.values())
    for name in logic:
        if not design["components"][name]["place"]:
            continue
        x, y = centre(cell_box(design, cells, name))
        distance = min((abs(x - cx) + abs(y - cy) for cx, cy in points), default=float("inf"))
        if distance > worst:
            worst, worst_name = distance, name
    far = [f"{worst_name} is {worst:.1f} um from the nearest cluster, bound {bound:g} um"] if worst > bound else []
    if not points:
        far = ["no placed cluster to measure from"]
    items(report, "distance", far, f"every cell within {worst:.1f} um of a cluster centre, bound {bound:g} um")

    # clusters clear of macros and their keep-out
    inside = []
    for name in sorted(spares):
        if not design["components"][name]["place"]:
            continue
        box = cell_box(design, cells, name)
        for macro in macros:
            if not design["components"][macro]["place"]:
                continue
            x0, y0, x1, y1 = cell_box(design, cells, macro)
            if box[0] < x1 + clearance and x0 - clearance < box[2] and box[1] < y1 + clearance and y0 - clearance < box[3]:
                inside.append(f"{name} inside {macro}")
    items(report, "keep-outs", [f"{fault} or its {clearance:g} um keep-out" for fault in inside],
          f"no spare within {clearance:g} um of the {len(macros)} macros")

    if report.failures:
        print(f"spare check: {report.failures} failed")
        sys.exit(1)
    print("spare check: all passed")


if __name__ == "__main__":
    main()

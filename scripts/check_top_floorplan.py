#!/usr/bin/env python3
"""usage: check_top_floorplan.py PLACED.def TOP_SETTINGS.mk LANE_SETTINGS.mk LANE.lef [SCAN_CHAINS.txt]"""
import os
import re
import sys
from collections import Counter, defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import LAYERS, ORIENTATIONS, Report, connectivity, follow_chain, read_def, read_lefs, read_settings

LANE = "upl_lane"
LANES = 8
CLAMP = "AND2x2_ASAP7_75t_L"
ASPECT = (8.5, 9.5)
CHANNEL_LIMIT = 12.0
SUPPLIES = ("VDD", "VDDL", "VSS")


def plain(name):
    return name.replace("\\", "")


def lane_abstract(path):
    width = height = None
    outputs = 0
    for line in open(path):
        words = line.split()
        if words[:1] == ["SIZE"]:
            width, height = float(words[1]), float(words[3])
        elif words[:2] == ["DIRECTION", "OUTPUT"]:
            outputs += 1
    return width, height, outputs


def lane_boxes(design, lane_size):
    units = design["units"]
    lanes = {}
    for name, (master, x, y, orient) in design["components"].items():
        match = re.fullmatch(r"g_lane\[(\d+)\]\.u_lane", plain(name))
        if master != LANE or not match or x is None:
            continue
        width, height = lane_size
        if orient in ("W", "E", "FW", "FE"):
            width, height = height, width
        lanes[int(match.group(1))] = (name, x / units, y / units, x / units + width, y / units + height, orient)
    return lanes


def cell_box(design, sizes, x, y, master):
    units = design["units"]
    width, height = sizes[master]
    return x / units, y / units, x / units + width, y / units + height


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def check_outline(report, design):
    units = design["units"]
    x0, y0, x1, y1 = (v / units for v in design["die"])
    aspect = (x1 - x0) / (y1 - y0)
    report.check("outline", ASPECT[0] <= aspect <= ASPECT[1],
                 f"die {x1 - x0:.1f} x {y1 - y0:.1f} um, aspect {aspect:.2f}:1, target {ASPECT[0]} to {ASPECT[1]}")


def check_lanes(report, lanes):
    problems = []
    if sorted(lanes) != list(range(LANES)):
        problems.append(f"lanes {' '.join(map(str, sorted(lanes)))} placed, not 0 to {LANES - 1}")
    row = Counter(box[2] for box in lanes.values()).most_common(1)[0][0] if lanes else None
    for k, (name, x0, y0, x1, y1, orient) in sorted(lanes.items()):
        if orient != "N":
            problems.append(f"{plain(name)} is {ORIENTATIONS.get(orient, orient)}")
        if y0 != row:
            problems.append(f"{plain(name)} out of row at y {y0:.2f} um")
    by_x = [k for k, _ in sorted(lanes.items(), key=lambda item: item[1][1])]
    if by_x != sorted(by_x):
        problems.append(f"lanes west to east are {' '.join(map(str, by_x))}")
    report.check("lanes", not problems,
                 f"{len(lanes)} lanes R0 in one row at y {row} um, in index order" if not problems
                 else "; ".join(problems))


def check_channels(report, design, lanes):
    if not lanes:
        report.check("channels", False, "no lanes")
        return
    units = design["units"]
    x0, y0, x1, y1 = (v / units for v in design["die"])
    ordered = sorted(lanes.items(), key=lambda item: item[1][1])
    widths = [("west", ordered[0][1][1] - x0)]
    for (west, west_box), (east, east_box) in zip(ordered, ordered[1:]):
        widths.append((f"between lanes {west} and {east}", east_box[1] - west_box[3]))
    widths.append(("east", x1 - ordered[-1][1][3]))
    widths.append(("north", y1 - max(box[4] for box in lanes.values())))
    south = min(box[2] for box in lanes.values()) - y0
    problems = [f"{name} {width:.2f} um" for name, width in widths if not 0 < width <= CHANNEL_LIMIT]
    if south <= 0:
        problems.append(f"south {south:.2f} um")
    vertical = [width for _, width in widths[:-1]]
    report.check("channels", not problems,
                 f"west, between and east {min(vertical):.2f} to {max(vertical):.2f} um, north {widths[-1][1]:.2f} um, "
                 f"south {south:.2f} um, limit {CHANNEL_LIMIT:.0f}" if not problems
                 else f"over {CHANNEL_LIMIT:.0f} um or absent: " + ", ".join(problems))


def pin_lane(name):
    match = re.fullmatch(r"gb_data\[(\d+)\]", name)
    if match:
        return "south", int(match.group(1)) // 64
    match = re.fullmatch(r"(gb_valid|pb_lock|pb_err_valid|pb_err)\[(\d+)\]", name)
    if match:
        return ("south" if match.group(1) == "gb_valid" else "north"), int(match.group(2))
    return "north", None


def check_pins(report, design, lanes, settings):
    units = design["units"]
    x0, y0, x1, y1 = design["die"]
    layer = settings["TOP_IO_PIN_LAYER"]
    wrong = []
    for name, pin in design["pins"].items():
        if pin["special"]:
            continue
        wanted, k = pin_lane(name)
        if not pin["place"]:
            wrong.append(f"{name} not placed")
            continue
        x, y = pin["place"]
        edges = {"south": y - y0, "north": y1 - y, "west": x - x0, "east": x1 - x}
        edge = min(edges, key=edges.get)
        if edge != wanted:
            wrong.append(f"{name} on {edge}")
        elif k is not None and (k not in lanes or not lanes[k][1] <= x / units <= lanes[k][3]):
            wrong.append(f"{name} outside lane {k}")
        if set(pin["layers"]) != {layer}:
            wrong.append(f"{name} on {'/'.join(pin['layers']) or 'no layer'}")
    signals = sum(1 for pin in design["pins"].values() if not pin["special"])
    report.check("pin sides", not wrong,
                 f"{signals} pins on {layer}: gearbox south under each lane, pattern block north over it, "
                 "all else north" if not wrong else ", ".join(wrong[:6]) + (f" and {len(wrong) - 6} more" if len(wrong) > 6 else ""))


def check_layers(report, design, settings, lane_settings):
    problems = []
    limits = [("TOP_MAX_ROUTING_LAYER", settings, "M7"), ("MAX_ROUTING_LAYER", lane_settings, "M5")]
    for key, source, highest in limits:
        value = source.get(key, "")
        if value not in LAYERS or LAYERS.index(value) > LAYERS.index(highest):
            problems.append(f"{key} is {value or 'unset'}, above {highest}")
    grid = settings.get("TOP_PDN_PIN_LAYER", "")
    if grid != "M9":
        problems.append(f"TOP_PDN_PIN_LAYER is {grid or 'unset'}")
    top = settings.get("TOP_MAX_ROUTING_LAYER", "M7")
    top = top if top in LAYERS else "M7"
    routed = [data for data in design["nets"].values() if data["layers"]]
    high = [data for data in routed if any(LAYERS.index(l) > LAYERS.index(top) for l in data["layers"])]
    if high:
        problems.append(f"{len(high)} signal nets above {top}")
    for supply in SUPPLIES:
        layers = design["special_layers"].get(supply, set())
        highest = max(layers, key=LAYERS.index) if layers else "nothing"
        if highest != "M9":
            problems.append(f"{supply} grid tops out on {highest}")
        pin = design["pins"].get(supply)
        if not pin or set(pin["layers"]) != {"M9"}:
            problems.append(f"{supply} pins are not on M9")
    report.check("layers", not problems,
                 f"signals up to {top} at the top ({len(routed)} nets routed) and "
                 f"{lane_settings['MAX_ROUTING_LAYER']} in the lane, {', '.join(SUPPLIES)} grid and pins on M9"
                 if not problems else "; ".join(problems))


def check_cells(report, design, sizes, lanes):
    inside, unknown, unplaced = [], set(), []
    for name, (master, x, y, _) in design["components"].items():
        if master == LANE:
            continue
        if x is None:
            unplaced.append(name)
            continue
        if master not in sizes:
            unknown.add(master)
            continue
        box = cell_box(design, sizes, x, y, master)
        for lane_name, *lane_box, _ in lanes.values():
            if overlaps(box, lane_box):
                inside.append(f"{plain(name)} inside {plain(lane_name)}")
    problems = inside[:3] + ([f"{len(inside)} cells inside lanes"] if len(inside) > 3 else [])
    if unplaced:
        problems.append(f"{len(unplaced)} cells not placed")
    if unknown:
        problems.append(f"no size for {', '.join(sorted(unknown))}")
    cells = sum(1 for master, *_ in design["components"].values() if master != LANE)
    report.check("cells", not problems,
                 f"{cells} placed cells, none inside a lane" if not problems else "; ".join(problems))


def check_clamps(report, design, sizes, lanes, outputs, settings):
    units = design["units"]
    die_top = design["die"][3] / units
    reach = float(settings["TOP_LANE_CHANNEL"])
    counts, wrong = defaultdict(int), []
    for name, (master, x, y, _) in design["components"].items():
        match = re.match(r"g_lane\[(\d+)\]\.u_clamp\.", plain(name))
        if master != CLAMP or not match:
            continue
        k = int(match.group(1))
        counts[k] += 1
        if k not in lanes or x is None:
            wrong.append(f"{plain(name)} has no lane {k} to stand over")
            continue
        _, lane_x0, _, lane_x1, lane_top, _ = lanes[k]
        x0, y0, x1, y1 = cell_box(design, sizes, x, y, master)
        if y0 < lane_top or y1 > die_top or x0 < lane_x0 - reach or x1 > lane_x1 + reach:
            wrong.append(f"{plain(name)} not above lane {k}")
    short = [f"lane {k} has {counts[k]} clamps for {outputs} outputs" for k in range(LANES) if counts[k] != outputs]
    problems = wrong[:3] + ([f"{len(wrong)} clamps misplaced"] if len(wrong) > 3 else []) + short[:3]
    report.check("clamps", not problems,
                 f"{sum(counts.values())} clamps, {outputs} a lane, in the north channel above their lanes "
                 f"within {reach:g} um" if not problems else "; ".join(problems))


def read_chain_file(path):
    chains = {}
    for line in open(path):
        match = re.match(r"chain (\d+) top flip-flops (\d+) .*first (\S+) last (\S+)", line)
        if match:
            chains[int(match.group(1))] = (int(match.group(2)), plain(match.group(3)), plain(match.group(4)))
    return chains


def check_chains(report, design, lane_settings, chain_file):
    components = design["components"]
    connections = connectivity(design)
    nets = connections[1]
    lane_chains = int(lane_settings["SCAN_CHAINS"])
    scan_flops = {name for name, (master, *_) in components.items() if master.startswith("SDFH")}

    # a chain goes on from a flip-flop's SI, through a lane from scan_in[k] to scan_out[k], and
    # through a clamp from A
    def step(inst, pin):
        master = components.get(inst, ("",))[0]
        if pin == "SI" and inst in scan_flops:
            return nets.get((inst, "QN"))
        if master == LANE and pin.startswith("scan_in["):
            return nets.get((inst, "scan_out" + pin[len("scan_in"):]))
        if master == CLAMP and pin == "A" and re.match(r"g_lane\[\d+\]\.u_clamp\.", plain(inst)):
            return nets.get((inst, "Y"))
        return None

    ports = sorted(int(m.group(1)) for m in (re.fullmatch(r"scan_in\[(\d+)\]", p) for p in design["pins"]) if m)
    problems, seen, flops = [], set(), {}
    if len(ports) < lane_chains:
        problems.append(f"{len(ports)} scan_in ports for {lane_chains} lane chains")
    for chain in ports:
        passed, ended = follow_chain(design, connections, chain, step)
        lanes = [(int(re.search(r"\[(\d+)\]", plain(inst)).group(1)), pin) for inst, pin in passed
                 if components[inst][0] == LANE]
        wanted = [(k, f"scan_in[{chain}]") for k in range(LANES)] if chain < lane_chains else []
        if lanes != wanted:
            problems.append(f"chain {chain} passes lanes {' '.join(str(k) for k, _ in lanes) or 'none'}")
        if not ended:
            problems.append(f"chain {chain} does not end on scan_out[{chain}]")
        flops[chain] = [inst for inst, _ in passed if inst in scan_flops]
        for flop in flops[chain]:
            if flop in seen:
                problems.append(f"chain {chain} passes {plain(flop)} twice")
            seen.add(flop)
    missing = len(scan_flops - seen)
    if missing:
        problems.append(f"{missing} scan flip-flops on no chain")
    unscanned = [name for name, (master, *_) in components.items() if re.match(r"^(DFF|DHL|DLL)", master)]
    if unscanned:
        problems.append(f"{len(unscanned)} flip-flops without scan")

    # the flow's own record of the chains it stitched
    if chain_file:
        recorded = read_chain_file(chain_file)
        if sorted(recorded) != ports:
            problems.append(f"chain file lists chains {' '.join(map(str, sorted(recorded)))}")
        for chain, (count, first, last) in sorted(recorded.items()):
            found = [plain(flop) for flop in flops.get(chain, [])]
            if count != len(found):
                problems.append(f"chain {chain} has {len(found)} top flip-flops, the chain file {count}")
            elif found and (first, last) != (found[0], found[-1]):
                problems.append(f"chain {chain} does not start and end where the chain file says")

    lengths = [len(found) for found in flops.values()] or [0]
    report.check("chains", not problems,
                 f"{len(ports)} chains from scan_in[k] to scan_out[k], chains 0 to {lane_chains - 1} through lanes "
                 f"0 to {LANES - 1} in turn, {min(lengths)} to {max(lengths)} top flip-flops each"
                 + (", as the chain file records" if chain_file else "") if not problems
                 else "; ".join(problems[:4]))


def main():
    if len(sys.argv) not in (5, 6):
        sys.exit(__doc__)
    design = read_def(sys.argv[1])
    settings = read_settings(sys.argv[2])
    lane_settings = read_settings(sys.argv[3])
    lane_width, lane_height, outputs = lane_abstract(sys.argv[4])
    chain_file = sys.argv[5] if len(sys.argv) == 6 else None
    sizes, _ = read_lefs()
    lanes = lane_boxes(design, (lane_width, lane_height))
    report = Report()
    check_outline(report, design)
    check_lanes(report, lanes)
    check_channels(report, design, lanes)
    check_pins(report, design, lanes, settings)
    check_layers(report, design, settings, lane_settings)
    check_cells(report, design, sizes, lanes)
    check_clamps(report, design, sizes, lanes, outputs, settings)
    check_chains(report, design, lane_settings, chain_file)
    if report.failures:
        print(f"top floorplan check: {report.failures} failed")
        sys.exit(1)
    print("top floorplan check: all passed")


if __name__ == "__main__":
    main()

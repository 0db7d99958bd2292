#!/usr/bin/env python3
"""Derive the top's floorplan from the lane's abstract and the top's netlist: outline, lane slots,
channels and pin places."""
import json
import math
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from lane_plan import PIN_PITCH, ROW_HEIGHT, SITE_WIDTH, bus, lef_sizes, netlist_masters, on_track, scan_twin

LANE = "upl_lane"
LANES = 8

# Lanes stand on a grid common to the sites and the M5 tracks, so that their pins fall on the
# top's tracks and their rows line up with the top's.
LANE_GRID = 0.432


def setting(name):
    return float(os.environ[name])


def ceil_to(value, grid):
    return math.ceil(value / grid - 1e-9) * grid


def floor_to(value, grid):
    return math.floor(value / grid + 1e-9) * grid


def lef_pins(path, macro):
    """Centre of the first shape of each pin of one macro."""
    pins = {}
    inside = False
    name = None
    for line in open(path):
        words = line.split()
        if words[:2] == ["MACRO", macro]:
            inside = True
        elif inside and words[:1] == ["END"] and words[1:2] == [macro]:
            break
        elif inside and words[:1] == ["PIN"]:
            name = words[1]
        elif inside and name and words[:1] == ["RECT"] and name not in pins:
            x0, y0, x1, y1 = map(float, words[1:5])
            pins[name] = ((x0 + x1) / 2, (y0 + y1) / 2)
        elif inside and words[:1] == ["END"] and words[1:2] == [name]:
            name = None
    return pins


def main():
    netlist, out_dir, lane_lef = sys.argv[1], sys.argv[2], sys.argv[3]
    sizes = lef_sizes(sys.argv[3:])
    lane_width, lane_height = sizes[LANE]
    lane_pins = lef_pins(lane_lef, LANE)

    # the top's own area after the scan swap
    masters = netlist_masters(netlist)
    if masters.count(LANE) != LANES:
        sys.exit(f"expected {LANES} {LANE} instances, found {masters.count(LANE)}")
    own = [m for m in masters if m != LANE]
    missing = sorted({m for m in own if scan_twin(m) not in sizes})
    if missing:
        sys.exit(f"no LEF size for {', '.join(missing)}")
    cell_area = sum(sizes[scan_twin(m)][0] * sizes[scan_twin(m)][1] for m in own)

    margin = setting("CORE_MARGIN")
    channel = setting("LANE_CHANNEL")
    north = setting("NORTH_CHANNEL")
    south = setting("SOUTH_CHANNEL")
    halo = setting("MACRO_HALO")

    # lanes in one row; the outer channels may be up to one grid step wider than the inner ones
    pitch = ceil_to(lane_width + channel, LANE_GRID)
    first_x = ceil_to(channel, LANE_GRID)
    lane_y = round(margin + ceil_to(south - margin, ROW_HEIGHT), 3)
    slots = [round(first_x + k * pitch, 3) for k in range(LANES)]
    last_edge = slots[-1] + lane_width
    die_width = round(ceil_to(last_edge + (pitch - lane_width), SITE_WIDTH), 3)
    lane_top = round(lane_y + lane_height, 3)
    # whole rows that fit, so the north channel stays within its limit
    die_height = round(lane_top + floor_to(north - margin, ROW_HEIGHT) + margin, 3)
    core = [margin, margin, round(die_width - margin, 3), round(die_height - margin, 3)]

    # cells may sit only in the north and south channels; the rows between the lanes are cut
    north_rows = [core[0], round(lane_top + halo, 3), core[2], core[3]]
    south_rows = [core[0], core[1], core[2], round(lane_y - halo, 3)]
    row_area = sum((box[2] - box[0]) * (box[3] - box[1]) for box in (north_rows, south_rows))
    utilization = cell_area / row_area

    # gearbox pins straight under the lane's own pins, results straight over them
    pins = []
    for k, x in enumerate(slots):
        for bit in range(64):
            px, _ = lane_pins[f"gb_data[{bit}]"]
            pins.append({"name": f"gb_data[{64 * k + bit}]", "edge": "south", "x": x + px})
        pins.append({"name": f"gb_valid[{k}]", "edge": "south", "x": x + lane_pins["gb_valid"][0]})
        for port, lane_port in (("pb_lock", "res_lock"), ("pb_err_valid", "res_valid"), ("pb_err", "res_err")):
            pins.append({"name": f"{port}[{k}]", "edge": "north", "x": x + lane_pins[lane_port][0]})

    # scan: clk_core chain k enters over lane 0's own chain input, runs east through the lanes and
    # back west through the top's flip-flops, and leaves over lane 0's own chain output
    for chain in range(LANES):
        for port in ("scan_in", "scan_out"):
            x = slots[0] + lane_pins[f"{port}[{chain}]"][0]
            pins.append({"name": f"{port}[{chain}]", "edge": "north", "x": x})

    # AHB-Lite, clocks, resets and test at the centre
    centre = die_width / 2
    west = (["hsel", "hwrite", "hready"] + bus("htrans", 2) + bus("hsize", 3) + bus("haddr", 12)
            + bus("hwdata", 32))
    east = ["hreadyout", "hresp"] + bus("hrdata", 32)
    middle = ["hresetn", "hclk", "clk_core", "rst_core_n", "scan_en", "test_mode",
              "scan_in[8]", "scan_out[8]", "scan_in[9]", "scan_out[9]"]
    spacing = 0.96
    for group, start in ((west, centre - 5.0 - spacing * len(west)), (middle, centre - 5.0),
                         (east, centre + 5.0)):
        for i, name in enumerate(group):
            pins.append({"name": name, "edge": "north", "x": start + i * spacing})

    # onto tracks, at least two tracks apart along each edge
    for edge in ("south", "north"):
        taken = -1.0
        for pin in sorted((p for p in pins if p["edge"] == edge), key=lambda p: p["x"]):
            pin["x"] = max(on_track(pin["x"]), round(taken + 2 * PIN_PITCH, 3))
            pin["y"] = 0.0 if edge == "south" else die_height
            taken = pin["x"]
    if max(p["x"] for p in pins) > die_width:
        sys.exit("pins run past the east edge")

    plan = {
        "cell_area": round(cell_area, 3),
        "row_area": round(row_area, 3),
        "utilization": round(utilization, 4),
        "die": [0.0, 0.0, die_width, die_height],
        "core": core,
        "lane": {"master": LANE, "width": lane_width, "height": lane_height, "y": lane_y, "slots": slots},
        "channels": {"west": first_x, "between": round(pitch - lane_width, 3),
                     "east": round(die_width - last_edge, 3), "north": round(die_height - lane_top, 3),
                     "south": lane_y},
        "north_rows": north_rows,
        "south_rows": south_rows,
        "pins": pins,
    }
    os.makedirs(out_dir, exist_ok=True)
    with open(os.path.join(out_dir, "plan.json"), "w") as out:
        json.dump(plan, out, indent=1)
    with open(os.path.join(out_dir, "plan.tcl"), "w") as out:
        out.write(f"set die_area {{{' '.join(map(str, plan['die']))}}}\n")
        out.write(f"set core_area {{{' '.join(map(str, core))}}}\n")
        out.write(f"set lane_y {lane_y}\n")
        out.write(f"set lane_slots {{{' '.join(map(str, slots))}}}\n")
        out.write(f"set north_rows {{{' '.join(map(str, north_rows))}}}\n")
        out.write(f"set south_rows {{{' '.join(map(str, south_rows))}}}\n")
        out.write("set io_pins {\n")
        for pin in pins:
            out.write(f"  {{{{{pin['name']}}} {pin['x']} {pin['y']}}}\n")
        out.write("}\n")
    channels = plan["channels"]
    print(f"top cells {cell_area:.1f} um2 in {row_area:.1f} um2 of rows ({utilization:.3f}), "
          f"die {die_width} x {die_height} um ({die_width / die_height:.2f}:1), channels west {channels['west']}, "
          f"between {channels['between']}, east {channels['east']}, north {channels['north']}, "
          f"south {channels['south']} um")


if __name__ == "__main__":
    main()

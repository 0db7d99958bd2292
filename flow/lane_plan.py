#!/usr/bin/env python3
"""usage: lane_plan.py SYNTH.v OUT_DIR LEF.."""
import json
import math
import os
import re
import sys

SITE_WIDTH = 0.054
ROW_HEIGHT = 0.270
PIN_PITCH = 0.048
PIN_OFFSET = 0.012
PIN_WIDTH = 0.024
PIN_LENGTH = 0.192
SRAM = "fakeram_256x64"


def setting(name):
    return float(os.environ[name])


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def netlist_masters(path):
    masters = []
    pattern = re.compile(r"^\s+([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(")
    for line in open(path):
        match = pattern.match(line)
        if match and match.group(1) not in ("module", "input", "output", "wire", "assign"):
            masters.append(match.group(1))
    return masters


def scan_twin(master):
    # the scan step swaps DFFHQNx<n> for SDFHx<n> of the same threshold voltage
    return re.sub(r"^DFFHQNx(\d)_", r"SDFHx\1_", master)


def snap(value, grid):
    return math.floor(value / grid + 1e-9) * grid


def on_track(x):
    return round(PIN_OFFSET + round((x - PIN_OFFSET) / PIN_PITCH) * PIN_PITCH, 3)


def spread(names, start, end):
    step = (end - start) / len(names)
    return [(name, start + (i + 0.5) * step) for i, name in enumerate(names)]


def bus(name, width):
    return [f"{name}[{bit}]" for bit in range(width)]


def main():
    netlist, out_dir = sys.argv[1], sys.argv[2]
    sizes = lef_sizes(sys.argv[3:])

    # area after the scan swap, SRAMs included, as the utilization counts it
    masters = netlist_masters(netlist)
    missing = sorted({m for m in masters if scan_twin(m) not in sizes})
    if missing:
        sys.exit(f"no LEF size for {', '.join(missing)}")
    cell_area = sum(sizes[scan_twin(m)][0] * sizes[scan_twin(m)][1] for m in masters if m != SRAM)
    sram_width, sram_height = sizes[SRAM]
    srams = masters.count(SRAM)
    if srams != 4:
        sys.exit(f"expected four {SRAM} instances, found {srams}")
    sram_area = srams * sram_width * sram_height

    utilization = setting("CORE_UTILIZATION") / 100
    aspect = setting("CORE_ASPECT_RATIO")
    margin = setting("CORE_MARGIN")
    halo = setting("MACRO_HALO")
    channel = setting("MACRO_CHANNEL")

    core_area = (cell_area + sram_area) / utilization
    core_width = snap(math.sqrt(core_area * aspect), SITE_WIDTH)
    core_height = snap(core_area / core_width, 2 * ROW_HEIGHT)
    die_width = round(core_width + 2 * margin, 3)
    die_height = round(core_height + 2 * margin, 3)
    core = [margin, margin, round(margin + core_width, 3), round(margin + core_height, 3)]

    # two mirrored pairs on the north edge, flush with the core's corners. the west SRAM of a pair is
    # flipped (MY), so that its pins, on the master's west edge, face the channel.
    sram_y = round(core[1] + snap(core_height - sram_height, ROW_HEIGHT), 3)
    pair_width = 2 * sram_width + channel
    slots = []
    for pair_x in (core[0], core[2] - pair_width):
        slots.append({"x": round(pair_x, 3), "y": sram_y, "orient": "MY"})
        slots.append({"x": round(pair_x + sram_width + channel, 3), "y": sram_y, "orient": "R0"})
    channels = []
    for pair in range(2):
        left = slots[2 * pair]["x"] + sram_width + halo
        right = slots[2 * pair + 1]["x"] - halo
        channels.append([round(left, 3), sram_y, round(right, 3), core[3]])

    # pins: gearbox on the south edge in bit order, all else north
    south = bus("gb_data", 32) + ["gb_valid"] + [f"gb_data[{bit}]" for bit in range(32, 64)]
    inputs = (["rst_n", "cmd_learn", "cmd_check", "cmd_stop", "cfg_load", "scan_en"]
              + bus("cfg_lag_min", 16) + bus("cfg_lag_max", 16) + bus("cfg_threshold", 16)
              + bus("cfg_tolerance", 7) + bus("cfg_lock_words", 8) + bus("cfg_slip_words", 8)
              + bus("cfg_slip_bits", 7))
    outputs = (["res_valid", "res_err"] + bus("res_err_bits", 7) + ["res_lock"]
               + bus("sts_state", 3) + bus("sts_code", 3) + bus("sts_period", 16)
               + bus("sts_min_count", 16) + bus("sts_search_cycles", 24))
    chains = int(setting("SCAN_CHAINS"))
    north = spread(inputs, 0.04 * die_width, 0.46 * die_width)
    north.append(("clk_core", die_width / 2))
    north += spread(outputs, 0.54 * die_width, 0.96 * die_width)
    for chain in range(chains):
        centre = (chain + 0.5) * die_width / chains
        north += [(f"scan_in[{chain}]", centre - 0.5), (f"scan_out[{chain}]", centre + 0.5)]

    pins = []
    for edge, wanted in (("south", spread(south, 0.02 * die_width, 0.98 * die_width)), ("north", north)):
        taken = -1.0
        for name, x in sorted(wanted, key=lambda item: item[1]):
            x = max(on_track(x), round(taken + 2 * PIN_PITCH, 3))
            taken = x
            y = PIN_LENGTH / 2 if edge == "south" else die_height - PIN_LENGTH / 2
            pins.append({"name": name, "edge": edge, "x": x, "y": round(y, 3)})

    plan = {
        "cell_area": round(cell_area, 3),
        "sram_area": round(sram_area, 3),
        "utilization": round((cell_area + sram_area) / (core_width * core_height), 4),
        "die": [0.0, 0.0, die_width, die_height],
        "core": core,
        "sram": {"master": SRAM, "width": sram_width, "height": sram_height, "slots": slots},
        "channels": channels,
        "pins": pins,
    }
    os.makedirs(out_dir, exist_ok=True)
    with open(os.path.join(out_dir, "plan.json"), "w") as out:
        json.dump(plan, out, indent=1)
    with open(os.path.join(out_dir, "plan.tcl"), "w") as out:
        out.write(f"set die_area {{{' '.join(map(str, plan['die']))}}}\n")
        out.write(f"set core_area {{{' '.join(map(str, core))}}}\n")
        out.write("set sram_slots {" + " ".join(f"{{{s['x']} {s['y']} {s['orient']}}}" for s in slots) + "}\n")
        out.write("set channels {" + " ".join("{" + " ".join(map(str, c)) + "}" for c in channels) + "}\n")
        out.write(f"set pin_size {{{PIN_WIDTH} {PIN_LENGTH}}}\n")
        out.write("set io_pins {\n")
        for pin in pins:
            out.write(f"  {{{{{pin['name']}}} {pin['x']} {pin['y']}}}\n")
        out.write("}\n")
    print(f"cells {cell_area:.1f} um2, SRAMs {sram_area:.1f} um2, core {core_width:.3f} x {core_height:.3f} um, "
          f"die {die_width} x {die_height} um, utilization {plan['utilization']:.3f}")


if __name__ == "__main__":
    main()

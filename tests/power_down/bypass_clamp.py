#!/usr/bin/env python3
"""usage: bypass_clamp.py NETLIST OUTPUT LANE/PIN

Copies the netlist with the clamp of one lane output bypassed: the clamp's output net is driven
from its data input, and the clamp cell drives nothing."""
import re
import sys
from pathlib import Path

CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)", re.S)
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(", re.S)


def bits(value):
    value = value.strip()
    if value.startswith("{"):
        return [item.strip() for item in value[1:-1].split(",")]
    return [value]


if len(sys.argv) != 4:
    sys.exit(__doc__)
source, output, target = sys.argv[1:]
match = re.match(r"^(.+)/(\w+)(?:\[(\d+)\])?$", target)
if not match:
    sys.exit(f"not a lane pin: {target}")
lane, pin, index = match.group(1), match.group(2), int(match.group(3) or 0)

text = Path(source).read_text()
statements = text.split(";")

lane_net = None
for statement in statements:
    found = INSTANCE.match(statement)
    if found and found.group(2).lstrip("\\") == lane:
        connections = dict(CONNECTION.findall(statement))
        if pin not in connections:
            sys.exit(f"{lane} has no connection to {pin}")
        nets = bits(connections[pin])
        if index >= len(nets):
            sys.exit(f"{lane}/{pin} has {len(nets)} bits")
        lane_net = nets[len(nets) - 1 - index]
        break
if lane_net is None:
    sys.exit(f"no instance {lane}")

clamps = []
for number, statement in enumerate(statements):
    found = INSTANCE.match(statement)
    if not found or "u_clamp" not in found.group(2):
        continue
    connections = dict(CONNECTION.findall(statement))
    if lane_net in connections.values():
        clamps.append((number, found.group(2), connections))
if len(clamps) != 1:
    sys.exit(f"{lane_net} from {target} reaches {len(clamps)} clamps")

number, clamp, connections = clamps[0]
clamp_net = connections.get("Y")
if not clamp_net:
    sys.exit(f"{clamp} has no output Y")
bypassed = re.sub(r"\.Y\s*\(\s*" + re.escape(clamp_net) + r"\s*\)", ".Y()", statements[number])
statements[number] = f"{bypassed};\n assign {clamp_net} = {lane_net}"
Path(output).write_text(";".join(statements))
print(f"bypassed: {clamp.strip()} drives nothing, {clamp_net} = {lane_net} ({target})")

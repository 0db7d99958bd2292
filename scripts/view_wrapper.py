#!/usr/bin/env python3
"""usage: view_wrapper.py LIBERTY CELL MODULE OUTPUT

Writes a Verilog module with the ports of the Liberty cell, each wired to the same port of one
instance of the cell."""

import re
import sys


def read_cell_ports(text, cell):
    start = re.search(r'\bcell\s*\(\s*"?%s"?\s*\)\s*\{' % re.escape(cell), text)
    if not start:
        raise SystemExit(f"view wrapper: no cell {cell} in the Liberty file")

    # bus widths from the library's type groups
    widths = {}
    for name, body in re.findall(r'\btype\s*\(\s*"?(\w+)"?\s*\)\s*\{([^}]*)\}', text):
        bit_from = re.search(r'bit_from\s*:\s*(\d+)', body)
        bit_to = re.search(r'bit_to\s*:\s*(\d+)', body)
        if bit_from and bit_to:
            widths[name] = (int(bit_from.group(1)), int(bit_to.group(1)))

    # walk the cell's groups one level down: pin and bus, with the direction of each
    ports = []
    depth = 0
    position = start.end()
    group = re.compile(r'(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{|\{|\}|direction\s*:\s*(\w+)|bus_type\s*:\s*"?(\w+)"?')
    current = None
    while True:
        match = group.search(text, position)
        if not match:
            raise SystemExit("view wrapper: the cell's group does not end")
        position = match.end()
        token = match.group(0)
        if match.group(1):
            if depth == 0 and match.group(1) in ("pin", "bus"):
                current = {"kind": match.group(1), "name": match.group(2), "direction": None, "type": None}
                ports.append(current)
            depth += 1
        elif token == "{":
            depth += 1
        elif token == "}":
            if depth == 0:
                break
            depth -= 1
            if depth == 0:
                current = None
        elif match.group(3) and depth == 1 and current is not None:
            current["direction"] = match.group(3)
        elif match.group(4) and depth == 1 and current is not None:
            current["type"] = match.group(4)

    for port in ports:
        if port["direction"] not in ("input", "output", "inout"):
            raise SystemExit(f"view wrapper: {port['name']} has no direction")
        if port["kind"] == "bus":
            if port["type"] not in widths:
                raise SystemExit(f"view wrapper: bus {port['name']} has no type with a range")
            port["range"] = widths[port["type"]]
    return ports


def main():
    if len(sys.argv) != 5:
        raise SystemExit(__doc__.strip())
    liberty, cell, module, output = sys.argv[1:]
    with open(liberty) as handle:
        ports = read_cell_ports(handle.read(), cell)

    names = [port["name"] for port in ports]
    lines = [f"module {module} ({', '.join(names)});"]
    for port in ports:
        vector = "[%d:%d] " % port["range"] if port["kind"] == "bus" else ""
        lines.append(f"  {port['direction']} {vector}{port['name']};")
    connections = ",\n".join(f"    .{name}({name})" for name in names)
    lines.append(f"  {cell} u_view (\n{connections}\n  );")
    lines.append("endmodule")
    with open(output, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"view wrapper: {len(ports)} ports of {cell} ({sum(p['kind'] == 'bus' for p in ports)} buses)")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""usage: view_crossing_arcs.py VIEW.lib CROSSINGS

CROSSINGS has one line for each arc to move: input PORT CLOCK PS, or output PORT CLOCK PS.
The view is rewritten in place."""

import re
import sys

# the axis of each arc's tables that the clock's slew at the port indexes
CLOCK_AXES = {"input": "related_pin_transition", "output": "input_net_transition"}
TIMING_TYPES = {"input": ("setup_rising", "setup_falling"), "output": ("rising_edge", "falling_edge")}
TABLES = {"input": ("rise_constraint", "fall_constraint"), "output": ("cell_rise", "cell_fall")}


def group_end(text, start):
    depth = 0
    for position in range(text.index("{", start), len(text)):
        if text[position] == "{":
            depth += 1
        elif text[position] == "}":
            depth -= 1
            if depth == 0:
                return position + 1
    raise SystemExit("crossing arcs: a group does not end")


def numbers(text):
    return [float(value) for value in re.findall(r"-?\d+(?:\.\d+)?(?:[eE]-?\d+)?", text)]


def read_templates(text):
    templates = {}
    for match in re.finditer(r'lu_table_template\s*\(\s*"?(\w+)"?\s*\)\s*\{', text):
        body = text[match.end():group_end(text, match.start())]
        templates[match.group(1)] = {
            "variables": [variable for number, variable in sorted(re.findall(r"variable_(\d)\s*:\s*(\w+)", body))],
            "indices": {int(number): numbers(values)
                        for number, values in re.findall(r'index_(\d)\s*\(\s*"([^"]*)"\s*\)', body)},
        }
    return templates


def format_value(value):
    return ("%.2f" % value).rstrip("0").rstrip(".")


# Every value takes the value at the clock's zero slew plus the shift: the latency that the bound
# leaves out also carries all that the clock's slew at the port changes.
def move_table(body, template, axis, shift):
    rows = [numbers(row) for row in re.findall(r'"([^"]*)"', re.search(r"values\s*\(([^)]*)\)", body).group(1))]
    variables = template["variables"]
    if axis in variables:
        position = variables.index(axis) + 1
        indices = dict(template["indices"])
        for number, values in re.findall(r'index_(\d)\s*\(\s*"([^"]*)"\s*\)', body):
            indices[int(number)] = numbers(values)
        if indices.get(position, [None])[0] != 0:
            raise SystemExit(f"crossing arcs: the {axis} axis does not begin at 0")
        if position == 1:
            rows = [[value + shift for value in rows[0]] for row in rows]
        else:
            rows = [[row[0] + shift] * len(row) for row in rows]
    else:
        rows = [[value + shift for value in row] for row in rows]
    text = ",\\\n ".join('"' + ",".join(format_value(value) for value in row) + '"' for row in rows)
    return re.sub(r"values\s*\(([^)]*)\)", lambda match: f"values({text})", body, count=1)


def main():
    if len(sys.argv) != 3:
        raise SystemExit(__doc__.strip())
    view, crossings = sys.argv[1:]
    with open(view) as handle:
        text = handle.read()
    templates = read_templates(text)
    moves = []
    with open(crossings) as handle:
        for line in handle:
            if line.strip():
                kind, port, clock, shift = line.split()
                moves.append((kind, port, clock, float(shift)))

    for kind, port, clock, shift in moves:
        match = re.search(r'\bpin\s*\(\s*"%s"\s*\)\s*\{' % re.escape(port), text)
        if not match:
            raise SystemExit(f"crossing arcs: no pin {port} in {view}")
        pin_start, pin_end = match.start(), group_end(text, match.start())
        pin = text[pin_start:pin_end]
        moved = 0
        position = 0
        while True:
            found = re.search(r"\btiming\s*\(\s*\)\s*\{", pin[position:])
            if not found:
                break
            start = position + found.start()
            end = group_end(pin, start)
            arc = pin[start:end]
            related = re.search(r'related_pin\s*:\s*"([^"]+)"', arc)
            timing_type = re.search(r"timing_type\s*:\s*(\w+)", arc)
            if related and related.group(1) == clock and timing_type and timing_type.group(1) in TIMING_TYPES[kind]:
                for table in TABLES[kind]:
                    table_match = re.search(r"\b%s\s*\(\s*(\w+)\s*\)\s*\{" % table, arc)
                    if not table_match:
                        continue
                    table_end = group_end(arc, table_match.start())
                    template = templates.get(table_match.group(1))
                    if template is None:
                        if table_match.group(1) != "scalar":
                            raise SystemExit(f"crossing arcs: no template {table_match.group(1)}")
                        template = {"variables": [], "indices": {}}
                    body = move_table(arc[table_match.start():table_end], template, CLOCK_AXES[kind], shift)
                    arc = arc[:table_match.start()] + body + arc[table_end:]
                pin = pin[:start] + arc + pin[end:]
                end = start + len(arc)
                moved += 1
            position = end
        if not moved:
            raise SystemExit(f"crossing arcs: {port} has no {kind} arc to {clock}")
        text = text[:pin_start] + pin + text[pin_end:]
        print(f"crossing arcs: {port} to {clock}, {moved} arcs moved by {shift:+.1f} ps")

    with open(view, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()

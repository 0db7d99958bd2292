#!/usr/bin/env python3
"""usage: liberty_bad_view.py VIEW.lib OUT.lib scale PORT FACTOR
       liberty_bad_view.py VIEW.lib OUT.lib remove PORT"""

import re
import sys


def group_end(text, start):
    depth = 0
    for position in range(text.index("{", start), len(text)):
        if text[position] == "{":
            depth += 1
        elif text[position] == "}":
            depth -= 1
            if depth == 0:
                return position + 1
    raise SystemExit("bad view: a group does not end")


def timing_groups(text, start, end):
    groups = []
    for match in re.finditer(r"\btiming\s*\(\s*\)\s*\{", text[start:end]):
        begin = start + match.start()
        groups.append((begin, group_end(text, begin)))
    return groups


def main():
    if len(sys.argv) not in (5, 6):
        raise SystemExit(__doc__.strip())
    source, target, action, port = sys.argv[1:5]
    with open(source) as handle:
        text = handle.read()
    match = re.search(r'\bpin\s*\(\s*"%s"\s*\)\s*\{' % re.escape(port), text)
    if not match:
        raise SystemExit(f"bad view: no pin {port} in {source}")
    start, end = match.start(), group_end(text, match.start())
    groups = timing_groups(text, start, end)
    if not groups:
        raise SystemExit(f"bad view: {port} has no arcs")

    if action == "scale":
        factor = float(sys.argv[5])
        # the first setup arc, or else the first arc of any kind
        chosen = next((group for group in groups if "setup_rising" in text[group[0]:group[1]]), groups[0])
        body = text[chosen[0]:chosen[1]]
        scaled = re.sub(r'values\s*\(([^)]*)\)',
                        lambda values: re.sub(r"-?\d+(\.\d+)?(e-?\d+)?",
                                              lambda number: "%.4g" % (float(number.group(0)) * factor),
                                              values.group(0)),
                        body)
        text = text[:chosen[0]] + scaled + text[chosen[1]:]
        kind = re.search(r"timing_type\s*:\s*(\w+)", body)
        related = re.search(r'related_pin\s*:\s*"([^"]+)"', body)
        print(f"bad view: {port} {kind.group(1) if kind else 'arc'} to {related.group(1) if related else '?'}"
              f" scaled by {factor}")
    elif action == "remove":
        for begin, finish in reversed(groups):
            text = text[:begin] + text[finish:]
        print(f"bad view: {len(groups)} arcs of {port} removed")
    else:
        raise SystemExit(__doc__.strip())

    with open(target, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()

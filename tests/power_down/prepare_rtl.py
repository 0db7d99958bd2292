#!/usr/bin/env python3
import pathlib
import re
import sys

# Icarus cannot parse the implication operator inside a concurrent assertion, even when told to
# skip assertions, so the simulation reads copies of the RTL without them. Immediate assertions
# stay. The edits below rewrite the three constructs that Icarus 13 rejects into equivalent
# ones, and each must match exactly as often as listed, so that a change of the RTL stops the
# simulation here instead of being simulated unedited.
EDITS = {
    "upl_search.sv": [
        (r"state <= range_empty \? IDLE : RUN;", "if (range_empty) state <= IDLE; else state <= RUN;", 1),
    ],
    "upl_tracker.sv": [
        (r"state(\s*)<= \(best_fit \|\| walk_take\) \? ACCEPT : FILL;",
         r"if (best_fit || walk_take) state\1<= ACCEPT; else state\1<= FILL;", 2),
    ],
    "upl_checker.sv": [
        (r"rd_tag\[b\]\[3\]", "rd_tag[b] >= 4'd8", 1),
    ],
}

ASSERTION = re.compile(r"(\b\w+\s*:\s*)?\bassert\s+property\s*\(")


def strip_assertions(text):
    kept = []
    position = 0
    for match in ASSERTION.finditer(text):
        if match.start() < position:
            continue
        depth = 0
        end = match.end() - 1
        while True:
            if text[end] == "(":
                depth += 1
            elif text[end] == ")":
                depth -= 1
                if depth == 0:
                    break
            end += 1
        end = text.index(";", end) + 1
        kept.append(text[position:match.start()])
        kept.append("\n" * text.count("\n", match.start(), end))
        position = end
    kept.append(text[position:])
    return "".join(kept)


out_dir = pathlib.Path(sys.argv[1])
out_dir.mkdir(parents=True, exist_ok=True)

for name in sys.argv[2:]:
    path = pathlib.Path(name)
    text = strip_assertions(path.read_text())
    for pattern, replacement, expected in EDITS.get(path.name, []):
        text, count = re.subn(pattern, replacement, text)
        if count != expected:
            sys.exit(f"{name}: '{pattern}' matched {count} times, expected {expected}")
    (out_dir / path.name).write_text(text)

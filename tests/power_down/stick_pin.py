#!/usr/bin/env python3
"""usage: stick_pin.py NETLIST OUTPUT INSTANCE PIN VALUE

Copies the netlist with one input pin of one instance tied to a constant (VALUE 0 or 1). The
instance is named as in the netlist, without the escape backslash."""
import re
import sys
from pathlib import Path

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(", re.S)

if len(sys.argv) != 6:
    sys.exit(__doc__)
source, output, target, pin, value = sys.argv[1:]
if value not in ("0", "1"):
    sys.exit(f"VALUE is {value}, not 0 or 1")
if not re.fullmatch(r"\w+", pin):
    sys.exit(f"not a pin name: {pin}")

statements = Path(source).read_text().split(";")
found = [number for number, statement in enumerate(statements)
         if (match := INSTANCE.match(statement)) and match.group(2).lstrip("\\") == target]
if len(found) != 1:
    sys.exit(f"{len(found)} instances named {target}")
number = found[0]
connection = re.compile(r"\.(" + pin + r")\s*\(\s*([^()]*?)\s*\)")
old = connection.findall(statements[number])
if len(old) != 1 or not old[0][1]:
    sys.exit(f"{target} has no connected pin {pin}")
statements[number] = connection.sub(lambda m: f".{pin}(1'b{value})", statements[number])
Path(output).write_text(";".join(statements))
print(f"stuck: {target}/{pin} = {value}, was {old[0][1]}")

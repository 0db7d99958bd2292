#!/usr/bin/env python3
"""usage: strip_ports.py IN.v OUT.v PORT..

The cells that drove the removed output ports are left with open outputs.
"""
import re
import sys

source, target, ports = sys.argv[1], sys.argv[2], sys.argv[3:]
text = open(source).read()
for port in ports:
    name = re.escape(port)
    text = re.sub(rf"^\s*{name},\n", "", text, flags=re.M)
    text = re.sub(rf",\s*{name}\);", ");", text)
    text = re.sub(rf"^\s*output\s+(\[\d+:\d+\]\s+)?{name};\n", "", text, flags=re.M)
    text = re.sub(rf"\(\s*\\?{name}(\[\d+\])?\s*\)", "()", text)
open(target, "w").write(text)

#!/usr/bin/env python3
"""usage: stamp.py STAMP [FILE | NAME=VALUE]..

The stamp is rewritten only when the hash of the files and settings changes, so make reruns a stage
when what goes into it changes, not when a file is merely touched.
"""
import hashlib
import os
import sys

stamp = sys.argv[1]
digest = hashlib.sha256()
for item in sys.argv[2:]:
    digest.update(item.encode() + b"\0")
    if "=" not in item:
        with open(item, "rb") as source:
            digest.update(hashlib.sha256(source.read()).digest())
text = digest.hexdigest() + "\n"

old = open(stamp).read() if os.path.exists(stamp) else ""
if text != old:
    os.makedirs(os.path.dirname(stamp) or ".", exist_ok=True)
    with open(stamp, "w") as out:
        out.write(text)

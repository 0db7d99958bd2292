#!/usr/bin/env python3
import json
import sys

design = json.load(open(sys.argv[1]))
key = sys.argv[2]
if key == "files":
    print(" ".join(design["files"]))
elif key == "bench":
    print(" ".join(design["bench"]["files"]))
elif key == "top":
    print(design["top"])
else:
    sys.exit(f"unknown key {key}")

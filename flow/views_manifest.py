"""Writes MANIFEST.txt in a hand-off folder: every view with its size, SHA-256 and the step that made it.

usage: views_manifest.py LEVEL FOLDER

LEVEL is upl_lane or upl_top.
"""

import fnmatch
import hashlib
import pathlib
import subprocess
import sys

level, folder = sys.argv[1], pathlib.Path(sys.argv[2])
stage = {"upl_lane": "make final-lane", "upl_top": "make final-top"}[level]
source = f"build/{level}/final.odb"
layout_script = {"upl_lane": "lane_final.tcl", "upl_top": "top_final.tcl"}[level]
design = level

# first match wins
makers = [
    ("*.gds", f"{stage}, the GDS merge (flow/lane_gds.py)"
              + (", the lanes' GDS merged in" if design == "upl_top" else "")),
    ("*.def", f"{stage} (flow/{layout_script})"),
    ("*_lvs.v", f"make views, flow/views_netlists.tcl from {source}, every cell with supply pins"),
    ("*.v", f"make views, flow/views_netlists.tcl from {source}, without fill, decap and taps"),
    ("*.spef", f"{stage}, extraction with the kit's rules (one RC corner, the same file for every corner)"),
    ("upl_lane_*.lib", "make lane-views (flow/top_lane_views.tcl), one corner a session, routed lane"),
    ("upl_lane.lef", "make lane-views (flow/top_lane_views.tcl), routed lane"),
    ("upl_top_*.lib", "make views (flow/top_views.tcl), one corner a session"),
    ("upl_top.lef", "make views (flow/top_views.tcl)"),
    ("*.sdc", f"make views (flow/views_sdc.tcl) from constraints/ and {source}"),
    ("*.upf", "copied from upf/"),
    ("*_spares.tsv", f"make views, scripts/spare_map.py from build/{level}/final.def"),
    ("*_spares.txt", f"make views, scripts/spare_map.py from build/{level}/final.def"),
    ("ir/*", "make ir-maps (scripts/ir_maps.py) from the sign-off command's IR-drop run"),
]

views = sorted(path for path in folder.rglob("*")
               if path.is_file() and path.suffix not in (".log", ".txt") or path.match("ir/summary.txt")
               or path.match("*_spares.txt"))
if not views:
    sys.exit(f"no views in {folder}")

try:
    commit = subprocess.run(["git", "rev-parse", "--short=12", "HEAD"], capture_output=True, text=True,
                            check=True).stdout.strip()
    dirty = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"], capture_output=True,
                           text=True, check=True).stdout.strip()
    if dirty:
        commit += " with local changes"
except (OSError, subprocess.CalledProcessError):
    commit = "unknown (no git checkout)"

lines = [f"# {design} hand-off views, written by flow/views_manifest.py at commit {commit}",
         "# file  bytes  sha256  made by"]
for path in views:
    name = path.relative_to(folder).as_posix()
    maker = next((text for pattern, text in makers if fnmatch.fnmatch(name, pattern)), None)
    if maker is None:
        sys.exit(f"views: no step is known for {name}")
    digest = hashlib.sha256(path.read_bytes()).hexdigest()
    lines.append(f"{name}  {path.stat().st_size}  {digest}  {maker}")
(folder / "MANIFEST.txt").write_text("\n".join(lines) + "\n")
print(f"views: {len(views)} files in {folder}, commit {commit}")

"""Writes MANIFEST.txt in a hand-off folder: every view with its size, SHA-256 and source commit."""

import hashlib
import pathlib
import subprocess
import sys

folder = pathlib.Path(sys.argv[1])
views = sorted(path for path in folder.iterdir() if path.is_file() and path.suffix not in (".log", ".txt"))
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

lines = [f"# written by flow/views_manifest.py from commit {commit}", "# file  bytes  sha256"]
for path in views:
    digest = hashlib.sha256(path.read_bytes()).hexdigest()
    lines.append(f"{path.name}  {path.stat().st_size}  {digest}")
(folder / "MANIFEST.txt").write_text("\n".join(lines) + "\n")
print(f"views: {len(views)} files in {folder}, commit {commit}")

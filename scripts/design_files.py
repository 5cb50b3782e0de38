#!/usr/bin/env python3
"""Print the RTL file list or include folders from design.json as absolute paths."""
import json
import pathlib
import sys

root = pathlib.Path(__file__).resolve().parent.parent
key = sys.argv[1] if len(sys.argv) > 1 else "files"
design = root / "design.json"
if not design.exists():
    sys.exit(f"design_files: {design} not found")
entries = json.loads(design.read_text()).get(key) or []
print(" ".join(str(root / entry) for entry in entries))

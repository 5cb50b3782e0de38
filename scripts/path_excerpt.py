"""Worst-path excerpt of sign-off timing reports.

Usage: python3 scripts/path_excerpt.py SIGNOFF_FOLDER RUN > excerpt.txt
Reads timing/func/{SS,FF}/{setup,hold}.rpt of a sign-off folder and prints the path of least slack
of each report, as the report gives it.
"""
import re
import sys

folder, run = sys.argv[1], sys.argv[2]
print(f"# Worst setup and hold paths in func at SS and FF, sign-off run {run}")
print("# Written by scripts/path_excerpt.py from the sign-off folder's timing reports; times in ns")
for corner in ("SS", "FF"):
    for check in ("setup", "hold"):
        path = f"{folder}/timing/func/{corner}/{check}.rpt"
        text = open(path).read()
        paths = ["Startpoint:" + p for p in text.split("Startpoint:")[1:]]
        best = None
        for p in paths:
            m = re.search(r"^\s*(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)", p, re.M)
            if not m:
                sys.exit(f"path_excerpt: a path in {path} has no slack line")
            slack = float(m.group(1))
            if best is None or slack < best[0]:
                best = (slack, p[: m.end()])
        if best is None:
            sys.exit(f"path_excerpt: no path in {path}")
        print(f"\n## {check} at {corner}: slack {best[0]:+.4f} ns, least of {len(paths)} paths reported\n")
        print(best[1].rstrip())

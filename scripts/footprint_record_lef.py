"""LEF abstract written from a footprint record, for the footprint check's bad cases.

Usage: python3 scripts/footprint_record_lef.py RECORD.json OUT.lef
"""
import json
import sys

record_path, out_path = sys.argv[1], sys.argv[2]
with open(record_path) as file:
    record = json.load(file)

outline = record["outline"]
lines = ["VERSION 5.8 ;", 'BUSBITCHARS "[]" ;', 'DIVIDERCHAR "/" ;', f"MACRO {record['macro']}",
         f"  CLASS {outline['class']} ;"]
if outline.get("origin"):
    lines.append(f"  ORIGIN {outline['origin']} ;")
if outline.get("foreign"):
    lines.append(f"  FOREIGN {outline['foreign']} ;")
lines.append(f"  SIZE {outline['size']} ;")

# One port a pin, its shapes grouped by layer
for name, pin in record["pins"].items():
    lines += [f"  PIN {name}", f"    DIRECTION {pin['direction']} ;", f"    USE {pin['use']} ;", "    PORT"]
    for shape in pin["shapes"]:
        layer, rest = shape.split(" ", 1)
        lines += [f"      LAYER {layer} ;", f"        {rest} ;"]
    lines += ["    END", f"  END {name}"]
lines += [f"END {record['macro']}", "END LIBRARY"]

with open(out_path, "w") as file:
    file.write("\n".join(lines) + "\n")
print(f"Footprint record LEF: {len(record['pins'])} pins of release {record['release']} written to {out_path}")

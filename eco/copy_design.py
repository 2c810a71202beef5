# Patched design description

import json
import sys

source = sys.argv[1]
period_ns = float(sys.argv[2]) if len(sys.argv) > 2 else None
path = f"{source}/design.json"
with open(path) as handle:
    design = json.load(handle)

# Point the RTL and the bench at the patched copies
design["files"] = [f"{source}/{name}" for name in design["files"]]
design["bench"]["files"] = [f"{source}/{name}" for name in design["bench"]["files"]]

# Give a speed grade its own period
if period_ns is not None:
    for clock in design["clocks"]:
        clock["period_ns"] = period_ns
        clock["target_ns"] = period_ns

with open(path, "w") as handle:
    json.dump(design, handle, indent=2)
    handle.write("\n")
print(f"eco: {path} names {len(design['files'])} patched RTL files and {len(design['bench']['plusargs'])} bench runs")

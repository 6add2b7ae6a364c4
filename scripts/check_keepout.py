# Keep-out check of the GDS and the LEF abstract

import os
import re
import sys

import klayout.db as db

gds_file = os.environ["CHECK_GDS"]
lef_file = os.environ["CHECK_LEF"]
floorplan_file = os.environ["CHECK_FLOORPLAN"]
fault = os.environ.get("CHECK_FAULT", "")
layers = {"M1": (19, 0), "M2": (20, 0), "M3": (30, 0), "M4": (40, 0), "M5": (50, 0)}
pin_purpose = 251

# Read the keep-out that the floorplan drew
with open(floorplan_file) as report:
    match = re.search(r"^keepout_um (\S+) (\S+) (\S+) (\S+)$", report.read(), re.M)
if match is None:
    print(f"FAIL keepout: {floorplan_file} gives no keep-out")
    sys.exit(1)
x0, y0, x1, y1 = (float(value) for value in match.groups())
print(f"keep-out: ({x0:.3f}, {y0:.3f}) to ({x1:.3f}, {y1:.3f}) um")


def inside(left, bottom, right, top):
    return right > x0 and left < x1 and top > y0 and bottom < y1


failed = 0

# Count the GDS shapes on M1 to M5 that reach into the keep-out
print(f"keep-out: reading {gds_file}")
layout = db.Layout()
layout.read(gds_file)
top = layout.top_cell()
box = db.DBox(x0, y0, x1, y1).to_itype(layout.dbu)
if fault == "gds":
    wire = db.DBox(x0 + 4.0, y0 + 4.0, x0 + 6.0, y0 + 4.5)
    top.shapes(layout.layer(*layers["M3"])).insert(wire)
    print("fault: drew an M3 wire into the keep-out")
gds_shapes = {}
for name, (number, datatype) in layers.items():
    count = 0
    for purpose in (datatype, pin_purpose):
        index = layout.find_layer(number, purpose)
        if index is None:
            continue
        region = db.Region(top.begin_shapes_rec_touching(index, box)) & db.Region(box)
        count += sum(1 for polygon in region.each() if polygon.area() > 0)
    gds_shapes[name] = count
gds_total = sum(gds_shapes.values())
detail = ", ".join(f"{name} {count}" for name, count in gds_shapes.items())
status = "PASS" if gds_total == 0 else "FAIL"
failed += gds_total != 0
print(f"{status} keepout_gds: {gds_total} shapes on M1 to M5 inside ({detail})")

# Find the abstract's shapes on M1 to M5 that cover any of the keep-out
print(f"keep-out: reading {lef_file}")
with open(lef_file) as lef:
    text = lef.read()
if fault == "lef":
    text = text.replace("    LAYER M4 ;\n", f"    LAYER M4 ;\n     RECT  {x0:.3f} {y0:.3f} {x1:.3f} {y1:.3f} ;\n", 1)
    print("fault: closed M4 over the keep-out in the abstract")
layer = None
lef_rects = 0
lef_inside = []
for line in text.splitlines():
    words = line.split()
    if len(words) >= 2 and words[0] == "LAYER":
        layer = words[1]
    elif words and words[0] in ("END", "PIN", "PORT", "OBS", "MACRO"):
        layer = None
    elif layer in layers and words[:1] == ["RECT"]:
        left, bottom, right, top_edge = (float(value) for value in words[1:5])
        lef_rects += 1
        if inside(left, bottom, right, top_edge):
            lef_inside.append(f"{layer} {left} {bottom} {right} {top_edge}")
    elif layer in layers and words[:1] == ["POLYGON"]:
        print(f"FAIL keepout_lef: polygon on {layer} not read: {line.strip()}")
        sys.exit(1)
if lef_rects == 0:
    print(f"FAIL keepout_lef: {lef_file} has no shape on M1 to M5")
    sys.exit(1)
status = "PASS" if not lef_inside else "FAIL"
failed += bool(lef_inside)
print(f"{status} keepout_lef: {len(lef_inside)} of {lef_rects} shapes on M1 to M5 cover the keep-out {lef_inside[:2]}")

sys.exit(1 if failed else 0)

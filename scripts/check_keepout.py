# Keep-out check of the GDS and the LEF abstract

import os
import re
import sys

import klayout.db as db

gds_file = os.environ["CHECK_GDS"]
lef_file = os.environ["CHECK_LEF"]
floorplan_file = os.environ["CHECK_FLOORPLAN"]
channel_file = os.environ.get("CHECK_CHANNEL", "")
fault = os.environ.get("CHECK_FAULT", "")
layers = {"M1": (19, 0), "M2": (20, 0), "M3": (30, 0), "M4": (40, 0), "M5": (50, 0)}
cuts = {}
pin_purpose = 251
span = "M1 to M5"
gds_span = span

# Open M6, M7 and their cuts for the monitor channel
if channel_file:
    layers.update({"M6": (60, 0), "M7": (70, 0)})
    cuts = {"V5": (55, 0), "V6": (65, 0), "V7": (75, 0)}
    span = "M1 to M7"
    gds_span = "M1 to M7 and V5 to V7"
    def_file = os.environ.get("CHECK_DEF", "")
    platform_dir = os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7")
    tech_lef_file = os.path.join(platform_dir, "lef", "asap7_tech_1x_201209.lef")
    inputs = {
        "CHECK_GDS": gds_file,
        "CHECK_LEF": lef_file,
        "CHECK_FLOORPLAN": floorplan_file,
        "CHECK_CHANNEL": channel_file,
        "CHECK_DEF": def_file,
        "technology LEF": tech_lef_file,
    }
    for name, path in inputs.items():
        if not os.path.isfile(path):
            print(f"FAIL channel_inputs: {name} file {path or '(not set)'} is missing")
            sys.exit(1)

# Read the keep-out that the floorplan drew
with open(floorplan_file) as report:
    match = re.search(r"^keepout_um (\S+) (\S+) (\S+) (\S+)$", report.read(), re.M)
if match is None:
    print(f"FAIL keepout: {floorplan_file} gives no keep-out")
    sys.exit(1)
x0, y0, x1, y1 = (float(value) for value in match.groups())
print(f"keep-out: ({x0:.3f}, {y0:.3f}) to ({x1:.3f}, {y1:.3f}) um")

failed = 0


def check(name, ok, detail):
    global failed
    failed += not ok
    print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")


def overlaps(area, left, bottom, right, top):
    return right > area[0] and left < area[2] and top > area[1] and bottom < area[3]


def same(first, second):
    return all(abs(a - b) < 0.0005 for a, b in zip(first, second))


def box_text(area):
    return f"({area[0]:.3f}, {area[1]:.3f}) to ({area[2]:.3f}, {area[3]:.3f})"


def report_values(text, key, count, kind):
    lines = re.findall(rf"^{key}(?:\s.*)?$", text, re.M)
    if not lines:
        print(f"FAIL channel_report: {channel_file} has no {key} line")
        sys.exit(1)
    try:
        values = [kind(word) for word in lines[0].split()[1:]]
    except ValueError:
        values = []
    if len(values) != count:
        print(f"FAIL channel_report: cannot read '{lines[0]}'")
        sys.exit(1)
    return values


keepout = (x0, y0, x1, y1)

# Read the change's keep-out and channel
if channel_file:
    print(f"channel: reading {channel_file}")
    with open(channel_file) as report:
        channel_text = report.read()

    change_keepout = report_values(channel_text, "keepout_um", 4, float)
    channel = report_values(channel_text, "channel_um", 4, float)
    tracks_needed = report_values(channel_text, "channel_m7_tracks", 1, int)[0]
    cx0, cy0, cx1, cy1 = channel
    check("channel_report", same(change_keepout, keepout),
          f"keep-out {box_text(change_keepout)} um against the floorplan's {box_text(keepout)} um, "
          f"channel {box_text(channel)} um, {tracks_needed} M7 tracks needed")

# Count the GDS shapes that reach into the keep-out
print(f"keep-out: reading {gds_file}")
layout = db.Layout()
layout.read(gds_file)
top = layout.top_cell()
if fault == "gds":
    wire = db.DBox(x0 + 4.0, y0 + 4.0, x0 + 6.0, y0 + 4.5)
    top.shapes(layout.layer(*layers["M3"])).insert(wire)
    print("fault: drew an M3 wire into the keep-out")
if channel_file and fault == "gds_m7":
    wire = db.DBox(cx0 + 0.6, cy0 + 10.0, cx0 + 0.632, cy0 + 20.0)
    top.shapes(layout.layer(*layers["M7"])).insert(wire)
    print("fault: drew an M7 wire into the channel")
if channel_file and fault == "gds_via":
    cut = db.DBox(x0 + 8.0, y0 + 8.0, x0 + 8.032, y0 + 8.032)
    top.shapes(layout.layer(*cuts["V6"])).insert(cut)
    print("fault: drew a V6 cut into the keep-out")


def count_inside(names, area):
    box = db.DBox(*area).to_itype(layout.dbu)
    counts = {}
    for name in names:
        if name in layers:
            number, datatype = layers[name]
            purposes = (datatype, pin_purpose)
        else:
            number, datatype = cuts[name]
            purposes = (datatype,)
        count = 0
        for purpose in purposes:
            index = layout.find_layer(number, purpose)
            if index is None:
                continue
            region = db.Region(top.begin_shapes_rec_touching(index, box)) & db.Region(box)
            count += sum(1 for polygon in region.each() if polygon.area() > 0)
        counts[name] = count
    return counts


def shape_detail(counts):
    return ", ".join(f"{name} {count}" for name, count in counts.items())


gds_shapes = count_inside([*layers, *cuts], keepout)
gds_total = sum(gds_shapes.values())
check("keepout_gds", gds_total == 0, f"{gds_total} shapes on {gds_span} inside ({shape_detail(gds_shapes)})")

# Count the GDS shapes on M6 and M7 in the channel
if channel_file:
    channel_shapes = count_inside(["M6", "M7"], channel)
    channel_total = sum(channel_shapes.values())
    check("channel_gds", channel_total == 0,
          f"{channel_total} shapes on M6 and M7 inside the channel ({shape_detail(channel_shapes)})")

# Find the abstract's shapes that cover any of the keep-out
print(f"keep-out: reading {lef_file}")
with open(lef_file) as lef:
    text = lef.read()
if fault == "lef":
    text = text.replace("    LAYER M4 ;\n", f"    LAYER M4 ;\n     RECT  {x0:.3f} {y0:.3f} {x1:.3f} {y1:.3f} ;\n", 1)
    print("fault: closed M4 over the keep-out in the abstract")
coordinate = r"(-?[0-9.]+)"
rect_pattern = re.compile(rf"RECT\s+{coordinate}\s+{coordinate}\s+{coordinate}\s+{coordinate}\s*;$")
layer = None
lef_shapes = []
cut_shapes = []
for line in text.splitlines():
    words = line.split()
    if len(words) >= 2 and words[0] == "LAYER":
        layer = words[1]
    elif words and words[0] in ("END", "PIN", "PORT", "OBS", "MACRO"):
        layer = None
    elif layer in layers and words[:1] == ["RECT"]:
        match = rect_pattern.match(line.strip())
        if match is None:
            print(f"FAIL keepout_lef: rect on {layer} not read: {line.strip()}")
            sys.exit(1)
        lef_shapes.append((layer, *(float(value) for value in match.groups())))
    elif layer in layers and words[:1] == ["POLYGON"]:
        print(f"FAIL keepout_lef: polygon on {layer} not read: {line.strip()}")
        sys.exit(1)
    elif channel_file and layer and re.fullmatch(r"V[0-9]", layer) and words[:1] in (["RECT"], ["POLYGON"]):
        match = rect_pattern.match(line.strip())
        if match is None:
            print(f"FAIL opening_cuts: shape on {layer} not read: {line.strip()}")
            sys.exit(1)
        cut_shapes.append((layer, *(float(value) for value in match.groups())))
if not lef_shapes:
    print(f"FAIL keepout_lef: {lef_file} has no shape on {span}")
    sys.exit(1)


def shape_text(shape):
    return " ".join(str(value) for value in shape)


# Apply the abstract's channel faults
if channel_file:
    middle = (cy0 + cy1) / 2
    if fault == "lef_channel":
        lef_shapes.append(("M7", cx0, round(cy0 + 5.0, 3), round((cx0 + cx1) / 2, 3), round(cy0 + 6.0, 3)))
        print("fault: closed M7 over part of the channel in the abstract")
    if fault == "lef_north":
        lef_shapes.append(("M6", round(cx0 - 0.5, 3), round(cy1 - 0.5, 3), round(cx1 + 0.5, 3), cy1))
        print("fault: closed M6 across the channel's north end in the abstract")
    if fault == "lef_cut":
        cut_shapes.append(("V6", cx0, round(cy0 + 10.0, 3), cx1, round(cy0 + 11.0, 3)))
        print("fault: closed V6 over part of the channel in the abstract")
    if fault == "lef_narrow":
        for index, (name, left, bottom, right, top_edge) in enumerate(lef_shapes):
            if name == "M7" and abs(right - cx0) < 0.0005 and bottom < middle < top_edge:
                lef_shapes[index] = (name, left, bottom, round(right + 0.2, 3), top_edge)
                print(f"fault: widened the M7 obstruction west of the channel to x {right + 0.2:.3f} um")

lef_inside = [shape_text(shape) for shape in lef_shapes if overlaps(keepout, *shape[1:])]
check("keepout_lef", not lef_inside,
      f"{len(lef_inside)} of {len(lef_shapes)} shapes on {span} cover the keep-out {lef_inside[:2]}")

if channel_file:
    upper_shapes = [shape for shape in lef_shapes if shape[0] in ("M6", "M7")]

    # Find the abstract's M6 and M7 shapes over the channel
    channel_cover = [shape_text(shape) for shape in upper_shapes if overlaps(channel, *shape[1:])]
    check("channel_lef", not channel_cover,
          f"{len(channel_cover)} of {len(upper_shapes)} shapes on M6 and M7 cover the channel {channel_cover[:2]}")

    # Find the abstract's cut-layer shapes over the opening, which would close the vias between its metals
    cut_cover = [shape_text(shape) for shape in cut_shapes if overlaps(keepout, *shape[1:]) or overlaps(channel, *shape[1:])]
    check("opening_cuts", not cut_cover,
          f"{len(cut_cover)} of {len(cut_shapes)} shapes on cut layers cover the keep-out or the channel {cut_cover[:2]}")

    # Follow the opening to the die's north edge
    match = re.search(r"^\s*SIZE (\S+) BY (\S+) ;$", text, re.M)
    if match is None:
        print(f"FAIL channel_north: {lef_file} gives no SIZE")
        sys.exit(1)
    die_width, die_height = (float(value) for value in match.groups())
    strip = (cx0, cy0, cx1, die_height)
    blocking = [shape for shape in upper_shapes if overlaps(strip, *shape[1:])]
    reach = max(cy0, min([die_height] + [shape[2] for shape in blocking]))
    starts = abs(cy0 - y1) < 0.0005 and x0 <= cx0 and cx1 <= x1
    ends = abs(cy1 - die_height) < 0.0005
    check("channel_north", starts and ends and not blocking,
          f"channel from y {cy0:.3f} um (keep-out top {y1:.3f}) to {cy1:.3f} um (die top {die_height:.3f}), "
          f"open on M6 and M7 up to y {reach:.3f} um")

    # Read the M7 wire width and spacing of the technology
    print(f"channel: reading {tech_lef_file}")
    with open(tech_lef_file) as tech_lef:
        match = re.search(r"^LAYER M7$(.*?)^END M7$", tech_lef.read(), re.M | re.S)
    section = match.group(1) if match else ""
    width_match = re.search(r"^\s*WIDTH ([0-9.]+) ;", section, re.M)
    table_match = re.search(r"SPACINGTABLE(.*?);", section, re.S)
    if width_match is None or table_match is None:
        print(f"FAIL channel_tracks: {tech_lef_file} gives no M7 WIDTH or SPACINGTABLE")
        sys.exit(1)
    wire_width = float(width_match.group(1))
    # Take the spacing from the table's widest row, because the abstract's obstructions are wide shapes.
    spacing = float(table_match.group(1).split("WIDTH")[-1].split()[-1])

    # Read the M7 track grid of the DEF
    print(f"channel: reading {def_file}")
    units = None
    grid = None
    with open(def_file) as def_text:
        for line in def_text:
            if line.startswith("COMPONENTS"):
                break
            units_match = re.match(r"UNITS DISTANCE MICRONS (\d+) ;", line)
            if units_match:
                units = int(units_match.group(1))
            tracks_match = re.match(r"TRACKS X (-?\d+) DO (\d+) STEP (\d+) LAYER M7 ;", line)
            if tracks_match:
                grid = [int(value) for value in tracks_match.groups()]
    if units is None or grid is None:
        print(f"FAIL channel_tracks: {def_file} gives no UNITS DISTANCE MICRONS or no M7 TRACKS X")
        sys.exit(1)
    offset, track_count, pitch = grid

    # Measure the M7 opening at the channel's mid height
    centre = (cx0 + cx1) / 2
    crossing = [shape for shape in upper_shapes if shape[0] == "M7" and shape[2] < middle < shape[4]]
    if any(left < centre < right for _, left, _, right, _ in crossing):
        west = east = centre
    else:
        west = max([0.0] + [right for _, _, _, right, _ in crossing if right <= centre])
        east = min([die_width] + [left for _, left, _, _, _ in crossing if left >= centre])

    # Count the tracks whose wire keeps the spacing from both sides
    west_units = round(west * units)
    east_units = round(east * units)
    spacing_units = round(spacing * units)
    width_units = round(wire_width * units)
    first = -(-(2 * (west_units + spacing_units) + width_units - 2 * offset) // (2 * pitch))
    last = (2 * (east_units - spacing_units) - width_units - 2 * offset) // (2 * pitch)
    first = max(first, 0)
    last = min(last, track_count - 1)
    fitting = max(0, last - first + 1)
    if fitting:
        positions = f"{(offset + first * pitch) / units:.3f} to {(offset + last * pitch) / units:.3f} um"
    else:
        positions = "none"
    check("channel_tracks", fitting >= tracks_needed,
          f"M7 opening {west:.3f} to {east:.3f} um ({east - west:.3f} um) at y {middle:.3f} um holds "
          f"{fitting} tracks of {wire_width:.3f} um at {spacing:.3f} um spacing (tracks {positions}), "
          f"{tracks_needed} needed")

sys.exit(1 if failed else 0)

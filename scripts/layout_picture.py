"""Draws a placed or routed DEF as a PNG: macros, and standard cells coloured by unit.

Run as: klayout -zz -r scripts/layout_picture.py -rd def_file=FILE -rd png_file=FILE

With -rd changed=PATTERNS (comma-separated name patterns) and -rd spares=PATTERNS,
the units are drawn pale and the matching cells in strong colours, each with a
ring around it, so that an ECO can be seen at the size of the picture. With
-rd window=X1,Y1,X2,Y2 (um) the picture shows that part of the die, and marked
cells are drawn without rings. With -rd masters=PATTERNS the cells whose master
matches are drawn in the strong colour of changed cells, without rings, such as
the cells of one threshold voltage.
"""
import fnmatch
import glob
import os

import pya

PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
LEF_DIR = os.path.join(PLATFORM, "lef")
MACROS = ["fakeram7_256x32", "fakeram7_256x34", "fakeregfile_128x64", "fakeregfile_64x64"]
UNITS = [
    ("u_relock", "#d62728"),
    ("u_replay", "#1f77b4"),
    ("u_xbar", "#2ca02c"),
    ("u_predictor", "#9467bd"),
    ("u_ingest", "#ff7f0e"),
    ("u_drain", "#8c564b"),
    ("u_regs", "#e377c2"),
    ("u_apb_bridge", "#e377c2"),
]
OTHER = "#7f7f7f"
MACRO = "#303030"
CHANGED = "#e00000"
SPARE = "#0050ff"
RING_UM = 1.6

# LIBRARY SIZES
sizes = {}
lef_files = [os.path.join(LEF_DIR, "asap7_tech_1x_201209.lef")]
lef_files += sorted(glob.glob(os.path.join(LEF_DIR, "asap7sc7p5t_28_*_1x_220121a.lef")))
lef_files += [os.path.join(LEF_DIR, name + ".lef") for name in MACROS]
for path in lef_files:
    macro = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))

# COMPONENTS
units_per_um = 1000.0
die = None
components = []
with open(def_file) as handle:
    text = handle.read()
for statement in text.split(";"):
    words = statement.split()
    if not words:
        continue
    if words[0] == "UNITS" and len(words) >= 4:
        units_per_um = float(words[3])
    elif words[0] == "DIEAREA":
        numbers = [float(word) for word in words if word.lstrip("-").isdigit()]
        die = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
    elif words[0] == "-" and len(words) >= 3 and ("PLACED" in words or "FIXED" in words):
        key = "PLACED" if "PLACED" in words else "FIXED"
        at = words.index(key)
        x = float(words[at + 2])
        y = float(words[at + 3])
        orient = words[at + 5]
        components.append((words[1], words[2], x, y, orient))

# REDRAW
picture = pya.Layout()
picture.dbu = 1.0 / units_per_um
canvas = picture.create_cell("picture")
changed_patterns = [p for p in globals().get("changed", "").split(",") if p]
spare_patterns = [p for p in globals().get("spares", "").split(",") if p]
master_patterns = [p for p in globals().get("masters", "").split(",") if p]
marking = bool(changed_patterns or spare_patterns or master_patterns)
window = [float(value) for value in globals().get("window", "").split(",") if value]
if window and len(window) != 4:
    raise SystemExit("layout_picture: window takes four values")
if marking:
    UNITS = [(prefix, "#dcdcdc") for prefix, _ in UNITS]
    OTHER = "#e8e8e8"
    MACRO = "#a0a0a0"
palette = UNITS + [("other", OTHER), ("macro", MACRO), ("die", "#000000"),
                   ("changed", CHANGED), ("spare", SPARE)]
layers = {}
for index, (prefix, colour) in enumerate(palette):
    layers[prefix] = picture.layer(index + 1, 0)

left, bottom, right, top = [int(value) for value in die]
edge = int(0.3 * units_per_um)
for box in (pya.Box(left, bottom, right, bottom + edge), pya.Box(left, top - edge, right, top),
            pya.Box(left, bottom, left + edge, top), pya.Box(right - edge, bottom, right, top)):
    canvas.shapes(layers["die"]).insert(box)
marks = []
for name, master, x, y, orient in components:
    if master not in sizes or "TAPCELL" in master or "FILLER" in master or "DECAP" in master:
        continue
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    box = pya.Box(int(x), int(y), int(x + width * units_per_um), int(y + height * units_per_um))
    if master in MACROS:
        canvas.shapes(layers["macro"]).insert(box)
        continue
    layer = layers["other"]
    clean = name.replace("\\", "")
    mark = None
    if any(fnmatch.fnmatchcase(clean, pattern) for pattern in changed_patterns):
        mark = "changed"
    elif any(fnmatch.fnmatchcase(clean, pattern) for pattern in spare_patterns):
        mark = "spare"
    elif any(fnmatch.fnmatchcase(master, pattern) for pattern in master_patterns):
        marks.append(("changed", None, box))
        continue
    if mark and window:
        marks.append((mark, None, box))
        continue
    if mark:
        centre = box.center()
        ring = int(RING_UM * units_per_um)
        outer = pya.Box(centre.x - ring, centre.y - ring, centre.x + ring, centre.y + ring)
        inner = pya.Box(centre.x - ring // 2, centre.y - ring // 2, centre.x + ring // 2, centre.y + ring // 2)
        marks.append((mark, pya.Region(outer) - pya.Region(inner), box))
        continue
    for prefix, _ in UNITS:
        if clean.startswith(prefix + ".") or clean.startswith(prefix + "/"):
            layer = layers[prefix]
            break
    canvas.shapes(layer).insert(box)

# Marked cells go on top of the others.
for mark, ring, box in marks:
    if ring is not None:
        canvas.shapes(layers[mark]).insert(ring)
    canvas.shapes(layers[mark]).insert(box)

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
picture_index = view.show_layout(picture, False)
view.max_hier()
for index, (prefix, colour) in enumerate(palette):
    properties = pya.LayerPropertiesNode()
    properties.source = f"{index + 1}/0@{picture_index + 1}"
    properties.fill_color = int(colour[1:], 16)
    properties.frame_color = int(colour[1:], 16)
    properties.dither_pattern = 0
    properties.width = 1
    view.insert_layer(view.end_layers(), properties)
if window:
    x1, y1, x2, y2 = window
    view.zoom_box(pya.DBox(x1, y1, x2, y2))
else:
    view.zoom_fit()
view.save_image(png_file, 1200, 820)
print("wrote", png_file)

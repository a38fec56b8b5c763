"""Draws the clock tree of a DEF as a PNG: each clock net as lines from its driver to its loads.

Run as: klayout -zz -r scripts/clock_picture.py -rd def_file=FILE -rd png_file=FILE
"""
import pya

TRUNK = "#d62728"   # nets that drive buffers or clock gates
LEAF = "#9ecae1"    # nets that drive registers and macros
CELL = "#000000"    # tree buffers and clock gates
MACRO = "#b0b0b0"
MACROS = ("fakeram7_256x32", "fakeregfile_128x64", "fakeregfile_64x64")
MACRO_SIZES = {"fakeram7_256x32": (8.36, 42.0), "fakeregfile_128x64": (8.36, 33.6),
               "fakeregfile_64x64": (8.36, 28.0)}

# DEF
units_per_um = 1000.0
die = None
places = {}
masters = {}
pins = {}
clock_nets = []
with open(def_file) as handle:
    text = handle.read()
section = None
for statement in text.split(";"):
    words = statement.split()
    # A section's END carries no semicolon, so it opens the next statement.
    while len(words) >= 2 and words[0] == "END":
        section = None
        words = words[2:]
    if not words:
        continue
    if words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS", "REGIONS", "GROUPS", "VIAS"):
        section = words[0]
        words = words[2:]
        if not words:
            continue
    if words[0] == "UNITS" and len(words) >= 4:
        units_per_um = float(words[3])
    elif words[0] == "DIEAREA":
        numbers = [float(word) for word in words if word.lstrip("-").isdigit()]
        die = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
    elif section == "COMPONENTS" and words[0] == "-" and ("PLACED" in words or "FIXED" in words):
        key = "PLACED" if "PLACED" in words else "FIXED"
        at = words.index(key)
        places[words[1]] = (float(words[at + 2]), float(words[at + 3]))
        masters[words[1]] = words[2]
    elif section == "PINS" and words[0] == "-" and "PLACED" in words:
        at = words.index("PLACED")
        pins[words[1]] = (float(words[at + 2]), float(words[at + 3]))
    elif section == "NETS" and words[0] == "-" and "CLOCK" in words:
        terminals = []
        index = 2
        while index + 3 < len(words) and words[index] == "(":
            terminals.append((words[index + 1], words[index + 2]))
            index += 4
        clock_nets.append(terminals)

# REDRAW
picture = pya.Layout()
picture.dbu = 1.0 / units_per_um
canvas = picture.create_cell("picture")
palette = [("macro", MACRO), ("leaf", LEAF), ("trunk", TRUNK), ("cell", CELL), ("die", "#000000")]
layers = {name: picture.layer(index + 1, 0) for index, (name, _) in enumerate(palette)}

left, bottom, right, top = [int(value) for value in die]
edge = int(0.3 * units_per_um)
for box in (pya.Box(left, bottom, right, bottom + edge), pya.Box(left, top - edge, right, top),
            pya.Box(left, bottom, left + edge, top), pya.Box(right - edge, bottom, right, top)):
    canvas.shapes(layers["die"]).insert(box)
for name, master in masters.items():
    if master in MACROS:
        x, y = places[name]
        width, height = MACRO_SIZES[master]
        canvas.shapes(layers["macro"]).insert(
            pya.Box(int(x), int(y), int(x + width * units_per_um), int(y + height * units_per_um)))


def is_tree_cell(name):
    master = masters.get(name, "")
    return master.startswith("ICG") or (master.startswith("BUF") and "clk" in name)


def location(instance, pin):
    if instance == "PIN":
        return pins.get(pin)
    return places.get(instance)


line_width = int(0.25 * units_per_um)
for terminals in clock_nets:
    driver = None
    for instance, pin in terminals:
        if instance == "PIN" or pin in ("Y", "GCLK"):
            driver = (instance, pin)
            break
    if driver is None or location(*driver) is None:
        continue
    start = location(*driver)
    loads = [terminal for terminal in terminals if terminal != driver]
    trunk = any(is_tree_cell(instance) for instance, _ in loads)
    layer = layers["trunk" if trunk else "leaf"]
    for instance, pin in loads:
        end = location(instance, pin)
        if end is None:
            continue
        path = pya.Path([pya.Point(int(start[0]), int(start[1])), pya.Point(int(end[0]), int(end[1]))],
                        line_width if trunk else line_width // 2)
        canvas.shapes(layer).insert(path)
    if driver[0] != "PIN" and is_tree_cell(driver[0]):
        x, y = start
        size = int(0.8 * units_per_um)
        canvas.shapes(layers["cell"]).insert(pya.Box(int(x) - size, int(y) - size, int(x) + size, int(y) + size))

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
picture_index = view.show_layout(picture, False)
view.max_hier()
for index, (name, colour) in enumerate(palette):
    properties = pya.LayerPropertiesNode()
    properties.source = f"{index + 1}/0@{picture_index + 1}"
    properties.fill_color = int(colour[1:], 16)
    properties.frame_color = int(colour[1:], 16)
    properties.dither_pattern = 0
    properties.width = 1
    view.insert_layer(view.end_layers(), properties)
view.zoom_fit()
view.save_image(png_file, 1200, 820)
print("wrote", png_file)

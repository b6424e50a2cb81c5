# ============================================================================
# layout_picture.py : floorplan picture of the final layout
# ============================================================================

import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

layout_def = os.environ["LAYOUT_DEF"]
picture = os.environ["PICTURE"]
run_name = os.environ["RUN_NAME"]
lef_dir = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
width_px = 1200

# ---------------------------------------------------------------- cell sizes
sizes = {}
for name in sorted(os.listdir(lef_dir)):
    if not name.endswith(".lef"):
        continue
    master = None
    with open(os.path.join(lef_dir, name)) as lef:
        for line in lef:
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                master = words[1]
            elif master and len(words) >= 4 and words[0] == "SIZE":
                sizes[master] = (float(words[1]), float(words[3]))
                master = None

# ---------------------------------------------------------------- DEF
die = None
region = None
scale = 1000.0
cells = []
macros = []
pins = []
section = None
pin_name = None
with open(layout_def) as text:
    for line in text:
        words = line.split()
        if not words:
            continue
        if words[0] == "UNITS":
            scale = float(words[3])
        elif words[0] == "DIEAREA":
            numbers = [float(word) for word in re.findall(r"-?\d+", line)]
            die = [value / scale for value in numbers[:4]]
        elif words[0] in ("COMPONENTS", "PINS", "REGIONS") and section is None:
            section = words[0]
        elif words[0] == "END" and len(words) > 1 and words[1] == section:
            section = None
        elif section == "REGIONS" and words[0] == "-" and words[1].startswith("cnu"):
            numbers = [float(word) for word in re.findall(r"-?\d+", line.split(None, 2)[2])]
            region = [value / scale for value in numbers[:4]]
        elif section == "COMPONENTS":
            match = re.match(r"\s*-\s+(\S+)\s+(\S+)\s.*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", line)
            if not match:
                continue
            name, master, x, y, orientation = match.groups()
            if master not in sizes:
                sys.exit(f"layout_picture: no LEF size for {master}")
            width, height = sizes[master]
            if orientation in ("E", "W", "FE", "FW"):
                width, height = height, width
            entry = (name.replace("\\", ""), master, float(x) / scale, float(y) / scale, width, height)
            if master.startswith("fakeram"):
                macros.append(entry)
            else:
                cells.append(entry)
        elif section == "PINS":
            if words[0] == "-":
                pin_name = words[1]
            elif words[0] == "+" and words[1] in ("FIXED", "PLACED") and pin_name:
                numbers = [float(word) for word in re.findall(r"-?\d+", line)]
                pins.append((pin_name, numbers[0] / scale, numbers[1] / scale))
                pin_name = None

if die is None or not cells or not macros:
    sys.exit(f"layout_picture: no die, cells or macros read from {layout_def}")

# ---------------------------------------------------------------- units and colours
# Cells are named after the unit instance that holds them. Buffers that
# placement, repair and the tree added carry no unit name.
units = [
    ("ingest",          r"u_ingest\.",                 "#e6194b"),
    ("codeword buffer", r"u_cwbuf\.",                  "#f58231"),
    ("row decoder",     r"u_row_decoder\.",            "#ffe119"),
    ("VNU",             r"u_vnu\.",                    "#3cb44b"),
    ("outer control",   r"u_outer_ctrl\.",             "#008080"),
    ("CNU, ECS units",  r"gen_cnu\[\d+\]\.u_cnu\.u_ecs", "#911eb4"),
    ("CNU, other",      r"gen_cnu\[\d+\]\.u_cnu\.",    "#dcbeff"),
    ("re-decode",       r"u_redecode\.",               "#4363d8"),
    ("output",          r"u_output\.",                 "#42d4f4"),
    ("registers (CSR)", r"u_csr\.",                    "#f032e6"),
    ("clocks, resets",  r"(u_clkrst\.|u_gate_|clkbuf_|sram_clock_)", "#000000"),
    ("spare cells",     r"spare_",                     "#808000"),
    ("buffers, repair", r".",                          "#a9a9a9"),
]
patterns = [(label, re.compile(pattern), colour) for label, pattern, colour in units]
skipped = re.compile(r"^(FILLER|DECAP|TAPCELL|TAP)")

# ---------------------------------------------------------------- drawing
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
index = view.create_layout(False)
layout = view.cellview(index).layout()
layout.dbu = 0.001
top = layout.create_cell("picture")


def layer_of(number, fill, frame, dither=0, line_width=1, transparent=False):
    layer = layout.layer(number, 0)
    properties = lay.LayerPropertiesNode()
    properties.source = f"{number}/0@1"
    properties.fill_color = int(fill.lstrip("#"), 16)
    properties.frame_color = int(frame.lstrip("#"), 16)
    properties.dither_pattern = dither
    properties.width = line_width
    properties.transparent = transparent
    view.insert_layer(view.end_layers(), properties)
    return layer


def box(x, y, width, height):
    return db.DBox(x, y, x + width, y + height)


generator = db.TextGenerator.default_generator()


def text(layer, string, x, y, size, centre=False):
    shapes = generator.text(string, layout.dbu, size)
    bounds = shapes.bbox()
    dx = x / layout.dbu - (bounds.center().x if centre else bounds.left)
    dy = y / layout.dbu - (bounds.center().y if centre else bounds.bottom)
    top.shapes(layer).insert(shapes.moved(int(dx), int(dy)))


# Outlines: die and core, the CNU region, the macros
die_layer = layer_of(1, "#ffffff", "#000000", dither=1, line_width=2)
core_layer = layer_of(2, "#ffffff", "#808080", dither=1)
region_layer = layer_of(3, "#ffffff", "#911eb4", dither=1, line_width=3)
macro_layer = layer_of(4, "#e8e8e8", "#202020", dither=0, line_width=2)
label_layer = layer_of(5, "#000000", "#000000")
unit_layers = [layer_of(10 + number, colour, colour) for number, (label, pattern, colour) in enumerate(patterns)]
pin_layers = {}

die_x0, die_y0, die_x1, die_y1 = die
top.shapes(die_layer).insert(db.DBox(die_x0, die_y0, die_x1, die_y1))
core_margin = 2.16
top.shapes(core_layer).insert(db.DBox(die_x0 + core_margin, die_y0 + core_margin, die_x1 - core_margin, die_y1 - core_margin))

# Standard cells by unit
counts = [0] * len(patterns)
for name, master, x, y, width, height in cells:
    if skipped.match(master) or skipped.match(name):
        continue
    for number, (label, pattern, colour) in enumerate(patterns):
        if pattern.match(name):
            top.shapes(unit_layers[number]).insert(box(x, y, width, height))
            counts[number] += 1
            break

# Macros with short names
for name, master, x, y, width, height in macros:
    top.shapes(macro_layer).insert(box(x, y, width, height))
    match = (re.search(r"gen_bank\[(\d+)\]\.u_(hard|rel)_ram", name)
             or re.search(r"gen_record\[(\d+)\]\.u_(record)_ram", name)
             or re.search(r"u_vnu\.u_(c2v|cand)_(\w+?)_?ram(\d?)", name))
    if "gen_bank" in name:
        short = f"{match.group(2)}{match.group(1)}"
    elif "gen_record" in name:
        short = f"rec{match.group(1)}"
    else:
        short = name.split(".")[1].replace("_ram", "").replace("u_", "").replace("cand_", "cand ")
    size = 3.2 if width > 10 else 2.2
    text(label_layer, short, x + width / 2, y + height / 2, size, centre=True)

if region:
    top.shapes(region_layer).insert(db.DBox(*region))
    text(label_layer, "CNU region", region[0] + 1.5, region[3] - 5.5, 3.5)

# Pins by interface, with the side named beside each group
pin_groups = [
    ("ingest in_*",       r"in_",                  "#e6194b"),
    ("output out_*",      r"out_",                 "#0050c8"),
    ("AXI4-Lite s_axi_*", r"s_axi_",               "#f032e6"),
    ("clocks, resets, scan", r"(clk|rst_n|axi_rst_n|axi_phase|scan_)", "#000000"),
]
pin_places = {label: [] for label, pattern, colour in pin_groups}
for number, (label, pattern, colour) in enumerate(pin_groups):
    pin_layers[label] = layer_of(40 + number, colour, colour)
for name, x, y in pins:
    for label, pattern, colour in pin_groups:
        if re.match(pattern, name):
            top.shapes(pin_layers[label]).insert(db.DBox(x - 0.6, y - 0.6, x + 0.6, y + 0.6))
            pin_places[label].append((x, y))
            break
for label, places in pin_places.items():
    if not places:
        continue
    mean_x = sum(x for x, y in places) / len(places)
    mean_y = sum(y for x, y in places) / len(places)
    if mean_x < die_x0 + 10 and mean_y > die_y0 + 10:
        anchor = (die_x0 - 60, mean_y)
    elif mean_x > die_x1 - 10:
        anchor = (die_x1 + 3, mean_y)
    elif mean_y > die_y1 - 10:
        anchor = (mean_x - 20, die_y1 + 3)
    else:
        anchor = (die_x0, die_y0 - 7)
    text(pin_layers[label], label, anchor[0], anchor[1], 3.5)

# Caption and colour legend under the die
caption = f"gcdec, run {run_name}: die {die_x1 - die_x0:.2f} x {die_y1 - die_y0:.2f} um, 18 SRAMs, wires not shown"
text(label_layer, caption, die_x0, die_y1 + 11, 5.0)
legend_y = die_y0 - 16
for number, (label, pattern, colour) in enumerate(patterns):
    x = die_x0 + (number % 4) * 68
    y = legend_y - (number // 4) * 7
    top.shapes(unit_layers[number]).insert(db.DBox(x, y, x + 4, y + 4))
    text(label_layer, f"{label} ({counts[number]})", x + 5.5, y + 0.5, 3.2)

# ---------------------------------------------------------------- image
view.select_cell(top.cell_index(), index)
view.max_hier()
bounds = top.dbbox().enlarged(4, 4)
height_px = int(width_px * bounds.height() / bounds.width())
view.save_image_with_options(picture, width_px, height_px, 0, 0, 0, bounds, False)
print(f"layout_picture: {picture}, {width_px} x {height_px} px, {sum(counts)} cells, {len(macros)} macros, {len(pins)} pins")

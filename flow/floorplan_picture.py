# Floorplan picture

import argparse
import fnmatch
import math
import re
import sys

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser()
parser.add_argument("data", help="objects written by floorplan_picture.tcl")
parser.add_argument("picture", help="PNG file to write")
parser.add_argument("--width", type=int, default=800)
args = parser.parse_args()

# Read the objects
die = core = None
regions = []
macros = []
cells = []
pins = []
supplies = []
spares = []
with open(args.data) as data:
    for line in data:
        fields = line.split()
        kind = fields[0]
        if kind == "die":
            die = [float(value) for value in fields[1:5]]
        elif kind == "core":
            core = [float(value) for value in fields[1:5]]
        elif kind == "region":
            regions.append((fields[1], fields[2], [float(value) for value in fields[3:7]]))
        elif kind == "macro":
            macros.append((fields[1], fields[2], [float(value) for value in fields[3:7]]))
        elif kind == "cell":
            cells.append((fields[1], [float(value) for value in fields[2:6]]))
        elif kind == "pin":
            pins.append((fields[1], [float(value) for value in fields[2:6]]))
        elif kind == "supply":
            supplies.append((fields[1], [float(value) for value in fields[2:6]]))
        elif kind == "spare":
            spares.append((fields[1], [float(value) for value in fields[2:6]]))
print(f"Read {len(regions)} regions, {len(macros)} macros, {len(cells)} cells, "
      f"{len(pins)} pin shapes and {len(supplies)} supply pins")
if die is None or not regions or not macros or not cells or not pins or not supplies:
    sys.exit("Picture data incomplete")

# Styles: fill, frame, frame width, line style, solid or hollow
styles = {
    "always_on": ("#fbf4e8", "#fbf4e8", 0, 0, True),
    "fec": ("#eaf1fa", "#eaf1fa", 0, 0, True),
    "vdd_cells_1": ("#f4e3c6", "#f4e3c6", 0, 0, True),
    "vdd_cells_2": ("#ebcf9f", "#ebcf9f", 0, 0, True),
    "vdd_cells_3": ("#e4c186", "#e4c186", 0, 0, True),
    "fec_cells_1": ("#d6e3f3", "#d6e3f3", 0, 0, True),
    "fec_cells_2": ("#b9cfeb", "#b9cfeb", 0, 0, True),
    "fec_cells_3": ("#a4c0e5", "#a4c0e5", 0, 0, True),
    "die": ("#ffffff", "#555555", 1, 0, False),
    "fec_fence": ("#ffffff", "#1f4e9c", 3, 0, False),
    "zone_fence": ("#ffffff", "#b35c00", 2, 2, False),
    "delay": ("#8fd3c8", "#17695f", 2, 0, True),
    "transmit": ("#cdb6e4", "#5b2f8c", 2, 0, True),
    "back_channel": ("#bfe3a8", "#336e1d", 2, 0, True),
    "tap_VDD": ("#d62728", "#d62728", 1, 0, True),
    "tap_VDD_FEC": ("#1f5fbf", "#1f5fbf", 1, 0, True),
    "tap_VSS": ("#222222", "#222222", 1, 0, True),
    "spare": ("#e8e01c", "#5a5400", 2, 0, True),
    "pin_receive": ("#0e7c61", "#0e7c61", 0, 0, True),
    "pin_transmit": ("#0e7c61", "#0e7c61", 0, 0, True),
    "pin_back_channel": ("#7a5195", "#7a5195", 0, 0, True),
    "pin_register": ("#444444", "#444444", 0, 0, True),
    "pin_tap": ("#d45087", "#d45087", 0, 0, True),
    "pin_switch": ("#e07b00", "#e07b00", 0, 0, True),
    "pin_scan": ("#1d9bb8", "#1d9bb8", 0, 0, True),
    "text": ("#111111", "#111111", 0, 0, True),
}
for name in [name for name in styles if name.startswith("pin_")]:
    styles["text_" + name] = styles[name]

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("floorplan")
layers = {name: layout.layer(index + 1, 0) for index, name in enumerate(styles)}


def add_box(style, box):
    top.shapes(layers[style]).insert(db.DBox(*box))


def text_width(text, height):
    generator = db.TextGenerator.default_generator()
    glyphs = generator.text(text, layout.dbu, height / generator.dheight())
    return glyphs.bbox().width() * layout.dbu


def add_text(style, text, x, y, height, anchor="center", vertical=False):
    generator = db.TextGenerator.default_generator()
    lines = text.split("\n")
    magnification = height / generator.dheight()
    region = db.Region()
    for row, line in enumerate(lines):
        glyphs = generator.text(line, layout.dbu, magnification)
        box = glyphs.bbox()
        width = box.width() * layout.dbu
        if anchor == "left":
            shift_x = 0
        elif anchor == "right":
            shift_x = -width
        else:
            shift_x = -width / 2
        shift_y = (len(lines) / 2 - row - 1) * 1.3 * height + 0.2 * height
        region += glyphs.transformed(db.ICplxTrans(1, 0, False, round(shift_x / layout.dbu), round(shift_y / layout.dbu)))
    width = region.bbox().width() * layout.dbu
    angle = 90 if vertical else 0
    region.transform(db.ICplxTrans(1, angle, False, round(x / layout.dbu), round(y / layout.dbu)))
    top.shapes(layers[style]).insert(region)
    return width


die_x0, die_y0, die_x1, die_y1 = die
label_height = 34.0
small_height = 28.0

# Shade the always-on core and the FEC fence
fence = next((box for name, kind, box in regions if name == "fec"), None)
if fence is None:
    sys.exit("No FEC region")
add_box("always_on", core)
add_box("fec", fence)
add_box("die", die)

# Shade the cells by their density in bins, by the supply of most of the
# cell area in each bin
bin_size = 20.0
columns = math.ceil((core[2] - core[0]) / bin_size)
rows = math.ceil((core[3] - core[1]) / bin_size)
areas = {}
for supply, (x0, y0, x1, y1) in cells:
    column0 = max(0, int((x0 - core[0]) // bin_size))
    column1 = min(columns - 1, int((x1 - core[0]) // bin_size))
    row0 = max(0, int((y0 - core[1]) // bin_size))
    row1 = min(rows - 1, int((y1 - core[1]) // bin_size))
    for column in range(column0, column1 + 1):
        for row in range(row0, row1 + 1):
            bin_x0 = core[0] + column * bin_size
            bin_y0 = core[1] + row * bin_size
            overlap_x = min(x1, bin_x0 + bin_size) - max(x0, bin_x0)
            overlap_y = min(y1, bin_y0 + bin_size) - max(y0, bin_y0)
            if overlap_x > 0 and overlap_y > 0:
                key = (column, row, supply == "VDD_FEC")
                areas[key] = areas.get(key, 0.0) + overlap_x * overlap_y
levels = [0.15, 0.40, 0.65]
for column in range(columns):
    for row in range(rows):
        fec_area = areas.get((column, row, True), 0.0)
        vdd_area = areas.get((column, row, False), 0.0)
        density = (fec_area + vdd_area) / (bin_size * bin_size)
        level = sum(1 for limit in levels if density >= limit)
        if level == 0:
            continue
        prefix = "fec_cells" if fec_area > vdd_area else "vdd_cells"
        x0 = core[0] + column * bin_size
        y0 = core[1] + row * bin_size
        add_box(f"{prefix}_{level}", (x0, y0, min(x0 + bin_size, core[2]), min(y0 + bin_size, core[3])))

# Outline the fences: the FEC region and the always-on units' zones
for name, kind, box in regions:
    add_box("fec_fence" if name == "fec" else "zone_fence", box)
print("Fences: " + ", ".join(f"{name} ({kind.lower()})" for name, kind, box in regions))

# Draw the SRAMs by group, labelled
groups = [
    (r"u_fec/u_lane(\d+)/", "delay", "delay buffer {0}"),
    (r"u_txbuf/u_ram(\d+)/", "transmit", "transmit buffer {0}"),
    (r"u_bc/u_far_ram/", "back_channel", "far-end queue"),
    (r"u_bc/u_local_ram/", "back_channel", "local queue"),
]
for name, master, box in macros:
    for pattern, style, label in groups:
        match = re.match(pattern, name)
        if match:
            add_box(style, box)
            add_text("text", label.format(*match.groups()), (box[0] + box[2]) / 2, (box[1] + box[3]) / 2, small_height)
            break
    else:
        sys.exit(f"Macro {name} ({master}) belongs to no SRAM group")
print(f"SRAMs: {len(macros)}")

# Mark each spare group with a square of at least 24 um about its middle
for group, box in spares:
    half = max(12.0, (box[2] - box[0]) / 2, (box[3] - box[1]) / 2)
    x = (box[0] + box[2]) / 2
    y = (box[1] + box[3]) / 2
    add_box("spare", (x - half, y - half, x + half, y + half))
print(f"Spare groups: {len(spares)}")

# Draw the supply taps by net
for net, box in supplies:
    add_box("tap_" + net, box)
print("Taps: " + ", ".join(f"{net} {sum(1 for other, box in supplies if other == net)}" for net in ("VDD", "VDD_FEC", "VSS")))

# Draw the pins as ticks outside their edge, by interface
interfaces = [
    ("pin_receive", "forward receive", ["rx_*", "core_clk", "core_rst_n"]),
    ("pin_transmit", "forward transmit", ["tx_*", "tx_clk", "tx_rst_n"]),
    ("pin_back_channel", "back channel out", ["bc_tx_*"]),
    ("pin_back_channel", "back channel in", ["bc_rx_*"]),
    ("pin_register", "register port", ["reg_*", "bc_clk", "bc_rst_n"]),
    ("pin_tap", "TAP", ["tck", "tms", "tdi", "tdo", "trst_n"]),
    ("pin_switch", "supply switch", ["fec_pwr_*"]),
    ("pin_scan", "scan and test", ["scan_in*", "scan_out*", "scan_en", "test_mode"]),
]
tick_length = 30.0
tick_width = 3.0
placed = {}
for name, (x0, y0, x1, y1) in pins:
    interface = next(((style, label) for style, label, patterns in interfaces
                      if any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)), None)
    if interface is None:
        sys.exit(f"Pin {name} belongs to no interface")
    style, label = interface
    x = (x0 + x1) / 2
    y = (y0 + y1) / 2
    edge = min((x - die_x0, "west"), (die_x1 - x, "east"), (y - die_y0, "south"), (die_y1 - y, "north"))[1]
    if edge == "west":
        tick = (die_x0 - tick_length, y - tick_width / 2, die_x0, y + tick_width / 2)
        position = y
    elif edge == "east":
        tick = (die_x1, y - tick_width / 2, die_x1 + tick_length, y + tick_width / 2)
        position = y
    elif edge == "south":
        tick = (x - tick_width / 2, die_y0 - tick_length, x + tick_width / 2, die_y0)
        position = x
    else:
        tick = (x - tick_width / 2, die_y1, x + tick_width / 2, die_y1 + tick_length)
        position = x
    add_box(style, tick)
    placed.setdefault((label, style, edge), []).append(position)

# Label each interface beside its pins: along the sides, and on the north
# edge in rows above the ticks, where a label that would overlap another
# moves up a row. A group that spans most of an edge is labelled from its
# first pin
label_rows = []
for (label, style, edge), positions in sorted(placed.items(), key=lambda item: max(item[1]) - min(item[1])):
    low = min(positions)
    high = max(positions)
    print(f"Pins {label}: {len(positions)} on the {edge} edge, {low:.1f} to {high:.1f} um")
    width = text_width(label, label_height)
    side_middle = min(max((low + high) / 2, die_y0 + width / 2), die_y1 - width / 2)
    if edge == "west":
        add_text("text_" + style, label, die_x0 - tick_length - 0.3 * label_height, side_middle, label_height, vertical=True)
        continue
    if edge == "east":
        add_text("text_" + style, label, die_x1 + tick_length + 1.3 * label_height, side_middle, label_height, vertical=True)
        continue
    if high - low > (die_x1 - die_x0) / 2:
        start = low
    else:
        start = (low + high) / 2 - width / 2
    row = 0
    while any(other_row == row and start < other_end + label_height and other_start < start + width + label_height
              for other_row, other_start, other_end in label_rows):
        row += 1
    label_rows.append((row, start, start + width))
    offset = tick_length + label_height + row * 1.5 * label_height
    y = die_y1 + offset if edge == "north" else die_y0 - offset
    add_text("text_" + style, label, start, y, label_height, "left")

# Label the fences and the always-on zones that lie outside them
fence_x0, fence_y0, fence_x1, fence_y1 = fence
delay_x0 = min(box[0] for name, master, box in macros if box[0] >= fence_x0 and box[2] <= fence_x1
               and box[1] >= fence_y0 and box[3] <= fence_y1)
add_text("text", "FEC region\nVDD_FEC", (fence_x0 + delay_x0) / 2, (fence_y0 + fence_y1) / 2, 1.6 * label_height)
for name, kind, (x0, y0, x1, y1) in regions:
    if name == "north":
        add_text("text", "north strip: back channel, registers, TAP", (x0 + x1) / 2, y0 + 0.25 * (y1 - y0), small_height)
    elif name == "east":
        add_text("text", "SRAM column\ntransmit side\n(tx_clk)", (x0 + x1) / 2, (y0 + y1) / 2, small_height)
    elif name == "clamps":
        add_text("text", "east column, output clamps", x1 + 0.8 * small_height, (y0 + y1) / 2, small_height, vertical=True)
    elif name == "core_reset":
        add_text("text", "core reset", (x0 + x1) / 2, y1 + 20, small_height, "left", vertical=True)
add_text("text", "west zone", (core[0] + fence_x0) / 2, (fence_y0 + fence_y1) / 4, small_height, vertical=True)
add_text("text", "south channel", (fence_x0 + fence_x1) / 2, (core[1] + fence_y0) / 2, small_height)

# Write the legend under the die, and the die size above it
legend = [
    [("delay", "delay buffers"), ("transmit", "transmit buffer"), ("back_channel", "back-channel queues"),
     ("tap_VDD", "VDD tap"), ("tap_VDD_FEC", "VDD_FEC tap"), ("tap_VSS", "VSS tap")],
    [("fec_cells_2", "FEC cells"), ("vdd_cells_2", f"always-on cells (density in {bin_size:.0f} um bins)"),
     ("fec_fence", "FEC fence, VDD_FEC"), ("zone_fence", "always-on fences, VDD")],
    [("spare", "spare cell groups")],
]
swatch = 0.9 * label_height
for row, entries in enumerate(legend):
    y = die_y0 - 1.8 * label_height - row * 1.5 * label_height
    x = die_x0
    for style, text in entries:
        add_box(style, (x, y - swatch / 2, x + 1.5 * swatch, y + swatch / 2))
        x += 1.5 * swatch + 0.5 * small_height
        x += add_text("text", text, x, y, small_height, "left") + 1.5 * small_height
add_text("text", f"die {die_x1 - die_x0:.2f} x {die_y1 - die_y0:.2f} um", die_x1, die_y1 + tick_length + label_height,
         small_height, "right")

# Render the shapes, each layer over those before it
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(layout, False)
view.clear_layers()
for name in styles:
    fill, frame, width, line_style, solid = styles[name]
    node = lay.LayerPropertiesNode()
    node.source = f"{layout.get_info(layers[name]).layer}/0@1"
    node.fill_color = int(fill[1:], 16)
    node.frame_color = int(frame[1:], 16)
    node.width = width
    node.line_style = line_style
    node.dither_pattern = 0 if solid else 1
    view.insert_layer(view.end_layers(), node)
view.max_hier()
margin_x = 120.0
target = db.DBox(die_x0 - margin_x, die_y0 - 150 - 1.5 * label_height * (len(legend) - 2), die_x1 + margin_x, die_y1 + 150)
height = round(args.width * target.height() / target.width())
view.save_image_with_options(args.picture, args.width, height, 0, 3, 0, target, False)
print(f"Wrote {args.picture}, {args.width} by {height} pixels")

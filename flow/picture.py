import os
import re
import sys

import numpy
import klayout.db as db
import klayout.lay as lay

def_file, layout_picture, density_picture = sys.argv[1:4]
if not os.path.isfile(def_file):
    sys.exit(f"picture: no DEF at {def_file}; run the flow through routing or name one with PICTURE_DEF")
picture_width = 640

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
sram_lef = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", "sg13g2_sram", "lef")
lef_files = [os.path.join(platform, "lef", "sg13g2_stdcell.lef")] + [
    os.path.join(sram_lef, master + ".lef")
    for master in ("RM_IHPSG13_1P_512x64_c2_bm_bist", "RM_IHPSG13_1P_512x32_c2_bm_bist", "RM_IHPSG13_1P_512x16_c2_bm_bist")
]

# MASTERS
masters = {}
for lef_file in lef_files:
    master = None
    for line in open(lef_file):
        words = line.split()
        if words[:1] == ["MACRO"]:
            master = words[1]
            masters[master] = {"class": "", "size": (0.0, 0.0)}
        elif master and words[:1] == ["CLASS"]:
            masters[master]["class"] = " ".join(words[1:]).rstrip(" ;")
        elif master and words[:1] == ["SIZE"]:
            masters[master]["size"] = (float(words[1]), float(words[3]))
        elif words[:2] == ["END", master]:
            master = None

# DEF
# Only the die, the components and the pins are read, and the file is left before its wires.
statements = {"COMPONENTS": [], "PINS": []}
section = None
with open(def_file) as lines:
    for line in lines:
        words = line.split()
        if not words:
            continue
        if section:
            if words[:2] == ["END", section]:
                section = None
                if all(statements.values()):
                    break
            elif words[0] == "-":
                statements[section].append(words)
            else:
                statements[section][-1].extend(words)
        elif words[0] in statements:
            section = words[0]
        elif words[0] == "UNITS":
            units = float(words[3])
        elif words[0] == "DIEAREA":
            die = [float(word) / units for word in words if re.fullmatch(r"-?\d+", word)]

def placement(words):
    for keyword in ("PLACED", "FIXED"):
        if keyword in words:
            at = words.index(keyword)
            return float(words[at + 2]) / units, float(words[at + 3]) / units, words[at + 5]
    return None

# COMPONENTS
cells = []
macros = []
spares = {}
for words in statements["COMPONENTS"]:
    master = masters[words[2]]
    place = placement(words)
    if place is None or master["class"] == "CORE SPACER":
        continue
    x, y, orient = place
    width, height = master["size"]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    if master["class"].startswith("BLOCK"):
        macros.append((words[1], db.DBox(x, y, x + width, y + height)))
    else:
        cells.append((x + width / 2, y + height / 2, width * height))
        cluster = re.match(r"spare_(\d+)_", words[1])
        if cluster:
            spares[cluster.group(1)] = spares.get(cluster.group(1), db.DBox()) + db.DBox(x, y, x + width, y + height)
cells = numpy.array(cells)

# PINS
pins = []
for words in statements["PINS"]:
    if "POWER" in words or "GROUND" in words:
        continue
    at = words.index("LAYER")
    corners = [float(word) / units for word in words[at + 3:at + 5] + words[at + 7:at + 9]]
    x, y, _ = placement(words)
    pins.append((words[1], x, y, max(corners[2] - corners[0], corners[3] - corners[1])))

if not cells.size or not macros or not pins:
    sys.exit(f"picture: {def_file} gave {len(cells)} cells, {len(macros)} macros and {len(pins)} pins")

# DENSITY
bin_size = 25.0
columns = int(numpy.ceil((die[2] - die[0]) / bin_size))
rows = int(numpy.ceil((die[3] - die[1]) / bin_size))
area, _, _ = numpy.histogram2d(cells[:, 0], cells[:, 1], bins=(columns, rows),
                               range=((die[0], die[0] + columns * bin_size), (die[1], die[1] + rows * bin_size)),
                               weights=cells[:, 2])
density = area / bin_size ** 2

# The layout picture averages each bin with its eight neighbours, so that its shade shows the logic band and not
# single cells.
padded = numpy.pad(density, 1)
smooth_density = sum(padded[i:i + columns, j:j + rows] for i in range(3) for j in range(3)) / 9

# FRAME
margin_side = 8
margin_head = 4
margin_foot = 24
scale = (die[2] - die[0]) / (picture_width - 2 * margin_side)
picture_height = round((die[3] - die[1]) / scale) + margin_head + margin_foot
frame = db.DBox(die[0] - margin_side * scale, die[1] - margin_foot * scale,
                die[2] + margin_side * scale, die[3] + margin_head * scale)
foot_line = die[1] - 16 * scale

def macro_name(instance):
    instance = instance.replace("\\", "")
    for pattern, name in ((r"g_payload\[(\d+)\]", "payload {}"), (r"g_link\[(\d+)\]", "link {}"),
                          (r"u_plan_store\.g_macro\[(\d+)\]", "plan {}"), (r"u_desc_store", "descriptor")):
        match = re.search(pattern, instance)
        if match:
            return name.format(*match.groups())
    return ""

# Pin groups are named by the ports that they hold.
pin_words = ((r"in_", "ingress"), (r"car\d", "carriers"), (r"sf_pulse", "sf_pulse"), (r"(ring_)?clk", "clocks"),
             (r"(ring_)?rst", "resets"), (r"scan|test_mode", "scan"), (r"ring_in", "ring in"), (r"ring_out", "ring out"))

def group_name(ports):
    found = {word for pattern, word in pin_words for port in ports if re.match(pattern, port)}
    return ", ".join(word for _, word in pin_words if word in found)

def draw(picture, density, bounds, shades, macro_fill, macro_frame, annotated, legend):
    layout = db.Layout()
    layout.dbu = 1 / units
    top = layout.create_cell("picture")
    styles = []

    def layer(fill, frame_color, outline=0):
        styles.append((fill, frame_color, outline))
        return top.shapes(layout.layer(len(styles), 0))

    def label(shapes, string, x, y, halign, valign):
        text = db.DText(string, db.DTrans(x, y))
        text.halign = halign
        text.valign = valign
        shapes.insert(text)

    die_shapes = layer(0xfafafa, 0x606060, 1)
    shade_shapes = [layer(shade, shade) for shade in shades]
    macro_shapes = layer(macro_fill, macro_frame, 1)
    pin_shapes = layer(0xd1452f, 0xd1452f)
    spare_shapes = layer(0x2e8b57, 0x2e8b57)
    light_text = layer(0xffffff, 0xffffff)
    dark_text = layer(0x303030, 0x303030)

    die_shapes.insert(db.DBox(*die))

    # density shades, each row of bins merged into runs
    levels = numpy.digitize(density, bounds) - 1
    for row in range(rows):
        column = 0
        while column < columns:
            end = column + 1
            while end < columns and levels[end, row] == levels[column, row]:
                end += 1
            if levels[column, row] >= 0:
                shade_shapes[levels[column, row]].insert(
                    db.DBox(die[0] + column * bin_size, die[1] + row * bin_size,
                            min(die[0] + end * bin_size, die[2]), min(die[1] + (row + 1) * bin_size, die[3])))
            column = end

    # macros and their names
    for instance, box in macros:
        macro_shapes.insert(box)
        label(light_text, macro_name(instance), box.center().x, box.center().y, db.Text.HAlignCenter, db.Text.VAlignCenter)

    if annotated:
        # spare clusters, each at least four pixels wide
        for box in spares.values():
            half = max(box.width(), 4 * scale) / 2
            spare_shapes.insert(db.DBox(box.center().x - half, box.center().y - half, box.center().x + half,
                                        box.center().y + half))

        # name of the cells at their centre of area
        centre = numpy.average(cells[:, :2], axis=0, weights=cells[:, 2])
        label(dark_text, "standard cells", centre[0], centre[1], db.Text.HAlignCenter, db.Text.VAlignCenter)

        # pin marks
        # A pin is a fraction of a pixel, so each is drawn at least one pixel wide and seven long, outward from its
        # edge.
        mark = 7 * scale
        sides = {"west": [], "east": [], "south": [], "north": []}
        for port, x, y, size in pins:
            half = max(size, 1.2 * scale) / 2
            if x - die[0] < 1:
                side, box = "west", db.DBox(die[0] - mark, y - half, die[0] + scale, y + half)
            elif die[2] - x < 1:
                side, box = "east", db.DBox(die[2] - scale, y - half, die[2] + mark, y + half)
            elif y - die[1] < 1:
                side, box = "south", db.DBox(x - half, die[1] - mark, x + half, die[1] + scale)
            else:
                side, box = "north", db.DBox(x - half, die[3] - scale, x + half, die[3] + mark)
            pin_shapes.insert(box)
            sides[side].append((y if side in ("west", "east") else x, port))

        # pins less than 200 um apart form one group
        for side, members in sides.items():
            groups = []
            for position, port in sorted(members):
                if groups and position - groups[-1][-1][0] < 200:
                    groups[-1].append((position, port))
                else:
                    groups.append([(position, port)])
            for group in groups:
                middle = (group[0][0] + group[-1][0]) / 2
                name = group_name([port for _, port in group])
                if side == "west":
                    label(dark_text, name, die[0] + 4 * scale, middle, db.Text.HAlignLeft, db.Text.VAlignCenter)
                elif side == "east":
                    label(dark_text, name, die[2] - 4 * scale, middle, db.Text.HAlignRight, db.Text.VAlignCenter)
                elif side == "south":
                    label(dark_text, name, middle, foot_line, db.Text.HAlignCenter, db.Text.VAlignCenter)
                else:
                    label(dark_text, name, middle, die[3] - 3 * scale, db.Text.HAlignCenter, db.Text.VAlignTop)

    # legend and scale bar
    if legend:
        swatch = 14 * scale
        for index, bound in enumerate(bounds):
            x = die[0] + index * 3 * swatch
            shade_shapes[index].insert(db.DBox(x, foot_line - 3 * scale, x + swatch, foot_line + 3 * scale))
            label(dark_text, f"{bound:.0%}", x + swatch + 2 * scale, foot_line, db.Text.HAlignLeft, db.Text.VAlignCenter)
    bar = 500.0
    dark_text.insert(db.DBox(die[2] - bar, foot_line - scale, die[2], foot_line + scale))
    label(dark_text, f"{bar:.0f} um", die[2] - bar - 4 * scale, foot_line, db.Text.HAlignRight, db.Text.VAlignCenter)

    # RENDER
    # Four samples a pixel at a resolution of 0.4 draw the text at 1 / (4 x 0.4) of the viewer's font size, so that a
    # link macro's name fits inside it.
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.show_layout(layout, False)
    view.max_hier()
    node = view.begin_layers()
    while not node.at_end():
        properties = node.current()
        properties.fill_color, properties.frame_color, properties.width = styles[properties.source_layer - 1]
        properties.dither_pattern = 0
        node.next()
    view.save_image_with_options(picture, picture_width, picture_height, 0, 4, 0.4, frame, False)
    print(f"picture: {picture}, {picture_width} x {picture_height}")

# PICTURES
# The layout picture shows sparse, placed and crowded logic in three light shades. The density picture bins the
# cell area without averaging, on a scale from 10% to 90%.
draw(layout_picture, smooth_density, [0.05, 0.3, 0.8], [0xf1ede3, 0xe5dcc8, 0xd4c5a3], 0x3d6d9e, 0x27496e, True, False)
draw(density_picture, density, [0.1, 0.3, 0.5, 0.6, 0.7, 0.8, 0.9],
     [0xfff3c4, 0xfedb8b, 0xfdb462, 0xf98e45, 0xe8622f, 0xc93b22, 0x8f1d14], 0x9a9a9a, 0x707070, False, True)

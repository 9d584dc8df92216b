# Layout picture from a DEF

# Usage: klayout -zz -r scripts/layout_picture.py -rd def_file=FILE -rd png=FILE
#        -rd lefs=A.lef,B.lef [-rd size=PIXELS]
#        [-rd routing=M1-M7] [-rd block_def=FILE] [-rd density=MICRONS]
#
# Without routing the picture is square and shows every layer in KLayout's
# own colours. With routing, size is the width, the height follows the
# drawing, and the picture shows only the cells, the macros and the signal
# and supply wires of those metals, thinly; it names the kit's macros and
# marks areas blocked on all of those metals as keep-outs. block_def draws
# a block's routed DEF inside each of its instances. density adds a panel
# of standard-cell area per bin of that size beside the layout.

import math
import os
import re
import sys

import numpy
import pya

kit = os.environ["FLOW_HOME"] + "/platforms/asap7/lef/"
kit_lefs = [
    kit + "asap7_tech_1x_201209.lef",
    kit + "asap7sc7p5t_28_R_1x_220121a.lef",
    kit + "asap7sc7p5t_28_L_1x_220121a.lef",
    kit + "asap7sc7p5t_28_SL_1x_220121a.lef",
    kit + "fakeram_256x128.lef",
    kit + "fakeregfile_128x64.lef",
    kit + "fakeram7_64x256.lef",
]
extra_lefs = [os.path.abspath(path) for path in lefs.split(",") if path] if "lefs" in globals() else []
pixels = int(size) if "size" in globals() else 600
routing_range = routing if "routing" in globals() else ""
block_file = block_def if "block_def" in globals() else ""
bin_size = float(density) if "density" in globals() else 0.0

# cells that carry no logic
FILL_PREFIXES = ("FILLER", "TAPCELL", "DECAP")

# DEF orientation as quarter turns after an optional mirror at the x axis
ORIENTATIONS = {
    "N": (0, False), "W": (1, False), "S": (2, False), "E": (3, False),
    "FS": (0, True), "FW": (1, True), "FN": (2, True), "FE": (3, True),
}

# density classes from empty to full
DENSITY_COLOURS = [0xffffcc, 0xffeda0, 0xfed976, 0xfeb24c, 0xfd8d3c,
                   0xfc4e2a, 0xe31a1c, 0xbd0026, 0x800026, 0x4d0013]

# signal and supply wires of all drawn metals
WIRE_COLOUR = 0x3c4450
SUPPLY_COLOUR = 0x8c8c8c

# stroke font of the layout view, which has lower case; advance and line
# pitch as parts of the text size
TEXT_FONT = 2
TEXT_WIDTH = 0.83
TEXT_PITCH = 1.2

# share of its colour that a wire gives to what lies beneath
WIRE_STRENGTH = 0.3

# supply rails of every cell row, left out
RAIL_METALS = ("M1", "M2")


def log(text):
    print(f"layout_picture: {text}", flush=True)


def fail(text):
    log(f"ERROR: {text}")
    sys.exit(1)


def read_lef_macros(paths):
    """Class and size in microns of every macro in the LEF files."""
    macros = {}
    for path in paths:
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    macros[name] = {"class": "", "width": 0.0, "height": 0.0, "kit": path in kit_lefs}
                elif name and words[0] == "CLASS":
                    macros[name]["class"] = words[1].rstrip(";")
                elif name and words[0] == "SIZE":
                    macros[name]["width"] = float(words[1])
                    macros[name]["height"] = float(words[3])
                elif name and words[:2] == ["END", name]:
                    name = None
    return macros


def read_def(path, sections):
    """Design name, units, die area and the statements of sections ahead of the wires."""
    design = {"name": "", "units": 1000, "die": None}
    statements = {section: [] for section in sections}
    section = None
    pending = []
    with open(path) as def_text:
        for line in def_text:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "DESIGN":
                    design["name"] = words[1]
                elif words[0] == "UNITS":
                    design["units"] = int(words[3])
                elif words[0] == "DIEAREA":
                    design["die"] = [int(word) for word in words if word.lstrip("-").isdigit()][:4]
                elif words[0] in sections:
                    section = words[0]
                elif words[0] in ("SPECIALNETS", "NETS"):
                    # stop at the wires, which DEF puts last
                    break
                continue
            if words[:2] == ["END", section]:
                section = None
                continue
            # join statements that span lines
            pending += words
            if pending[-1] == ";":
                statements[section].append(pending)
                pending = []
    units = design["units"]
    design["die"] = pya.DBox(*(value / units for value in design["die"]))
    return design, statements


def read_components(statements, units):
    """Name, macro, location in microns and orientation of placed components."""
    components = []
    for words in statements:
        if words[0] != "-" or "(" not in words:
            continue
        at = words.index("(")
        components.append({
            "name": words[1].replace("\\", ""),
            "macro": words[2],
            "x": int(words[at + 1]) / units,
            "y": int(words[at + 2]) / units,
            "orientation": words[at + 4],
        })
    return components


def read_keepouts(statements, units, metals):
    """Boxes in microns that are routing blockages on every one of the metals."""
    layers_of_box = {}
    for words in statements:
        if len(words) < 4 or words[1] != "LAYER" or "RECT" not in words:
            continue
        at = words.index("RECT")
        box = tuple(int(words[at + offset]) for offset in (2, 3, 6, 7))
        layers_of_box.setdefault(box, set()).add(words[2])
    return [pya.DBox(*(value / units for value in box))
            for box, layers in layers_of_box.items() if set(metals) <= layers]


def component_box(component, macro):
    """Placed box of a component in microns."""
    width, height = macro["width"], macro["height"]
    if component["orientation"] in ("W", "E", "FW", "FE"):
        width, height = height, width
    return pya.DBox(component["x"], component["y"], component["x"] + width, component["y"] + height)


def find_layer(layout, name):
    """Index of the layer that carries the name, alone or among others."""
    for index in layout.layer_indexes():
        if name in layout.get_info(index).name.split(";"):
            return index
    return None


def is_fill(macro_name):
    return macro_name.startswith(FILL_PREFIXES)


def library_name(cell_name):
    """Macro name of a cell, without the suffix of a copy."""
    return re.sub(r"\$\d+$", "", cell_name)


def add_text(cell, layer, text, box, height, vertical=False):
    """Text centred in the box, no taller than height and no longer than the box.

    A name that fits better on two lines breaks after its middle dot."""
    length, across = (box.height(), box.width()) if vertical else (box.width(), box.height())
    lines = [text]
    size = min(height, length / (len(text) * TEXT_WIDTH), across / TEXT_PITCH)
    dots = [at for at, character in enumerate(text) if character == "."]
    if size < height and dots:
        middle = min(dots, key=lambda at: abs(2 * at - len(text)))
        halves = [text[:middle + 1], text[middle + 1:]]
        longest = max(len(half) for half in halves)
        split_size = min(height, length / (longest * TEXT_WIDTH), across / (2 * TEXT_PITCH))
        if split_size > size:
            lines, size = halves, split_size
    centre = box.center()
    label = pya.DText("\n".join(lines), pya.DTrans(1 if vertical else 0, False, centre.x, centre.y))
    label.size = size
    label.font = TEXT_FONT
    label.halign = pya.HAlign.HAlignCenter
    label.valign = pya.VAlign.VAlignCenter
    cell.shapes(layer).insert(label)


def add_frame(layout, cell, layer, box, width):
    """Rectangle outline of the given line width in microns."""
    frame = pya.Region(box.to_itype(layout.dbu)) - pya.Region(box.enlarged(-width, -width).to_itype(layout.dbu))
    cell.shapes(layer).insert(frame)


def density_bins(die, cells, macros, step, dbu):
    """Free part of each bin and the share of it that standard cells cover."""
    columns = max(1, math.ceil(die.width() / step - 1e-6))
    rows = max(1, math.ceil(die.height() / step - 1e-6))
    cell_area = [[0.0] * columns for _ in range(rows)]

    def bin_of(row, column):
        left = die.left + column * step
        bottom = die.bottom + row * step
        return pya.DBox(left, bottom, min(left + step, die.right), min(bottom + step, die.top))

    # add each cell's overlap to the bins it touches
    for box in cells:
        for row in range(max(0, int((box.bottom - die.bottom) // step)),
                         min(rows - 1, int((box.top - die.bottom) // step)) + 1):
            for column in range(max(0, int((box.left - die.left) // step)),
                                min(columns - 1, int((box.right - die.left) // step)) + 1):
                overlap = box & bin_of(row, column)
                if not overlap.empty():
                    cell_area[row][column] += overlap.area()

    # take the macros out of the bins
    blocked = pya.Region()
    for box in macros:
        blocked.insert(box.to_itype(dbu))
    blocked.merge()
    bins = []
    for row in range(rows):
        for column in range(columns):
            free = pya.Region(bin_of(row, column).to_itype(dbu)) - blocked
            free_area = free.area() * dbu * dbu
            if free_area > 0.02 * step * step:
                bins.append((free, cell_area[row][column] / free_area))
    return bins


# read cell outlines and blockages with the DEF
options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.macro_resolution_mode = 1
config.lef_files = kit_lefs + extra_lefs
config.produce_cell_outlines = True
config.produce_placement_blockages = True
config.produce_routing_blockages = True
if routing_range:
    # leave out what the picture does not draw
    config.produce_via_geometry = False
    config.produce_pins = False
    config.produce_lef_pins = False
    config.produce_labels = False
    config.produce_lef_labels = False
    config.produce_obstructions = False
    config.produce_routing_blockages = False
    config.special_routing_suffix = ".SPNET"
    config.special_routing_datatype = 10

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")

if not routing_range:
    # draw every layer in KLayout's colours
    view.load_layout(def_file, options, True)
    view.max_hier()
    view.zoom_fit()
    view.save_image(png, pixels, pixels)
    log(f"wrote {png} from {def_file}")
    sys.exit(0)

first_metal, last_metal = (int(name.lstrip("M")) for name in routing_range.split("-"))
metals = [f"M{number}" for number in range(first_metal, last_metal + 1)]

# read the placements, then the layout
log(f"reading {def_file}")
macros = read_lef_macros(kit_lefs + extra_lefs)
design, statements = read_def(def_file, {"COMPONENTS", "BLOCKAGES"})
die = design["die"]
components = read_components(statements["COMPONENTS"], design["units"])
keepouts = read_keepouts(statements["BLOCKAGES"], design["units"], metals)
cell_view = view.cellview(view.create_layout(True))
layout = cell_view.layout()
layout.read(def_file, options)
top = layout.top_cell()
cell_view.cell = top
log(f"{design['name']}: {die.width():.3f} x {die.height():.3f} um, {len(components)} components")

# place the block's routed DEF in each of its instances
design_cells = {top.cell_index()}
if block_file:
    log(f"reading {block_file}")
    block_design, _ = read_def(block_file, set())
    block_layout = pya.Layout()
    block_layout.read(block_file, options)
    block_cell = layout.create_cell(block_design["name"] + "_routed")
    block_cell.copy_tree(block_layout.top_cell())
    block_layout._destroy()
    design_cells.add(block_cell.cell_index())
    instances = 0
    for component in components:
        if component["macro"] != block_design["name"]:
            continue
        turns, mirror = ORIENTATIONS[component["orientation"]]
        corner = (pya.DTrans(turns, mirror, 0.0, 0.0) * block_design["die"]).p1
        placement = pya.DTrans(turns, mirror, component["x"] - corner.x, component["y"] - corner.y)
        # check against the abstract's own box
        if block_design["name"] in macros:
            expected = component_box(component, macros[block_design["name"]])
            placed = placement * block_design["die"]
            if max(abs(a - b) for a, b in zip((placed.left, placed.bottom, placed.right, placed.top),
                                              (expected.left, expected.bottom, expected.right, expected.top))) > 0.001:
                fail(f"{component['name']} lands at {placed}, its abstract at {expected}")
        top.insert(pya.DCellInstArray(block_cell.cell_index(), placement))
        instances += 1
        log(f"{component['name']}: routed {block_design['name']} at "
            f"({component['x']:.3f}, {component['y']:.3f}) {component['orientation']}")
    if not instances:
        fail(f"no instance of {block_design['name']} in {def_file}")

# sort the outlines into logic cells, fill, kit macros, own blocks and dies
outline = find_layer(layout, "OUTLINE")
kind_layers = {kind: layout.layer(pya.LayerInfo(kind)) for kind in ("CELL", "FILL", "MACRO", "BLOCK", "DIE")}
for cell in layout.each_cell():
    macro = macros.get(library_name(cell.name))
    if cell.cell_index() in design_cells:
        kind = "DIE"
    elif macro is None:
        continue
    elif macro["class"] == "BLOCK":
        kind = "MACRO" if macro["kit"] else "BLOCK"
    else:
        kind = "FILL" if is_fill(library_name(cell.name)) else "CELL"
    cell.move(outline, kind_layers[kind])

# name the kit's macros along their long side
label_layer = layout.layer(pya.LayerInfo("LABEL"))
placed_macros = []
for component in components:
    macro = macros.get(component["macro"])
    if macro and macro["class"] == "BLOCK" and macro["kit"]:
        box = component_box(component, macro)
        placed_macros.append(box)
        name = re.sub(r"\.u_macro$", "", component["name"])
        add_text(top, label_layer, name, box.enlarged(-1.0, -1.0), 3.5, vertical=box.height() > box.width())

# mark the keep-outs
keepout_layer = layout.layer(pya.LayerInfo("KEEPOUT"))
for box in keepouts:
    add_frame(layout, top, keepout_layer, box, 0.8)
    add_text(top, keepout_layer, "keep-out", box.enlarged(-2.0, -2.0), 5.0)
    log(f"keep-out ({box.left:.3f}, {box.bottom:.3f}) ({box.right:.3f}, {box.top:.3f})")

# draw the density panel to the right of the layout
picture_box = die.enlarged(2.0, 2.0)
density_layers = [layout.layer(pya.LayerInfo(f"DENSITY{level}")) for level in range(len(DENSITY_COLOURS))]
frame_layer = layout.layer(pya.LayerInfo("FRAME"))
if bin_size > 0:
    shift = pya.Vector(round((die.width() + 14.0) / layout.dbu), 0)
    panel = pya.DVector(shift.x * layout.dbu, 0.0)
    cells = [component_box(component, macros[component["macro"]]) for component in components
             if component["macro"] in macros and macros[component["macro"]]["class"] != "BLOCK"
             and not is_fill(component["macro"])]
    bins = density_bins(die, cells, placed_macros, bin_size, layout.dbu)
    shares = [share for _, share in bins]
    log(f"density: {len(cells)} cells in {len(bins)} bins of {bin_size:g} um, "
        f"mean {100 * sum(shares) / len(shares):.1f} %, highest {100 * max(shares):.1f} %")
    for free, share in bins:
        level = min(len(DENSITY_COLOURS) - 1, int(share * len(DENSITY_COLOURS)))
        top.shapes(density_layers[level]).insert(free.moved(shift))
    for box in placed_macros:
        add_frame(layout, top, frame_layer, box.moved(panel), 0.3)
    add_frame(layout, top, frame_layer, die.moved(panel), 0.3)

    # key of the density classes below the panel
    key_step = die.width() / len(DENSITY_COLOURS)
    key_bottom = die.bottom - 9.0
    for level in range(len(DENSITY_COLOURS)):
        key_box = pya.DBox(die.left + level * key_step, key_bottom, die.left + (level + 1) * key_step, key_bottom + 4.0)
        top.shapes(density_layers[level]).insert(key_box.moved(panel))
        add_frame(layout, top, frame_layer, key_box.moved(panel), 0.15)
    for level in range(0, len(DENSITY_COLOURS) + 1, 2):
        x = die.left + level * key_step
        add_text(top, label_layer, f"{100 * level // len(DENSITY_COLOURS)}",
                 pya.DBox(x - 5.0, key_bottom - 5.0, x + 5.0, key_bottom - 1.0).moved(panel), 3.0)
    title_box = pya.DBox(die.left, die.top + 2.0, die.right, die.top + 7.0)
    add_text(top, label_layer, f"standard-cell area per {bin_size:g} um bin, %", title_box.moved(panel), 3.5)
    add_text(top, label_layer, f"{design['name']}, routed", title_box, 3.5)
    picture_box = pya.DBox(die.left - 2.0, key_bottom - 6.0, die.right + panel.x + 6.0, die.top + 8.0)

# colours, from the bottom layer up, in three passes
styles = {
    "base": [("FILL", 0xeeeeee, 0xeeeeee, True), ("CELL", 0x8fb0e0, 0x8fb0e0, True),
             ("MACRO", 0xb06a1e, 0xf0b870, True)]
            + [(f"DENSITY{level}", colour, colour, True) for level, colour in enumerate(DENSITY_COLOURS)],
    "wires": [(f"{metal}.SPNET", SUPPLY_COLOUR, SUPPLY_COLOUR, False) for metal in metals if metal not in RAIL_METALS]
             + [(metal, WIRE_COLOUR, WIRE_COLOUR, False) for metal in metals],
    "marks": [("BLOCK", 0x303030, 0x303030, False), ("DIE", 0x303030, 0x303030, False),
              ("FRAME", 0x303030, 0x303030, True), ("KEEPOUT", 0xc00000, 0xc00000, True),
              ("LABEL", 0x101010, 0x101010, False)],
}
view.set_config("grid-visible", "false")
view.set_config("grid-show-ruler", "false")
view.set_config("apply-text-trans", "true")
view.min_hier_levels = 0
view.max_hier_levels = 10
height = max(1, round(pixels * picture_box.height() / picture_box.width()))


def render(layers):
    """Red, green and blue of the layers drawn alone on white, from 0 to 1."""
    view.clear_layers()
    for name, frame, fill, filled in layers:
        index = find_layer(layout, name)
        if index is None:
            continue
        node = pya.LayerPropertiesNode()
        node.source_layer_index = index
        node.frame_color = frame
        node.fill_color = fill
        node.width = 1
        node.dither_pattern = 0 if filled else 1
        view.insert_layer(view.end_layers(), node)
    image = view.get_pixels_with_options(pixels, height, 0, 2, 0, picture_box)
    argb = numpy.array([[image.pixel(x, y) for x in range(pixels)] for y in range(height)], dtype=numpy.uint32)
    return numpy.stack([(argb >> shift) & 0xff for shift in (16, 8, 0)], axis=-1) / 255.0


# lay the wires thinly over the cells and the marks over both; a pass
# multiplies, so that its white leaves the picture as it was
picture = render(styles["base"])
for layers, strength in ((styles["wires"], WIRE_STRENGTH), (styles["marks"], 1.0)):
    picture *= 1.0 - strength + strength * render(layers)
rgb = numpy.rint(picture * 255.0).astype(numpy.uint32)
argb = (0xff000000 | (rgb[..., 0] << 16) | (rgb[..., 1] << 8) | rgb[..., 2]).tolist()
image = pya.PixelBuffer(pixels, height)
for y in range(height):
    row = argb[y]
    for x in range(pixels):
        image.set_pixel(x, y, row[x])
image.write_png(png)
log(f"wrote {png} ({pixels} x {height}) from {def_file}")

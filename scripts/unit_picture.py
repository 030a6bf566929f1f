#!/usr/bin/env python3
import os
import re
import struct
import sys
import zlib
from collections import Counter, defaultdict

import numpy
import klayout.db as db
import klayout.lay as lay

# UNITS AND COLOURS
UNITS = [
    ("sample ingress", r"u_sample_ingress\.", (214, 39, 160)),
    ("weight generator", r"u_weight_gen\.", (230, 180, 0)),
    ("beam unit 0", r"g_unit\[0\]\.u_beam_unit\.", (20, 60, 170)),
    ("beam unit 1", r"g_unit\[1\]\.u_beam_unit\.", (100, 160, 240)),
    ("code generators 0-3", r"g_beam\[[0-3]\]\.u_code_gen\.", (200, 90, 0)),
    ("code generators 4-7", r"g_beam\[[4-7]\]\.u_code_gen\.", (250, 170, 90)),
    ("lag correlator 0", r"g_unit\[0\]\.u_lag_corr\.", (0, 120, 40)),
    ("lag correlator 1", r"g_unit\[1\]\.u_lag_corr\.", (110, 200, 90)),
    ("map unit", r"u_map_unit\.", (200, 30, 30)),
    ("register bank", r"u_reg_bank\.", (0, 170, 170)),
    ("AHB slave", r"u_ahb_slave\.", (120, 60, 180)),
    ("clock and reset", r"u_clock_reset\.", (90, 50, 20)),
]
NEUTRAL = (185, 185, 185)
UNIT_PATTERNS = [re.compile(pattern) for _, pattern, _ in UNITS]

# Buffers of the timing repairs and the scan lockup latches belong to no unit.
REPAIR = re.compile(r"(rebuffer|fanout|load_slew|max_cap|input|output|hold)\d+$|scan_lockup")

# Scan pins are stitched by location and would carry a neighbour's unit.
SKIPPED_PINS = {"SCD", "SCE"}
MAX_NET_PINS = 32
FILL_CELLS = re.compile(r"sg13g2_(fill|decap)")

PICTURE_WIDTH = 800
LEGEND_WIDTH = 190


def unit_of(name):
    for index, pattern in enumerate(UNIT_PATTERNS):
        if pattern.match(name):
            return index
    return None


def read_lef(paths):
    sizes = {}
    outputs = defaultdict(set)
    macro = None
    pin = None
    for path in paths:
        for line in open(path):
            words = line.split()
            if len(words) < 2:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif macro and words[0] == "SIZE" and len(words) >= 4:
                sizes[macro] = (float(words[1]), float(words[3]))
            elif macro and words[0] == "PIN":
                pin = words[1]
            elif macro and pin and words[0] == "DIRECTION" and words[1] == "OUTPUT":
                outputs[macro].add(pin)
            elif words[0] == "END" and words[1] == pin:
                pin = None
            elif words[0] == "END" and words[1] == macro:
                macro = None
    return sizes, outputs


# DEF READING
def read_def(path, ports=False):
    die = None
    dbu = 1000.0
    instances = {}
    nets = []
    section = None
    statement = ""
    for line in open(path):
        stripped = line.strip()
        if section is None:
            if stripped.startswith("UNITS DISTANCE MICRONS"):
                dbu = float(stripped.split()[3])
            elif stripped.startswith("DIEAREA"):
                numbers = [float(value) for value in re.findall(r"-?\d+", stripped)]
                die = [value / dbu for value in numbers[:4]]
            elif stripped.startswith("COMPONENTS"):
                section = "components"
            elif stripped.startswith("NETS"):
                section = "nets"
            continue
        if stripped.startswith("END COMPONENTS") or stripped.startswith("END NETS"):
            section = None
            continue
        statement += " " + stripped
        if not stripped.endswith(";"):
            continue
        if section == "components":
            match = re.match(r"\s*-\s+(\S+)\s+(\S+).*?(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", statement)
            if match:
                name = match.group(1).replace("\\", "")
                instances[name] = (match.group(2), int(match.group(3)) / dbu, int(match.group(4)) / dbu, match.group(5))
        else:
            pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", statement.split("+")[0])
            nets.append([("PORT" if instance == "PIN" else instance.replace("\\", ""), pin)
                         for instance, pin in pins if ports or instance != "PIN"])
        statement = ""
    if die is None:
        sys.exit(f"{path}: no DIEAREA")
    return die, instances, nets


# UNIT OF EVERY CELL
# Cells without a unit in their name take the unit of the cells that their
# outputs drive, most votes first, one stage further back in each round, so
# logic joins the unit of the registers it feeds. Cells that feed no unit
# then take that of their neighbours on any side. Repair buffers pass a unit
# on but are drawn neutral.
def label_cells(instances, nets, sizes, outputs):
    labels = {}
    anonymous = set()
    for name, (cell, _, _, _) in instances.items():
        if FILL_CELLS.match(cell) or cell not in sizes:
            continue
        unit = unit_of(name)
        if unit is not None:
            labels[name] = unit
        else:
            anonymous.add(name)

    sinks = defaultdict(list)
    neighbours = defaultdict(list)
    for pins in nets:
        pins = [(instance, pin) for instance, pin in pins if pin not in SKIPPED_PINS and instance in instances]
        if len(pins) > MAX_NET_PINS:
            continue
        drivers = [instance for instance, pin in pins if pin in outputs[instances[instance][0]]]
        members = [instance for instance, _ in pins]
        for driver in drivers:
            if driver in anonymous:
                sinks[driver].extend(member for member in members if member != driver)
        for member in members:
            if member in anonymous:
                neighbours[member].extend(other for other in members if other != member)

    inferred = {}
    for links in (sinks, neighbours):
        waiting = {name for name in anonymous if name not in inferred}
        while waiting:
            found = {}
            for name in waiting:
                votes = Counter(labels[other] for other in links[name] if other in labels)
                if votes:
                    found[name] = min(votes, key=lambda unit: (-votes[unit], unit))
            if not found:
                break
            labels.update(found)
            inferred.update(found)
            waiting -= set(found)

    for name in list(labels):
        if REPAIR.match(name):
            del labels[name]
            del inferred[name]
    return labels, inferred


def footprint(cell, x, y, orient, sizes):
    width, height = sizes[cell]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return x, y, width, height


# PICTURE
def raster(die, instances, labels, sizes, width):
    scale = width / (die[2] - die[0])
    height = int(round((die[3] - die[1]) * scale))
    area = numpy.zeros((len(UNITS) + 1, height, width))
    for name, (cell, x, y, orient) in instances.items():
        if cell not in sizes or FILL_CELLS.match(cell) or cell.startswith("RM_"):
            continue
        left, bottom, cell_width, cell_height = footprint(cell, x, y, orient, sizes)
        unit = labels.get(name, len(UNITS))
        x0 = (left - die[0]) * scale
        x1 = x0 + cell_width * scale
        y0 = (bottom - die[1]) * scale
        y1 = y0 + cell_height * scale
        # each cell's area is shared among the pixels that it overlaps
        for row in range(int(y0), min(int(numpy.ceil(y1)), height)):
            overlap_y = min(y1, row + 1) - max(y0, row)
            for column in range(int(x0), min(int(numpy.ceil(x1)), width)):
                overlap_x = min(x1, column + 1) - max(x0, column)
                area[unit, row, column] += overlap_x * overlap_y
    return area, scale


def colour_image(area):
    colours = numpy.array([colour for _, _, colour in UNITS] + [NEUTRAL], dtype=float)
    image = colours[area.argmax(axis=0)]
    # Pixels are shaded by how much of them the cells fill, so gaps show.
    fill = numpy.clip(area.sum(axis=0) / 0.8, 0.0, 1.0)[..., None]
    return image * fill + 255.0 * (1.0 - fill)


def draw(die, instances, sizes, image, scale, path):
    height, width = image.shape[:2]
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("units")
    outline_layer = layout.layer(1, 0)
    macro_layer = layout.layer(2, 0)
    text_layer = layout.layer(3, 0)
    swatch_layers = [layout.layer(10 + index, 0) for index in range(len(UNITS) + 1)]

    die_height = die[3] - die[1]
    top.shapes(outline_layer).insert(db.DBox(die[0], die[1], die[2], die[3]))
    for name, (cell, x, y, orient) in instances.items():
        if cell.startswith("RM_") and cell in sizes:
            left, bottom, cell_width, cell_height = footprint(cell, x, y, orient, sizes)
            top.shapes(macro_layer).insert(db.DBox(left, bottom, left + cell_width, bottom + cell_height))

    # legend beside the die, in die units
    um_per_pixel = 1.0 / scale
    legend_left = die[2] + 20 * um_per_pixel
    row_pitch = die_height / (len(UNITS) + 3)
    text_size = 0.42 * row_pitch
    names = [name for name, _, _ in UNITS] + ["no unit"]
    for index, name in enumerate(names):
        top_edge = die[3] - (index + 0.5) * row_pitch
        swatch = db.DBox(legend_left, top_edge - 0.7 * row_pitch, legend_left + 0.7 * row_pitch, top_edge)
        top.shapes(swatch_layers[index]).insert(swatch)
        text = db.DText(name, db.DTrans(legend_left + 0.95 * row_pitch, top_edge - 0.35 * row_pitch))
        text.size = text_size
        text.valign = db.VAlign.VAlignCenter
        top.shapes(text_layer).insert(text)
    macro_top = die[3] - (len(names) + 0.5) * row_pitch
    top.shapes(macro_layer).insert(db.DBox(legend_left, macro_top - 0.7 * row_pitch,
                                           legend_left + 0.7 * row_pitch, macro_top))
    text = db.DText("SRAM macro", db.DTrans(legend_left + 0.95 * row_pitch, macro_top - 0.35 * row_pitch))
    text.size = text_size
    text.valign = db.VAlign.VAlignCenter
    top.shapes(text_layer).insert(text)

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-font", "0")
    view.set_config("apply-text-trans", "true")
    view.set_config("default-text-size", str(text_size))
    view.set_config("text-color", "#000000")
    view.show_layout(layout, False)
    view.max_hier()

    red = image[:, :, 0].flatten().tolist()
    green = image[:, :, 1].flatten().tolist()
    blue = image[:, :, 2].flatten().tolist()
    picture = lay.Image(width, height, red, green, blue)
    picture.trans = db.DCplxTrans(um_per_pixel, 0.0, False, die[0], die[1])
    picture.min_value = 0.0
    picture.max_value = 255.0
    view.insert_image(picture)

    styles = [(outline_layer, (0, 0, 0), 1), (macro_layer, (0, 0, 0), 1), (text_layer, (0, 0, 0), 0)]
    styles += [(swatch_layers[index], colour, 0) for index, colour in enumerate([c for _, _, c in UNITS] + [NEUTRAL])]
    view.clear_layers()
    for layer, colour, dither in styles:
        properties = lay.LayerPropertiesNode()
        info = layout.get_info(layer)
        properties.source = f"{info.layer}/{info.datatype}@1"
        value = (colour[0] << 16) | (colour[1] << 8) | colour[2]
        properties.fill_color = value
        properties.frame_color = value
        properties.dither_pattern = dither
        properties.width = 2 if layer == macro_layer else 1
        view.insert_layer(view.end_layers(), properties)

    legend_right = legend_left + 0.95 * row_pitch + (LEGEND_WIDTH - 30) * um_per_pixel
    view.zoom_box(db.DBox(die[0], die[1], legend_right, die[3]))
    view.save_image(path, width + LEGEND_WIDTH, height)


# FIGURES BY UNIT
# Cell counts, the centroid and the span of the middle 90% of the cells.
def print_table(instances, labels, inferred, sizes):
    named = Counter()
    joined = Counter()
    points = defaultdict(list)
    for name, unit in labels.items():
        cell, x, y, orient = instances[name]
        left, bottom, cell_width, cell_height = footprint(cell, x, y, orient, sizes)
        points[unit].append((left + cell_width / 2, bottom + cell_height / 2))
        if name in inferred:
            joined[unit] += 1
        elif not cell.startswith("RM_"):
            named[unit] += 1
    neutral = sum(1 for name, (cell, _, _, _) in instances.items()
                  if name not in labels and not FILL_CELLS.match(cell))

    widths = [20, 7, 7, 11, 11, 11]
    rule = "  ".join("=" * width for width in widths)
    heads = ["unit", "named", "joined", "centroid", "x 5-95%", "y 5-95%"]
    print(rule)
    print("  ".join(f"{head:<{width}}" for head, width in zip(heads, widths)).rstrip())
    print(rule)
    for unit, (label, _, _) in enumerate(UNITS):
        xs = numpy.array([point[0] for point in points[unit]])
        ys = numpy.array([point[1] for point in points[unit]])
        row = [label, str(named[unit]), str(joined[unit]), f"{xs.mean():.0f}, {ys.mean():.0f}",
               f"{numpy.percentile(xs, 5):.0f}-{numpy.percentile(xs, 95):.0f}",
               f"{numpy.percentile(ys, 5):.0f}-{numpy.percentile(ys, 95):.0f}"]
        print("  ".join(f"{value:<{width}}" for value, width in zip(row, widths)).rstrip())
    print("  ".join(f"{value:<{width}}" for value, width in zip(["no unit", str(neutral)], widths)).rstrip())
    print(rule)


# PNG NOTE
# A text chunk after the header names the generator.
def mark_generated(path):
    with open(path, "rb") as handle:
        data = handle.read()
    text = b"Comment\0generated by scripts/unit_picture.py"
    chunk = struct.pack(">I", len(text)) + b"tEXt" + text
    chunk += struct.pack(">I", zlib.crc32(b"tEXt" + text) & 0xFFFFFFFF)
    header_end = 8 + 8 + 13 + 4
    with open(path, "wb") as handle:
        handle.write(data[:header_end] + chunk + data[header_end:])


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: unit_picture.py PLACED.def PICTURE.png")
    lefs = [os.environ["CELL_LEF"]] + os.environ["MACRO_LEFS"].split()
    sizes, outputs = read_lef(lefs)
    die, instances, nets = read_def(sys.argv[1])
    missing = sorted({cell for cell, _, _, _ in instances.values() if cell not in sizes})
    if missing:
        sys.exit(f"no LEF size for {', '.join(missing[:5])}")
    labels, inferred = label_cells(instances, nets, sizes, outputs)
    empty = set(range(len(UNITS))) - set(labels.values())
    if empty:
        sys.exit(f"no cell of {', '.join(UNITS[unit][0] for unit in sorted(empty))} in the placement")
    area, scale = raster(die, instances, labels, sizes, PICTURE_WIDTH - LEGEND_WIDTH)
    draw(die, instances, sizes, colour_image(area), scale, sys.argv[2])
    mark_generated(sys.argv[2])
    print_table(instances, labels, inferred, sizes)


if __name__ == "__main__":
    main()

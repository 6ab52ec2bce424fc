# Cell density and clock tree picture
import argparse
import math
import re
import sys

import numpy
import klayout.db as db
import klayout.lay as lay

DENSITY_STEPS = 10
LIGHT = numpy.array([255, 255, 255])
DARK = numpy.array([30, 30, 30])
MACRO_COLOR = 0x000000
BUFFER_COLOR = 0x000000
TEXT_COLOR = 0x000000

# Clock levels counted up from the leaf nets, which drive only registers and macro pins
BANDS = [
    ("leaf", 1, 1, 0x1f77b4, 1),
    ("2", 2, 2, 0x2ca02c, 1),
    ("3", 3, 3, 0x9467bd, 2),
    ("4-7", 4, 7, 0xe377c2, 2),
    ("8-15", 8, 15, 0xff7f0e, 2),
    ("16+", 16, math.inf, 0xd62728, 3),
]

# Pixel sizes of the view's text font
CHARACTER_WIDTH = 8
LINE_HEIGHT = 14


class DataError(Exception):
    pass


def read_data(path):
    die = None
    macros = []
    cells = []
    nets = {}
    net = None
    try:
        handle = open(path, encoding="utf-8")
    except OSError as error:
        raise DataError(f"cannot read {path}: {error.strerror}")
    with handle:
        for line in handle:
            fields = line.split()
            if not fields:
                continue
            kind = fields[0]
            if kind == "die":
                die = [float(value) for value in fields[1:5]]
            elif kind == "macro":
                macros.append((fields[1], [float(value) for value in fields[2:6]]))
            elif kind == "cell":
                cells.append([float(value) for value in fields[1:5]])
            elif kind == "net":
                net = {"driver": None, "loads": []}
                nets[fields[1]] = net
            elif kind == "driver":
                net["driver"] = (fields[1], fields[2], float(fields[3]), float(fields[4]))
            elif kind == "load":
                net["loads"].append((fields[1], float(fields[2]), float(fields[3])))
    if die is None:
        raise DataError(f"{path} has no die line")
    if not nets:
        raise DataError(f"{path} has no clock nets")
    return die, macros, cells, nets


def hex_color(rgb):
    return int("".join(f"{int(round(value)):02x}" for value in rgb), 16)


def density_map(die, cells, bin_size):
    x0, y0, x1, y1 = die
    columns = math.ceil((x1 - x0) / bin_size)
    rows = math.ceil((y1 - y0) / bin_size)
    covered = numpy.zeros((columns, rows))

    # Add each cell's overlap with the bins it touches
    for cx0, cy0, cx1, cy1 in cells:
        for column in range(int((cx0 - x0) // bin_size), int((cx1 - x0) // bin_size) + 1):
            left = x0 + column * bin_size
            width = min(cx1, left + bin_size) - max(cx0, left)
            if width <= 0 or column >= columns:
                continue
            for row in range(int((cy0 - y0) // bin_size), int((cy1 - y0) // bin_size) + 1):
                bottom = y0 + row * bin_size
                height = min(cy1, bottom + bin_size) - max(cy0, bottom)
                if height > 0 and row < rows:
                    covered[column, row] += width * height

    # Divide by the bin area inside the die
    lefts = x0 + numpy.arange(columns) * bin_size
    bottoms = y0 + numpy.arange(rows) * bin_size
    widths = numpy.minimum(lefts + bin_size, x1) - lefts
    heights = numpy.minimum(bottoms + bin_size, y1) - bottoms
    return numpy.clip(covered / numpy.outer(widths, heights), 0.0, 1.0)


def tree_levels(nets):
    driven = {net["driver"][1]: name for name, net in nets.items() if net["driver"][0] == "inst"}
    levels = {}

    # Visit nets leaves first without recursion
    for root in nets:
        stack = [root]
        while stack:
            name = stack[-1]
            if name in levels:
                stack.pop()
                continue
            below = [driven[instance] for instance, _, _ in nets[name]["loads"] if instance in driven]
            pending = [net for net in below if net not in levels and net not in stack]
            if pending:
                stack.extend(pending)
                continue
            levels[name] = 1 + max((levels.get(net, 0) for net in below), default=0)
            stack.pop()
    return levels


def main():
    parser = argparse.ArgumentParser(description="Draw cell density, macros and the clock tree from cell_picture.tcl data")
    parser.add_argument("data", help="text file written by scripts/cell_picture.tcl")
    parser.add_argument("png", help="picture to write")
    parser.add_argument("--bin", type=float, default=5.0, help="density bin edge in um")
    parser.add_argument("--width", type=int, default=1200, help="picture width in pixels")
    arguments = parser.parse_args()

    try:
        die, macros, cells, nets = read_data(arguments.data)
    except DataError as error:
        print(f"cell_picture: {error}", file=sys.stderr)
        return 1
    print(f"cell_picture: read {arguments.data}: {len(macros)} macros, {len(cells)} cells, {len(nets)} clock nets")

    density = density_map(die, cells, arguments.bin)
    levels = tree_levels(nets)
    print(f"cell_picture: densest {arguments.bin:g} um bin {density.max():.0%}, "
          f"{sum(level == 1 for level in levels.values())} leaf clock nets, root level {max(levels.values())}")

    # Fit the die and three legend lines into the picture width
    x0, y0, x1, y1 = die
    scale = arguments.width / (x1 - x0) / 1.04
    pixel = 1.0 / scale
    margin = 0.02 * (x1 - x0)
    legend_height = 4 * LINE_HEIGHT * pixel
    frame = db.DBox(x0 - margin, y0 - margin - legend_height, x1 + margin, y1 + margin)
    height = int(round(frame.height() * scale))

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("picture")
    layers = []

    # Add layers bottom first
    def add_layer(fill, outline, width=1):
        index = layout.layer(len(layers) + 1, 0)
        layers.append((index, fill, outline, width))
        return top.shapes(index)

    def insert_outline(shapes, box):
        corners = [box.p1, db.DPoint(box.right, box.bottom), box.p2, db.DPoint(box.left, box.top)]
        for number, corner in enumerate(corners):
            shapes.insert(db.DEdge(corner, corners[(number + 1) % 4]))

    def insert_text(shapes, text, x, y, centered=False):
        label = db.DText(text, db.DTrans(x, y))
        label.valign = db.VAlign.VAlignCenter
        label.halign = db.HAlign.HAlignCenter if centered else db.HAlign.HAlignLeft
        shapes.insert(label)

    # Draw density bins in ten steps
    step_shapes = []
    for step in range(DENSITY_STEPS):
        tone = hex_color(LIGHT + (DARK - LIGHT) * (step + 0.5) / DENSITY_STEPS)
        step_shapes.append(add_layer(tone, tone))
    for column, row in zip(*numpy.nonzero(density > 0.005)):
        step = min(DENSITY_STEPS - 1, int(density[column, row] * DENSITY_STEPS))
        left = x0 + column * arguments.bin
        bottom = y0 + row * arguments.bin
        step_shapes[step].insert(db.DBox(left, bottom, min(left + arguments.bin, x1), min(bottom + arguments.bin, y1)))

    # Draw the die and macro outlines with names
    outlines = add_layer(None, MACRO_COLOR, width=2)
    names = add_layer(None, MACRO_COLOR)
    insert_outline(outlines, db.DBox(x0, y0, x1, y1))
    for name, (mx0, my0, mx1, my1) in macros:
        insert_outline(outlines, db.DBox(mx0, my0, mx1, my1))
        parts = []
        for piece in re.findall(r"[^._]+[._]?", name):
            if parts and len(parts[-1] + piece) * CHARACTER_WIDTH * pixel <= mx1 - mx0:
                parts[-1] += piece
            else:
                parts.append(piece)
        first_line = (my0 + my1) / 2 + (len(parts) - 1) * LINE_HEIGHT * pixel / 2
        for number, part in enumerate(parts):
            insert_text(names, part, (mx0 + mx1) / 2, first_line - number * LINE_HEIGHT * pixel, centered=True)

    # Draw each clock net as a star, the root levels on top
    band_shapes = [add_layer(None, color, width) for _, _, _, color, width in BANDS]
    buffers = add_layer(BUFFER_COLOR, BUFFER_COLOR)
    marker = 1.5 * pixel
    for name, net in nets.items():
        kind, _, dx, dy = net["driver"]
        band = next(number for number, band in enumerate(BANDS) if band[1] <= levels[name] <= band[2])
        for _, lx, ly in net["loads"]:
            band_shapes[band].insert(db.DEdge(dx, dy, lx, ly))
        if kind == "inst":
            buffers.insert(db.DBox(dx - marker, dy - marker, dx + marker, dy + marker))

    # Draw the legend below the die
    legend = add_layer(None, TEXT_COLOR)
    swatch = 12 * pixel
    line_y = y0 - margin - LINE_HEIGHT * pixel
    insert_text(legend, "0%", x0, line_y)
    left = x0 + 3 * CHARACTER_WIDTH * pixel
    for step in range(DENSITY_STEPS):
        step_shapes[step].insert(db.DBox(left, line_y - swatch / 2, left + swatch, line_y + swatch / 2))
        left += swatch
    insert_text(legend, f"100% standard-cell area per {arguments.bin:g} um bin", left + swatch / 2, line_y)

    line_y -= LINE_HEIGHT * pixel
    insert_text(legend, "clock level", x0, line_y)
    left = x0 + 12 * CHARACTER_WIDTH * pixel
    for number, (label, _, _, _, _) in enumerate(BANDS):
        band_shapes[number].insert(db.DEdge(left, line_y, left + 2 * swatch, line_y))
        insert_text(legend, label, left + 2.5 * swatch, line_y)
        left += 2.5 * swatch + (len(label) + 2) * CHARACTER_WIDTH * pixel

    line_y -= LINE_HEIGHT * pixel
    buffers.insert(db.DBox(x0, line_y - marker, x0 + 2 * marker, line_y + marker))
    insert_text(legend, "clock buffer or gate; macros outlined", x0 + 2 * marker + swatch / 2, line_y)

    # Set up the view and save the picture
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "true")
    view.set_config("text-color", "#000000")
    view.set_config("text-point-mode", "false")
    view.set_config("cell-box-visible", "false")
    view.show_layout(layout, False)
    view.clear_layers()
    for index, fill, outline, width in layers:
        node = lay.LayerPropertiesNode()
        info = layout.get_info(index)
        node.source = f"{info.layer}/{info.datatype}@1"
        node.frame_color = outline
        node.fill_color = outline if fill is None else fill
        node.dither_pattern = 0
        node.width = width
        view.insert_layer(view.end_layers(), node)
    view.max_hier()
    view.save_image_with_options(arguments.png, arguments.width, height, 0, 1, 0, frame, False)
    print(f"cell_picture: wrote {arguments.png}, {arguments.width} x {height} px")
    print(f"cell_picture: legend: grey bins give the standard-cell area per {arguments.bin:g} um bin without fill, "
          f"decap and tap cells; black boxes are macros; lines join each clock driver to its loads, colored by "
          f"level above the leaf nets; black squares are clock buffers and gates")
    return 0


if __name__ == "__main__":
    sys.exit(main())

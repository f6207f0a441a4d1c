import argparse
import glob
import math
import os
import re
import sys
import tomllib

import numpy as np
import klayout.db as db
import klayout.lay as lay

# blue to red over the drop range
COLOUR_SCALE = [0x30123b, 0x4145ab, 0x4675ed, 0x39a2fc, 0x1bcfd4, 0x24eca6, 0x61fc6c,
                0xa4fc3b, 0xd1e834, 0xf3c63a, 0xfe9b2d, 0xf36315, 0xd93806, 0xb11901, 0x7a0402]
MAP_PIXELS = 680
SCALE_STEPS = 256


def parse_arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument("--ir", required=True, help="the ir folder of a sign-off run")
    parser.add_argument("--config", required=True, help="sign-off configuration with the supply feed points")
    parser.add_argument("--def", dest="def_file", help="final DEF, for the die and macro outlines")
    parser.add_argument("--out", required=True, help="folder for ir_NET.png")
    parser.add_argument("nets", nargs="+")
    return parser.parse_args()


def supply_volts(log):
    if not os.path.isfile(log):
        raise SystemExit(f"ir map: {log} is missing")
    match = re.search(r"Supply voltage\s*:\s*(\S+)\s*V", open(log).read())
    if not match:
        raise SystemExit(f"ir map: no supply voltage in {log}")
    return float(match.group(1))


def read_voltages(path):
    data = np.genfromtxt(path, delimiter=",", skip_header=1, usecols=(3, 4, 5))
    if data.ndim != 2 or len(data) == 0:
        raise SystemExit(f"ir map: no pin voltages in {path}")
    return data[:, 0], data[:, 1], data[:, 2]


def read_outlines(path):
    text = open(path).read()
    units = float(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    die = [int(value) / units for value in re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text).groups()]
    macros = []
    section = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END COMPONENTS", text, re.M | re.S).group(1)
    sizes = {}
    for match in re.finditer(r"-\s+\S+\s+(RM_\S+).*?\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", section):
        master, x, y, orient = match.groups()
        macros.append((master, int(x) / units, int(y) / units, orient))
    for master in {macro[0] for macro in macros}:
        lef = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2", "lef", f"{master}.lef")
        size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", open(lef).read())
        sizes[master] = (float(size.group(1)), float(size.group(2)))
    boxes = []
    for master, x, y, orient in macros:
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        boxes.append(db.DBox(x, y, x + width, y + height))
    return die, boxes


def scale_limits(drop):
    span = max(drop.max() - drop.min(), 1e-3)
    power = 10 ** math.floor(math.log10(span / 5))
    tick = next(step * power for step in (1, 2, 2.5, 5, 10) if step * power * 5 >= span)
    return math.floor(drop.min() / tick) * tick, math.ceil(drop.max() / tick) * tick, tick


# Each pixel holds the largest drop of the supply pins inside it. Rows of one
# rail are two cell rows apart, so empty pixels take the largest drop of their
# neighbours, a few times over, to close the gaps between rows.
def drop_grid(x, y, drop, die, pitch, vertical_passes):
    columns = math.ceil((die[2] - die[0]) / pitch)
    rows = math.ceil((die[3] - die[1]) / pitch)
    grid = np.full((rows, columns), -1.0)
    column = np.clip(((x - die[0]) / pitch).astype(int), 0, columns - 1)
    row = np.clip(((y - die[1]) / pitch).astype(int), 0, rows - 1)
    np.maximum.at(grid, (row, column), drop)
    for offsets in [(-1, 0, 1)] * 2 + [(0,)] * vertical_passes:
        padded = np.pad(grid, 1, constant_values=-1.0)
        neighbours = np.max([padded[1 + dy:1 + dy + rows, 1 + dx:1 + dx + columns]
                             for dy in (-1, 0, 1) for dx in offsets], axis=0)
        grid = np.where(grid < 0, neighbours, grid)
    return grid


def colour_mapping(low, high):
    mapping = lay.ImageDataMapping()
    mapping.clear_colormap()
    start = 0.02 / 1.02
    mapping.add_colormap_entry(0.0, 0x000000)
    mapping.add_colormap_entry(start, 0x000000, COLOUR_SCALE[0])
    for index, colour in enumerate(COLOUR_SCALE[1:], 1):
        mapping.add_colormap_entry(start + (1.0 - start) * index / (len(COLOUR_SCALE) - 1), colour)
    return mapping


def image(values, pitch_x, pitch_y, centre, low, high):
    rows, columns = values.shape
    picture = lay.Image(columns, rows, [float(value) for value in values.ravel()])
    picture.data_mapping = colour_mapping(low, high)
    picture.min_value = low
    picture.max_value = high
    picture.matrix = db.Matrix3d(pitch_x, 0, centre.x, 0, pitch_y, centre.y, 0, 0, 1)
    return picture


def add_layer(view, layer_index, fill, frame, pattern):
    properties = lay.LayerPropertiesNode()
    properties.source_layer_index = layer_index
    properties.fill_color = fill
    properties.frame_color = frame
    properties.dither_pattern = pattern
    properties.width = 1
    view.insert_layer(view.end_layers(), properties)


def draw(net, ir, x, y, drop, volts_reference, taps, die, macros, path, stretch):
    pitch = (die[2] - die[0]) / MAP_PIXELS
    grid = drop_grid(x, y, drop, die, pitch, math.ceil(stretch) if stretch > 1 else 0)
    bottom_of_scale, top_of_scale, tick = scale_limits(drop)
    low = bottom_of_scale - 0.02 * (top_of_scale - bottom_of_scale)
    grid = np.where(grid < 0, low, grid)

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("ir_map")
    view = lay.LayoutView()
    view.show_layout(layout, False)
    view.set_config("background-color", "#000000")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "true")
    view.set_config("text-color", "#ffffff")

    width = die[2] - die[0]
    height = die[3] - die[1]
    view.insert_image(image(grid, pitch, pitch, db.DPoint(die[0] + pitch * grid.shape[1] / 2, die[1] + pitch * grid.shape[0] / 2), low, top_of_scale))

    outlines = layout.layer(db.LayerInfo("outlines"))
    top.shapes(outlines).insert(db.DBox(*die))
    for box in macros:
        top.shapes(outlines).insert(box)
    add_layer(view, outlines, 0x000000, 0x909090, 1)

    # colour scale with its ticks in mV
    bar = db.DBox(die[2] + 0.05 * width, die[1] + 0.1 * height, die[2] + 0.08 * width, die[3] - 0.1 * height)
    steps = np.linspace(bottom_of_scale, top_of_scale, SCALE_STEPS).reshape(SCALE_STEPS, 1)
    view.insert_image(image(steps, bar.width(), bar.height() / SCALE_STEPS, bar.center(), low, top_of_scale))
    texts = layout.layer(db.LayerInfo("texts"))
    ticks = layout.layer(db.LayerInfo("ticks"))
    for value in np.arange(bottom_of_scale, top_of_scale + 0.5 * tick, tick):
        level = bar.bottom + (value - bottom_of_scale) / (top_of_scale - bottom_of_scale) * bar.height()
        top.shapes(ticks).insert(db.DBox(bar.right, level - 0.5 * pitch, bar.right + 0.01 * width, level + 0.5 * pitch))
        label = db.DText(f"{value:.2f} mV", db.DTrans(db.DVector(bar.right + 0.015 * width, level)))
        label.valign = db.VAlign.VAlignCenter
        top.shapes(texts).insert(label)
    top.shapes(texts).insert(db.DText("drop", db.DTrans(db.DVector(bar.left, bar.top + 10 * pitch))))

    # feed points
    marks = layout.layer(db.LayerInfo("taps"))
    size = 6 * pitch
    for tap_x, tap_y in taps:
        diamond = db.DPolygon([db.DPoint(tap_x - size, tap_y), db.DPoint(tap_x, tap_y + size),
                               db.DPoint(tap_x + size, tap_y), db.DPoint(tap_x, tap_y - size)])
        top.shapes(marks).insert(diamond)
    add_layer(view, marks, 0xffffff, 0x000000, 0)
    add_layer(view, ticks, 0xffffff, 0xffffff, 0)

    worst = drop.max()
    index = int(np.argmax(drop))
    folder = os.path.join(*os.path.abspath(ir).split(os.sep)[-2:])
    title = [f"{net} static IR drop, drawn from the sign-off's ir output ({folder})",
             f"worst {worst:.2f} mV ({100 * worst / 1000 / volts_reference:.2f}% of {volts_reference:.2f} V) at ({x[index]:.0f}, {die[1] + (y[index] - die[1]) / stretch:.0f}) um, mean {drop.mean():.2f} mV",
             f"{len(drop)} cell and macro supply pins; white marks: {len(taps)} TopMetal2 taps"]
    if stretch > 1:
        title[-1] += f"; height drawn {stretch:.0f} times"
    for line, text in enumerate(title):
        top.shapes(texts).insert(db.DText(text, db.DTrans(db.DVector(die[0], die[3] + (44 - 14 * line) * pitch))))
    # the view draws each text in text-color and a dot at its origin in the frame colour
    add_layer(view, texts, 0x000000, 0x000000, 1)

    view.max_hier()
    frame = db.DBox(die[0] - 0.01 * width, die[1] - 10 * pitch, die[2] + 0.2 * width, die[3] + 64 * pitch)
    pixels = round(MAP_PIXELS * frame.width() / width)
    view.save_image_with_options(path, pixels, round(pixels * frame.height() / frame.width()), 0, 1, 0, frame, False)
    return worst, drop.mean()


def main():
    args = parse_arguments()
    config = tomllib.load(open(args.config, "rb"))
    sources = config.get("power", {}).get("sources", {})
    volts = {net: supply_volts(os.path.join(args.ir, f"{net}.log")) for net in args.nets}

    # a ground rail's drop is given as a share of the highest supply in the run
    volts_reference = max(supply_volts(log) for log in glob.glob(os.path.join(args.ir, "*.log")))
    if volts_reference <= 0:
        raise SystemExit(f"ir map: no supply above 0 V in {args.ir}")
    os.makedirs(args.out, exist_ok=True)

    for net in args.nets:
        if net not in sources:
            raise SystemExit(f"ir map: {args.config} gives no feed points for {net}")
        taps = [(float(source[1]), float(source[2])) for source in sources[net]]
        x, y, voltage = read_voltages(os.path.join(args.ir, f"{net}.voltage.csv"))
        drop = 1000.0 * np.abs(volts[net] - voltage)
        if args.def_file:
            die, macros = read_outlines(args.def_file)
        else:
            die = [min(x.min(), *(tap[0] for tap in taps)), min(y.min(), *(tap[1] for tap in taps)),
                   max(x.max(), *(tap[0] for tap in taps)), max(y.max(), *(tap[1] for tap in taps))]
            macros = []

        # A rail in a narrow band, such as the always-on strip, is drawn taller.
        low = max(die[1], min(y.min(), *(tap[1] for tap in taps)) - 5.0)
        high = min(die[3], max(y.max(), *(tap[1] for tap in taps)) + 5.0)
        stretch = 1.0
        if high - low < 0.25 * (die[3] - die[1]):
            stretch = round(0.3 * (die[2] - die[0]) / (high - low))
            y = low + (y - low) * stretch
            taps = [(tap_x, low + (tap_y - low) * stretch) for tap_x, tap_y in taps]
            macros = [box for box in macros if box.top > low and box.bottom < high]
            die = [die[0], low, die[2], low + (high - low) * stretch]
        path = os.path.join(args.out, f"ir_{net}.png")
        worst, mean = draw(net, args.ir, x, y, drop, volts_reference, taps, die, macros, path, stretch)
        print(f"ir map: {net:8s} worst {worst:6.2f} mV ({100 * worst / 1000 / volts_reference:.2f}%), mean {mean:6.2f} mV, "
              f"{len(drop)} pins, {len(taps)} taps -> {path}")


main()

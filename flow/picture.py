import argparse
import re
from collections import Counter, defaultdict

import klayout.db as db
import klayout.lay as lay
import klayout.tl as tl

UNIT_COLOURS = {
    "g_engine[0]": "#4e79a7",
    "g_engine[1]": "#9ecae9",
    "u_filter": "#b6992d",
    "u_copy": "#f1ce63",
    "u_sort": "#59a14f",
    "u_slots": "#9be088",
    "u_store": "#f28e2b",
    "u_regs": "#499894",
    "u_host_in": "#e15759",
    "u_host_out": "#ff9d9a",
    "u_aon": "#ff4fd8",
    "clock tree": "#d0d0d0",
    "other": "#8a8a8a",
}
ROUTING_COLOURS = {
    "Metal1": "#5b6fd6",
    "Metal2": "#d65b5b",
    "Metal3": "#4fbf5a",
    "Metal4": "#d6a64f",
    "Metal5": "#46c6d6",
}
PHYSICAL_MASTER = re.compile(r"fill|decap|tapcell|antenna", re.IGNORECASE)
MACRO_MASTER = re.compile(r"^RM_")
DECAP_MASTER = re.compile(r"^sg13g2_decap_")
SPARE_ISLAND = re.compile(r"^(?:u_aon\.)?spare\.x\d+(?:_y\d+)?(?=\.)")
SPARE_COLOURS = {"switched": "#ffd21f", "always-on": "#3bff7a", "decap": "#1f4d6b", "logic": "#6e6e6e"}

# an island is some 50 by 8 um, so its mark is drawn this much larger on each side
ISLAND_MARGIN = 12.0

# nets wider than this (clocks, resets, scan enable) say nothing about the unit
UNIT_NET_LIMIT = 40


def parse_arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--units", help="picture of the cells by unit")
    parser.add_argument("--routed", help="picture of the signal routing")
    parser.add_argument("--pixels", type=int, default=800)
    parser.add_argument("--start", help="an earlier DEF of the same block, for --changes")
    parser.add_argument("--changes", help="picture of the cells added and removed since --start")
    parser.add_argument("--spares", help="picture of the spare islands and the decoupling cells")
    return parser.parse_args()


def unescape(name):
    return name.replace("\\", "")


def read_macro_sizes(lef_files):
    sizes = {}
    for path in lef_files:
        text = open(path).read()
        for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.M | re.S):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match.group(2))
            if size:
                sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)))
    return sizes


def read_def(path):
    text = open(path).read()
    units = float(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    die = [int(value) / units for value in re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text).groups()]

    components = {}
    section = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END COMPONENTS", text, re.M | re.S).group(1)
    for entry in section.split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry, re.S)
        if match:
            name, master, x, y, orient = match.groups()
            components[unescape(name)] = (master, int(x) / units, int(y) / units, orient)

    regions = {}
    section = re.search(r"^REGIONS\s+\d+\s*;(.*?)^END REGIONS", text, re.M | re.S)
    if section:
        for entry in section.group(1).split(";"):
            match = re.search(r"-\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
            if match:
                regions[match.group(1)] = [int(value) / units for value in match.groups()[1:]]

    nets = []
    section = re.search(r"^NETS\s+\d+\s*;(.*?)^END NETS", text, re.M | re.S).group(1)
    for entry in re.split(r"^\s*-\s", section, flags=re.M):
        pins = entry.split("+", 1)[0]
        members = [unescape(inst) for inst, _ in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", pins) if inst != "PIN"]
        if 1 < len(members) <= UNIT_NET_LIMIT:
            nets.append(members)
    return die, components, regions, nets


def unit_of_name(name):
    first = name.split(".", 1)[0]
    if first in UNIT_COLOURS:
        return first
    if first.startswith("clkbuf") or first.startswith("clkload"):
        return "clock tree"
    if first.startswith("u_") or first.startswith("g_"):
        return "other"
    return None


# Synthesis flattens the design, so most gates and every repair buffer carry a
# generated name. Each such cell takes the unit that most of its already
# labelled neighbours on the netlist belong to, front by front outward from the
# named flops and wrappers.
def assign_units(components, nets):
    unit = {}
    for name, (master, *_) in components.items():
        if PHYSICAL_MASTER.search(master) or MACRO_MASTER.match(master):
            continue
        unit[name] = unit_of_name(name)

    neighbours = defaultdict(list)
    for members in nets:
        for member in members:
            if member in unit:
                neighbours[member].extend(other for other in members if other != member and other in unit)

    front = [name for name, label in unit.items() if label is None]
    while front:
        chosen = {}
        for name in front:
            votes = Counter(unit[other] for other in neighbours[name] if unit[other] not in (None, "clock tree"))
            if votes:
                chosen[name] = votes.most_common(1)[0][0]
        if not chosen:
            break
        unit.update(chosen)
        front = [name for name in front if name not in chosen]
    for name in front:
        unit[name] = "other"
    return unit


def cell_box(sizes, master, x, y, orient):
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return db.DBox(x, y, x + width, y + height)


def add_layer(view, layout, layer_index, fill, frame=None, pattern=0, width=1):
    properties = lay.LayerPropertiesNode()
    properties.source_layer_index = layer_index
    properties.fill_color = int(fill[1:], 16)
    properties.frame_color = int((frame or fill)[1:], 16)
    properties.dither_pattern = pattern
    properties.width = width
    view.insert_layer(view.end_layers(), properties)


def legend(layout, top, view, entries, origin, pixel):
    height = 10 * pixel
    text_layer = layout.layer(db.LayerInfo("legend text"))
    x, y = origin
    for label, colour in entries:
        swatch = layout.layer(db.LayerInfo(f"legend {label}"))
        top.shapes(swatch).insert(db.DBox(x, y, x + height, y + height))
        add_layer(view, layout, swatch, colour)
        text = db.DText(label, db.DTrans(db.DVector(x + 1.5 * height, y + 0.5 * height)))
        text.valign = db.VAlign.VAlignCenter
        top.shapes(text_layer).insert(text)
        y -= 1.6 * height
    # the view draws each text in text-color and a dot at its origin in the frame colour
    add_layer(view, layout, text_layer, "#000000", pattern=1)


def render(layout, top, view, die, pixels, margin_right, path, oversampling=1):
    view.set_config("background-color", "#000000")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "true")
    view.set_config("text-color", "#ffffff")
    view.max_hier()
    frame = db.DBox(die[0], die[1], die[2] + margin_right, die[3]).enlarged(0.02 * (die[2] - die[0]))
    height = round(pixels * frame.height() / frame.width())
    view.save_image_with_options(path, pixels, height, 0, oversampling, 0, frame, False)


def draw_common(layout, top, view, die, components, sizes):
    outline = layout.layer(db.LayerInfo("die"))
    top.shapes(outline).insert(db.DBox(*die))
    add_layer(view, layout, outline, "#000000", "#c0c0c0", pattern=1)

    macros = layout.layer(db.LayerInfo("macros"))
    for master, x, y, orient in components.values():
        if MACRO_MASTER.match(master):
            top.shapes(macros).insert(cell_box(sizes, master, x, y, orient))
    add_layer(view, layout, macros, "#3a3a3a", "#ffffff", pattern=0, width=2)


def draw_strip(layout, top, view, regions):
    if "aon" not in regions:
        raise SystemExit("picture: the DEF has no region aon (the always-on strip)")
    strip = layout.layer(db.LayerInfo("strip"))
    top.shapes(strip).insert(db.DBox(*regions["aon"]))
    add_layer(view, layout, strip, "#000000", "#ff4fd8", pattern=1, width=1)


def units_picture(args, die, components, regions, nets, sizes):
    unit = assign_units(components, nets)
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("picture")
    view = lay.LayoutView()
    view.show_layout(layout, False)

    draw_common(layout, top, view, die, components, sizes)
    layers = {label: layout.layer(db.LayerInfo(label)) for label in UNIT_COLOURS}
    for name, label in unit.items():
        master, x, y, orient = components[name]
        top.shapes(layers[label]).insert(cell_box(sizes, master, x, y, orient))
    for label, colour in UNIT_COLOURS.items():
        add_layer(view, layout, layers[label], colour)
    draw_strip(layout, top, view, regions)

    counts = Counter(unit.values())
    pixel = (die[2] - die[0]) * 1.2 / args.pixels
    entries = [(label, colour) for label, colour in UNIT_COLOURS.items() if counts[label]]
    entries.append(("SRAM macro", "#3a3a3a"))
    legend(layout, top, view, entries, (die[2] + 0.03 * (die[2] - die[0]), die[3] - 12 * pixel), pixel)
    render(layout, top, view, die, args.pixels, 0.16 * (die[2] - die[0]), args.units)
    for label, colour in UNIT_COLOURS.items():
        print(f"picture: {label:12s} {counts[label]:6d} cells")


def routed_picture(args, die, components, regions, sizes):
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.lef_files = args.lef
    config.read_lef_with_def = False
    config.produce_routing = True
    config.produce_via_geometry = False
    for switch in ("produce_special_routing", "produce_pins", "produce_lef_pins", "produce_obstructions",
                   "produce_cell_outlines", "produce_placement_blockages", "produce_blockages", "produce_regions",
                   "produce_fills", "produce_labels", "produce_lef_labels"):
        setattr(config, switch, False)
    options.lefdef_config = config
    layout = db.Layout()
    # quiet about the supply wiring, pins and regions that are left out on purpose
    tl.Logger.set_verbosity(-1)
    layout.read(args.def_file, options)
    top = layout.top_cell()
    top.clear_insts()

    view = lay.LayoutView()
    view.show_layout(layout, False)
    view.clear_layers()
    draw_common(layout, top, view, die, components, sizes)
    wires = {}
    for index in layout.layer_indexes():
        layer = layout.get_info(index).name
        if layer in ROUTING_COLOURS and not top.shapes(index).is_empty():
            wires[layer] = index
    wires = dict(sorted(wires.items()))
    if not wires:
        raise SystemExit(f"picture: no signal wires in {args.def_file}")
    for layer in wires:
        add_layer(view, layout, wires[layer], ROUTING_COLOURS[layer])
    draw_strip(layout, top, view, regions)

    pixel = (die[2] - die[0]) * 1.2 / args.pixels
    entries = [(layer, ROUTING_COLOURS[layer]) for layer in wires] + [("SRAM macro", "#3a3a3a"), ("always-on", "#ff4fd8")]
    legend(layout, top, view, entries, (die[2] + 0.03 * (die[2] - die[0]), die[3] - 12 * pixel), pixel)
    render(layout, top, view, die, args.pixels, 0.16 * (die[2] - die[0]), args.routed, oversampling=3)


def changes_picture(args, die, components, regions, sizes):
    start = read_def(args.start)[1]
    logic = {name: place for name, place in components.items() if not PHYSICAL_MASTER.search(place[0])}
    before = {name: place for name, place in start.items() if not PHYSICAL_MASTER.search(place[0])}
    kept = [name for name in logic if name in before]
    added = [name for name in logic if name not in before]
    removed = [name for name in before if name not in logic]
    moved = [name for name in kept if logic[name][1:3] != before[name][1:3]]
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("picture")
    view = lay.LayoutView()
    view.show_layout(layout, False)

    draw_common(layout, top, view, die, components, sizes)
    groups = [("unchanged", kept, logic, "#4a4a4a"), ("removed", removed, before, "#ff3b3b"),
              ("added", added, logic, "#ffd21f"), ("moved", moved, logic, "#3bd1ff")]
    for label, names, places, colour in groups:
        layer = layout.layer(db.LayerInfo(label))
        for name in names:
            master, x, y, orient = places[name]
            top.shapes(layer).insert(cell_box(sizes, master, x, y, orient).enlarged(2.0, 2.0) if label != "unchanged"
                                     else cell_box(sizes, master, x, y, orient))
        add_layer(view, layout, layer, colour)
    draw_strip(layout, top, view, regions)

    pixel = (die[2] - die[0]) * 1.2 / args.pixels
    entries = [(f"{label} {len(names)}", colour) for label, names, _, colour in groups]
    entries.append(("SRAM macro", "#3a3a3a"))
    legend(layout, top, view, entries, (die[2] + 0.03 * (die[2] - die[0]), die[3] - 12 * pixel), pixel)
    render(layout, top, view, die, args.pixels, 0.22 * (die[2] - die[0]), args.changes)
    for label, names, _, _ in groups:
        print(f"picture: {label:10s} {len(names):6d} cells")


def spares_picture(args, die, components, regions, sizes):
    islands = defaultdict(list)
    for name, place in components.items():
        match = SPARE_ISLAND.match(name)
        if match:
            islands[match.group(0)].append(cell_box(sizes, *place))
    if not islands:
        raise SystemExit(f"picture: {args.def_file} has no spare cells")
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("picture")
    view = lay.LayoutView()
    view.show_layout(layout, False)

    draw_common(layout, top, view, die, components, sizes)
    logic = layout.layer(db.LayerInfo("logic"))
    decap = layout.layer(db.LayerInfo("decap"))
    decap_count = 0
    for name, (master, x, y, orient) in components.items():
        if DECAP_MASTER.match(master):
            top.shapes(decap).insert(cell_box(sizes, master, x, y, orient))
            decap_count += 1
        elif not PHYSICAL_MASTER.search(master) and not MACRO_MASTER.match(master):
            top.shapes(logic).insert(cell_box(sizes, master, x, y, orient))
    add_layer(view, layout, logic, SPARE_COLOURS["logic"])
    add_layer(view, layout, decap, SPARE_COLOURS["decap"])

    counts = Counter()
    marks = {kind: layout.layer(db.LayerInfo(f"{kind} islands")) for kind in ("switched", "always-on")}
    for island, boxes in islands.items():
        kind = "always-on" if island.startswith("u_aon.") else "switched"
        outline = db.DBox()
        for box in boxes:
            outline += box
        top.shapes(marks[kind]).insert(outline.enlarged(ISLAND_MARGIN, ISLAND_MARGIN))
        counts[kind] += 1
    for kind, layer in marks.items():
        add_layer(view, layout, layer, SPARE_COLOURS[kind], "#ffffff", width=1)
    draw_strip(layout, top, view, regions)

    pixel = (die[2] - die[0]) * 1.2 / args.pixels
    entries = [(f"switched island {counts['switched']}", SPARE_COLOURS["switched"]),
               (f"always-on island {counts['always-on']}", SPARE_COLOURS["always-on"]),
               (f"decap cell {decap_count}", SPARE_COLOURS["decap"]),
               ("logic cell", SPARE_COLOURS["logic"]), ("SRAM macro", "#3a3a3a"), ("always-on strip", "#ff4fd8")]
    legend(layout, top, view, entries, (die[2] + 0.03 * (die[2] - die[0]), die[3] - 12 * pixel), pixel)
    render(layout, top, view, die, args.pixels, 0.24 * (die[2] - die[0]), args.spares, oversampling=2)
    print(f"picture: {counts['switched']} switched and {counts['always-on']} always-on islands, {decap_count} decap cells")


def main():
    args = parse_arguments()
    sizes = read_macro_sizes(args.lef)
    die, components, regions, nets = read_def(args.def_file)
    if args.units:
        units_picture(args, die, components, regions, nets, sizes)
    if args.routed:
        routed_picture(args, die, components, regions, sizes)
    if args.changes:
        changes_picture(args, die, components, regions, sizes)
    if args.spares:
        spares_picture(args, die, components, regions, sizes)


main()

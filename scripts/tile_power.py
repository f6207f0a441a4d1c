import argparse
import sys
from collections import defaultdict

import check_droop as droop

KINDS = ("SRAM", "clock tree", "registers", "other logic", "physical")


def kind_of(name, master, macro):
    if macro["class"] == "BLOCK":
        return "SRAM"
    if name.startswith(("clkbuf_", "clkload")) or "lgcp" in master:
        return "clock tree"
    if "dfrbp" in master or "dllrq" in master:
        return "registers"
    if macro["class"] in ("CORE SPACER", "CORE WELLTAP", "CORE ANTENNACELL") or "decap" in master \
            or "tap" in master or "antenna" in master or "fill" in master:
        return "physical"
    return "other logic"


# The front ends sit under the engine that serves their channels, so an
# engine's own registers and its front ends are told apart.
def unit_of(name):
    parts = name.replace("\\", "").split(".")
    if len(parts) == 1:
        return "top level"
    if parts[0].startswith("g_engine[") and len(parts) > 2:
        return parts[0] + (".front ends" if parts[1].startswith("g_context") else "." + parts[1])
    return parts[0]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--power", required=True, help="power/instances.tsv of a sign-off run")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then the cells and macros")
    parser.add_argument("--liberty", nargs="+", required=True, help="slow corner Liberty of the cells and macros")
    parser.add_argument("--tile", type=float, required=True, help="tile edge in um")
    parser.add_argument("--volts", type=float, required=True)
    parser.add_argument("--period", type=float, required=True, help="clock period in ns")
    parser.add_argument("--rail", default="VDD_SW")
    parser.add_argument("--units", type=int, default=8, help="units listed for each tile")
    parser.add_argument("--all-tiles", action="store_true", help="list the units of every tile, not the worst alone")
    arguments = parser.parse_args()

    problems = droop.Problems()
    frequency = 1e9 / arguments.period
    layers, macros, site_height = droop.read_lef(arguments.lef, problems)
    cells = droop.read_liberty(arguments.liberty, problems)
    power = droop.read_power(arguments.power, problems)
    _, components, rows, supplies, _ = droop.read_def(arguments.def_file, macros, cells, layers, problems)
    if site_height is None or not rows or arguments.rail not in supplies:
        problems.add(f"no rows, site or supply {arguments.rail} in the inputs")
    else:
        core = (min(row[0] for row in rows), min(row[1] for row in rows),
                max(row[0] + row[2] * row[3] for row in rows), max(row[1] for row in rows) + site_height)
        tiles = droop.Tiles(core, arguments.tile)

        members = set(supplies[arguments.rail]["explicit"])
        for pin in supplies[arguments.rail]["any_pin"]:
            members.update(name for name, component in components.items() if pin in macros[component[0]]["pins"])

        unplaced = sorted(name for name in power if name not in components)
        if unplaced:
            problems.add(f"{len(unplaced)} instances of the power table are not in the layout: {', '.join(unplaced[:5])}")

        # charge placed as the droop estimate places it, so the tile totals match
        register_units = defaultdict(lambda: defaultdict(lambda: [0, 0.0]))
        for name in sorted(members):
            master, x, y, orient = components[name]
            macro = macros[master]
            entry = power.get(name)
            if entry is None:
                continue
            charge = entry[2] / (arguments.volts * frequency)
            kind = kind_of(name, master, macro)
            width, height = macro["size"]
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            pins = [rect for pin in macro["pins"].values() if pin["use"] == "POWER" for rect in pin["rects"]]
            if macro["class"] == "BLOCK" and pins:
                area = sum((rect[3] - rect[1]) * (rect[4] - rect[2]) for rect in pins)
                for _, px1, py1, px2, py2 in pins:
                    ax, ay = droop.transform(orient, px1, py1, *macro["size"])
                    bx, by = droop.transform(orient, px2, py2, *macro["size"])
                    tiles.add_rect((x + min(ax, bx), y + min(ay, by), x + max(ax, bx), y + max(ay, by)),
                                   kind, charge * (px2 - px1) * (py2 - py1) / area)
                continue
            centre = (x + width / 2, y + height / 2)
            tile = tiles.index(*centre)
            if tile is None:
                problems.add(f"{name}: its centre lies outside the core")
                continue
            tiles.add_point(*centre, kind, charge)
            if kind == "registers":
                count = register_units[tile][unit_of(name)]
                count[0] += 1
                count[1] += charge

    if problems:
        for line in problems.lines[:40]:
            print(f"FAIL: {line}")
        print("tile power: FAIL")
        return 1

    totals = {tile: sum(values[kind] for kind in KINDS) for tile, values in tiles.values.items()}
    rail_total = sum(totals.values())
    print(f"tile power: {arguments.rail}, layout {arguments.def_file}, power {arguments.power}")
    print(f"tile power: charge of one cycle in pC, {tiles.columns} x {tiles.rows} tiles of {arguments.tile:g} um")
    print("tile     " + "".join(f"{kind:>13}" for kind in KINDS) + f"{'total':>10}{'share':>8}")
    for tile in sorted(totals):
        values = tiles.values[tile]
        print(f"{str(tile):9}" + "".join(f"{values[kind] * 1e12:13.2f}" for kind in KINDS)
              + f"{totals[tile] * 1e12:10.2f}{totals[tile] / rail_total * 100:7.1f}%")
    print(f"{'rail':9}" + "".join(f"{sum(v[kind] for v in tiles.values.values()) * 1e12:13.2f}" for kind in KINDS)
          + f"{rail_total * 1e12:10.2f}")

    worst = max(totals, key=totals.get)
    for tile in (sorted(totals) if arguments.all_tiles else [worst]):
        print(f"tile power: registers of tile {tile} by unit (count, pC, fC a register)")
        units = sorted(register_units[tile].items(), key=lambda item: -item[1][1])
        for unit, (count, charge) in units[:arguments.units]:
            print(f"  {unit:24}{count:7}{charge * 1e12:9.2f}{charge / count * 1e15:9.1f}")
        rest = units[arguments.units:]
        if rest:
            print(f"  {'the other ' + str(len(rest)) + ' units':24}{sum(c for _, (c, _) in rest):7}"
                  f"{sum(q for _, (_, q) in rest) * 1e12:9.2f}")
    print("tile power: done")
    return 0


if __name__ == "__main__":
    sys.exit(main())

"""Routing demand against supply by unit, from a routed DEF.

The core is cut into square tiles. Each tile belongs to the unit that holds most of the cell area in
it among cells whose names carry their unit (u_lane_0 to u_lane_3, u_window, u_labeler, u_reduce,
u_result, u_control and the rest by their top-level instance name, which in this flat netlist are
mostly registers); cells without a unit name (logic, buffers, clock and hold cells) count towards a
tile's fill but not its owner, and tiles with less than 5% of their area in cells are left out. The signal wires of the DEF (Metal2 to Metal5, fill and
supply wiring left out) are cut at tile edges, and each layer's length in a tile is divided by the
tile's supply on that layer: the tile's area over the layer's track pitch (0.48 um across for Metal2
and Metal4, 0.42 um up for Metal3 and Metal5). A figure of 30% means that a third of the tracks over
the tile would be taken if the wires were spread evenly. For each unit the mean and the 95th
percentile over its tiles are printed, and then where the named cells of each unit with at least 20 of them lie.

usage: unit_routing.py DEF LEF... [--tile UM]
"""
import collections
import re
import sys

PITCH = {"Metal2": 0.48, "Metal3": 0.42, "Metal4": 0.48, "Metal5": 0.42}


def cell_sizes(lefs):
    sizes, name = {}, None
    for path in lefs:
        for line in open(path):
            fields = line.split()
            if fields[:1] == ["MACRO"]:
                name = fields[1]
            elif name and fields[:1] == ["SIZE"]:
                sizes[name] = (float(fields[1]), float(fields[3]))
    return sizes


def unit_of(name):
    name = name.replace("\\", "")
    match = re.match(r"^(u_[a-z_]+?(?:_\d)?)[.\[]", name)
    if match:
        return match.group(1)
    if name.startswith("spare_"):
        return "spares"
    return "added"


def main():
    args = sys.argv[1:]
    tile = 50.0
    if "--tile" in args:
        index = args.index("--tile")
        tile = float(args[index + 1])
        del args[index:index + 2]
    definition, lefs = args[0], args[1:]
    sizes = cell_sizes(lefs)
    text = open(definition).read()
    dbu = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    area = collections.defaultdict(lambda: collections.defaultdict(float))
    places = collections.defaultdict(list)
    components = text[text.index("\nCOMPONENTS "):text.index("\nEND COMPONENTS")]
    for name, master, x, y in re.findall(r"^\s*- (\S+) (\S+)(?: \+ \S+)*? \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \)",
                                         components, re.M):
        if master not in sizes or master.startswith(("sg13g2_fill", "sg13g2_decap", "RM_IHPSG13")):
            continue
        width, height = sizes[master]
        cx, cy = int(x) / dbu + width / 2, int(y) / dbu + height / 2
        area[(int(cx // tile), int(cy // tile))][unit_of(name)] += width * height
        places[unit_of(name)].append((cx, cy))
    owner = {}
    for key, units in area.items():
        named = {unit: value for unit, value in units.items() if unit != "added"}
        if sum(units.values()) >= 0.05 * tile * tile and named:
            owner[key] = max(named, key=named.get)
    length = collections.defaultdict(lambda: collections.defaultdict(float))
    nets = text[text.index("\nNETS "):text.index("\nEND NETS")]
    for layer, x0, y0, x1, y1 in re.findall(
            r"(?:ROUTED|NEW) (Metal[2345])(?: \d+)? \( (-?\d+) (-?\d+)(?: -?\d+)? \) \( (\*|-?\d+) (\*|-?\d+)", nets):
        ax, ay = int(x0) / dbu, int(y0) / dbu
        bx = ax if x1 == "*" else int(x1) / dbu
        by = ay if y1 == "*" else int(y1) / dbu
        if ay == by:
            fixed, low, high, horizontal = ay, min(ax, bx), max(ax, bx), True
        else:
            fixed, low, high, horizontal = ax, min(ay, by), max(ay, by), False
        position = low
        while position < high:
            edge = min(high, (position // tile + 1) * tile)
            key = (int(position // tile), int(fixed // tile)) if horizontal else (int(fixed // tile), int(position // tile))
            length[key][layer] += edge - position
            position = edge
    shares = collections.defaultdict(lambda: collections.defaultdict(list))
    for key, unit in owner.items():
        for layer, pitch in PITCH.items():
            shares[unit][layer].append(100 * length[key][layer] * pitch / (tile * tile))
    print(f"{'unit':12s} {'tiles':>5s} " + " ".join(f"{layer + ' mean/p95':>16s}" for layer in PITCH))
    for unit in sorted(shares, key=lambda name: -len(shares[name]["Metal2"])):
        row = []
        for layer in PITCH:
            values = sorted(shares[unit][layer])
            p95 = values[min(len(values) - 1, int(0.95 * len(values)))]
            row.append(f"{sum(values) / len(values):7.0f}%/{p95:5.0f}%  ")
        print(f"{unit:12s} {len(shares[unit]['Metal2']):5d} " + " ".join(row))
    print()
    print(f"{'unit':12s} {'cells':>6s}  x from-to (um)   y from-to (um), 5th to 95th percentile of the named cells")
    for unit in sorted(places, key=lambda name: sorted(x for x, _ in places[name])[len(places[name]) // 2]):
        if unit == "added" or len(places[unit]) < 20:
            continue
        xs = sorted(x for x, _ in places[unit])
        ys = sorted(y for _, y in places[unit])
        low, high = int(0.05 * len(xs)), min(len(xs) - 1, int(0.95 * len(xs)))
        print(f"{unit:12s} {len(xs):6d}  {xs[low]:6.0f}-{xs[high]:6.0f}   {ys[low]:5.0f}-{ys[high]:5.0f}")
    if not owner:
        print("UNIT ROUTING FAILED: no tile holds cells")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())

"""Routing room over each spare group of the final layout: the share of Metal2, Metal3 and Metal4
tracks over the group's box (widened by 2 um) that no signal wire of the layout takes. Metal2 and
Metal4 run north-south and Metal3 east-west, on the 0.48 um x and 0.42 um y track grids of the flow.
Reads the DEF's spare instances (spare_<region>_<group>_<cell>), its signal wires and its fill, which
takes every track that it covers.

usage: spare_room.py [--least LAYER=PERCENT,...] DEF LEF... ; prints one line per group and fails if
the DEF has no spares, or with --least if any group has less than the given share free on a layer
"""
import math
import re
import sys
from collections import defaultdict

PITCH = {"Metal2": ("x", 0.48), "Metal3": ("y", 0.42), "Metal4": ("x", 0.48)}
MARGIN = 2.0


def cell_sizes(lefs):
    sizes = {}
    for path in lefs:
        name = None
        for line in open(path):
            fields = line.split()
            if fields[:1] == ["MACRO"]:
                name = fields[1]
            elif name and fields[:1] == ["SIZE"]:
                sizes[name] = (float(fields[1]), float(fields[3]))
    return sizes


def main():
    args = sys.argv[1:]
    floors = {}
    if args[:1] == ["--least"]:
        for item in args[1].split(","):
            layer, percent = item.split("=")
            if layer not in PITCH:
                print(f"SPARE ROOM FAILED: no layer {layer} in the report")
                return 1
            floors[layer] = float(percent)
        args = args[2:]
    def_path, lefs = args[0], args[1:]
    sizes = cell_sizes(lefs)
    text = open(def_path).read()
    dbu = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    boxes = {}
    for name, master, x, y, orient in re.findall(
            r"^\s*- (spare_\S+) (\S+) \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)", text, re.M):
        group = re.match(r"^spare_(.+?_\d+)_[a-z]", name).group(1)
        width, height = sizes[master]
        x0, y0 = int(x) / dbu, int(y) / dbu
        box = boxes.get(group, [x0, y0, x0 + width, y0 + height])
        boxes[group] = [min(box[0], x0), min(box[1], y0), max(box[2], x0 + width), max(box[3], y0 + height)]
    if not boxes:
        print("SPARE ROOM FAILED: the layout holds no spare cells")
        return 1
    for box in boxes.values():
        box[0] -= MARGIN
        box[1] -= MARGIN
        box[2] += MARGIN
        box[3] += MARGIN

    nets = text[text.index("\nNETS "):text.index("\nEND NETS")]
    used = defaultdict(set)
    for layer, x0, y0, x1, y1 in re.findall(
            r"(?:ROUTED|NEW) (Metal[234])(?: \d+)? \( (-?\d+) (-?\d+)(?: -?\d+)? \) \( (\*|-?\d+) (\*|-?\d+)", nets):
        ax, ay = int(x0) / dbu, int(y0) / dbu
        bx = ax if x1 == "*" else int(x1) / dbu
        by = ay if y1 == "*" else int(y1) / dbu
        axis, pitch = PITCH[layer]
        lo_x, hi_x, lo_y, hi_y = min(ax, bx), max(ax, bx), min(ay, by), max(ay, by)
        for group, (gx0, gy0, gx1, gy1) in boxes.items():
            if hi_x < gx0 or lo_x > gx1 or hi_y < gy0 or lo_y > gy1:
                continue
            if axis == "x" and lo_x == hi_x:
                used[(group, layer)].add(round(lo_x / pitch))
            elif axis == "y" and lo_y == hi_y:
                used[(group, layer)].add(round(lo_y / pitch))
    fills = text[text.index("\nFILLS "):text.index("\nEND FILLS")] if "\nFILLS " in text else ""
    for layer, x0, y0, x1, y1 in re.findall(
            r"LAYER (Metal[234])(?: \+ \S+)* RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", fills):
        lo_x, lo_y, hi_x, hi_y = int(x0) / dbu, int(y0) / dbu, int(x1) / dbu, int(y1) / dbu
        axis, pitch = PITCH[layer]
        for group, (gx0, gy0, gx1, gy1) in boxes.items():
            if hi_x < gx0 or lo_x > gx1 or hi_y < gy0 or lo_y > gy1:
                continue
            low, high = (lo_x, hi_x) if axis == "x" else (lo_y, hi_y)
            used[(group, layer)].update(range(math.ceil(low / pitch), math.floor(high / pitch) + 1))
    print(f"{'group':24s} {'box (um)':36s} " + " ".join(f"{layer:>8s}" for layer in PITCH))
    least = 1.0
    misses = []
    for group in sorted(boxes, key=lambda name: (re.sub(r"_\d+$", "", name), int(name.rsplit("_", 1)[1]))):
        gx0, gy0, gx1, gy1 = boxes[group]
        shares = []
        for layer, (axis, pitch) in PITCH.items():
            span = (gx1 - gx0) if axis == "x" else (gy1 - gy0)
            tracks = int(span / pitch) + 1
            free = 1.0 - len(used[(group, layer)]) / tracks
            least = min(least, free)
            if layer in floors and 100 * free < floors[layer]:
                misses.append(f"MISS  {group}: {100 * free:.1f}% of {layer}'s tracks free, under {floors[layer]:g}%")
            shares.append(f"{100 * free:7.0f}%")
        print(f"{group:24s} ({gx0:8.2f},{gy0:7.2f})-({gx1:8.2f},{gy1:7.2f})  " + " ".join(shares))
    print(f"free tracks over the spare groups: least {100 * least:.0f}% of a layer's tracks over one group")
    if floors:
        for line in misses:
            print(line)
        wanted = ", ".join(f"{layer} {percent:g}%" for layer, percent in floors.items())
        if misses:
            print(f"SPARE ROOM FAILED: {len(misses)} group layers under the least free share ({wanted})")
            return 1
        print(f"SPARE ROOM PASSED: {len(boxes)} groups, each with at least {wanted} of the tracks free")
    return 0


if __name__ == "__main__":
    sys.exit(main())

"""Reads the block's GDS and LEF abstract back and holds them against the final layout (DEF).

Usage: check_view_layout.py LAYOUT.def pda.lef pda.gds

LEF: one macro pda of class BLOCK whose size is the layout's die; the same pins as the layout, each
with its direction, use, layers and rectangles; the supply pins on TopMetal1 only; obstructions on
exactly Metal1 to Metal5 and TopMetal1, inside the die; nothing on TopMetal2.
GDS: one top cell pda whose extent is the die; as many fill cells of each kind as the layout places;
as many metal fill shapes on each layer, in the top cell, as the layout's FILLS hold; no shape on TopVia2
or TopMetal2.
The verdict is the last line: VIEW LAYOUT CHECK PASSED or VIEW LAYOUT CHECK FAILED.
"""

import collections
import re
import sys

import klayout.db as db

SUPPLY_LAYER = "TopMetal1"
OBSTRUCTED = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"]
FORBIDDEN = "TopMetal2"
# the kit's GDS numbers of the layers the chip keeps for itself
GDS_FORBIDDEN = {133: "TopVia2", 134: "TopMetal2"}
FILL = re.compile(r"^sg13g2_(fill|decap)_\d+$")
# the kit's GDS numbers of the filled layers, whose fill shapes take datatype 22
FILL_LAYERS = {8: "Metal1", 10: "Metal2", 30: "Metal3", 50: "Metal4", 67: "Metal5", 126: "TopMetal1", 134: "TopMetal2"}
FILL_DATATYPE = 22

misses = []


def fail(text):
    print(f"VIEW LAYOUT CHECK FAILED: {text}")
    sys.exit(1)


def miss(text):
    misses.append(text)


def read_def(path):
    """Units, die, fill and decap counts and pins, from the file's head up to END PINS."""
    units = None
    die = None
    fills = collections.Counter()
    pins = {}
    section = None
    statement = []
    with open(path) as file:
        for line in file:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    units = int(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                    if len(numbers) != 4:
                        fail(f"{path}: a DIEAREA of {len(numbers) // 2} points is not read")
                    die = tuple(numbers)
                elif words[0] in ("COMPONENTS", "PINS"):
                    section = words[0]
                continue
            if words[0] == "END" and words[1] == section:
                if section == "PINS":
                    break
                section = None
                continue
            statement += words
            if statement[-1] != ";":
                continue
            if section == "COMPONENTS":
                if FILL.match(statement[2]):
                    fills[statement[2]] += 1
            else:
                name, pin = read_def_pin(statement, path)
                pins[name] = pin
            statement = []
        else:
            fail(f"{path} ends before END PINS")
    if units is None or die is None:
        fail(f"{path} has no UNITS or no DIEAREA")
    return units, die, fills, pins


def read_def_pin(words, path):
    name = words[1]
    pin = {"direction": None, "use": "SIGNAL", "shapes": set()}
    shapes = []
    index = 2
    while index < len(words):
        word = words[index]
        if word in ("DIRECTION", "USE"):
            pin[word.lower()] = words[index + 1]
            index += 2
        elif word == "LAYER":
            x1, y1, x2, y2 = (int(words[index + k]) for k in (3, 4, 7, 8))
            shapes.append((words[index + 1], x1, y1, x2, y2))
            index += 10
        elif word in ("PLACED", "FIXED"):
            x, y, orient = int(words[index + 2]), int(words[index + 3]), words[index + 5]
            if orient != "N":
                fail(f"{path}: pin {name} is placed in orientation {orient}, which this check does not read")
            for layer, x1, y1, x2, y2 in shapes:
                pin["shapes"].add((layer, x + x1, y + y1, x + x2, y + y2))
            shapes = []
            index += 6
        elif word in ("+", ";", "PORT", "SPECIAL"):
            index += 1
        elif word == "NET":
            index += 2
        else:
            fail(f"{path}: '{word}' in pin {name} is not read")
    if shapes:
        fail(f"{path}: pin {name} has shapes after its last placement")
    return name, pin


def read_lef(path, units):
    macros = {}
    macro = None
    pin = None
    obstructions = None
    layer = None
    with open(path) as file:
        for number, line in enumerate(file, 1):
            words = line.replace(";", " ; ").split()
            if not words or words[0] == "#":
                continue
            key = words[0]
            if macro is None:
                if key == "MACRO":
                    macro = {"name": words[1], "pins": {}, "obstructions": [], "class": None, "size": None}
                    macros[words[1]] = macro
                continue
            if pin is not None:
                if key == "END" and words[1:2] == [pin["name"]]:
                    pin = None
                elif key in ("DIRECTION", "USE"):
                    pin[key.lower()] = words[1]
                elif key == "LAYER":
                    layer = words[1]
                elif key == "RECT":
                    pin["shapes"].add((layer, *(round(float(word) * units) for word in words[1:5])))
                elif key in ("PORT", "END", "SHAPE") or key.startswith("ANTENNA"):
                    pass
                else:
                    fail(f"{path} line {number}: '{key}' in pin {pin['name']} is not read")
            elif obstructions is not None:
                if key == "END":
                    obstructions = None
                elif key == "LAYER":
                    layer = words[1]
                elif key == "RECT":
                    macro["obstructions"].append((layer, *(round(float(word) * units) for word in words[1:5])))
                else:
                    fail(f"{path} line {number}: '{key}' in the obstructions is not read")
            elif key == "PIN":
                pin = {"name": words[1], "direction": None, "use": "SIGNAL", "shapes": set()}
                macro["pins"][words[1]] = pin
            elif key == "OBS":
                obstructions = True
            elif key == "CLASS":
                macro["class"] = words[1]
            elif key == "SIZE":
                macro["size"] = (round(float(words[1]) * units), round(float(words[3]) * units))
            elif key == "END" and words[1:2] == [macro["name"]]:
                macro = None
            elif key in ("FOREIGN", "ORIGIN", "SYMMETRY", "SITE"):
                pass
            else:
                fail(f"{path} line {number}: '{key}' in macro {macro['name']} is not read")
    return macros


def check_lef(path, units, die, def_pins):
    macros = read_lef(path, units)
    if list(macros) != ["pda"]:
        fail(f"{path} holds the macros {', '.join(macros) or 'none'}, not pda alone")
    macro = macros["pda"]
    width, height = die[2] - die[0], die[3] - die[1]
    if macro["class"] != "BLOCK":
        miss(f"LEF: class {macro['class']}, not BLOCK")
    if macro["size"] != (width, height):
        miss(f"LEF: size {macro['size']}, the die is {(width, height)} in database units")
    lef_pins = macro["pins"]
    for name in sorted(set(def_pins) | set(lef_pins)):
        if name not in lef_pins:
            miss(f"LEF: pin {name} of the layout is missing")
            continue
        if name not in def_pins:
            miss(f"LEF: pin {name} is not in the layout")
            continue
        lef, layout = lef_pins[name], def_pins[name]
        for key in ("direction", "use"):
            if lef[key] != layout[key]:
                miss(f"LEF: pin {name} has {key} {lef[key]}, the layout {layout[key]}")
        if lef["shapes"] != layout["shapes"]:
            miss(f"LEF: pin {name} has {len(lef['shapes'])} rectangles, {len(lef['shapes'] - layout['shapes'])} "
                 f"of them not in the layout's {len(layout['shapes'])}")
        if not lef["shapes"]:
            miss(f"LEF: pin {name} has no shape")
    supplies = [pin for pin in lef_pins.values() if pin["use"] in ("POWER", "GROUND")]
    if sorted(pin["use"] for pin in supplies) != ["GROUND", "POWER"]:
        miss(f"LEF: supply pins {', '.join(pin['name'] for pin in supplies) or 'none'}, not one power and one ground")
    for pin in supplies:
        layers = {shape[0] for shape in pin["shapes"]}
        if layers != {SUPPLY_LAYER}:
            miss(f"LEF: supply pin {pin['name']} is on {', '.join(sorted(layers))}, not {SUPPLY_LAYER} alone")
    layers = sorted({shape[0] for shape in macro["obstructions"]},
                    key=lambda layer: (OBSTRUCTED.index(layer) if layer in OBSTRUCTED else len(OBSTRUCTED), layer))
    if layers != OBSTRUCTED:
        miss(f"LEF: obstructions on {', '.join(layers) or 'no layer'}, not on {', '.join(OBSTRUCTED)}")
    for layer, x1, y1, x2, y2 in macro["obstructions"]:
        if x1 < 0 or y1 < 0 or x2 > width or y2 > height:
            miss(f"LEF: an obstruction on {layer} reaches outside the die")
    used = {shape[0] for pin in lef_pins.values() for shape in pin["shapes"]} | set(layers)
    if FORBIDDEN in used:
        miss(f"LEF: shapes on {FORBIDDEN}")
    signal_layers = collections.Counter(shape[0] for pin in lef_pins.values() if pin["use"] == "SIGNAL"
                                        for shape in pin["shapes"])
    print(f"{path}: {width / units:g} x {height / units:g} um, {len(lef_pins)} pins ({len(supplies)} supply pins with "
          f"{sum(len(pin['shapes']) for pin in supplies)} straps on {SUPPLY_LAYER}; signal pin shapes "
          f"{', '.join(f'{count} on {layer}' for layer, count in sorted(signal_layers.items()))}), obstructions on "
          f"{', '.join(layers)}")


def read_def_fills(path):
    """Metal fill shapes of the layout's FILLS section, counted by layer."""
    text = open(path).read()
    if "\nFILLS " not in text:
        return collections.Counter()
    section = text[text.index("\nFILLS "):text.index("\nEND FILLS")]
    declared = int(re.match(r"\nFILLS (\d+)", section).group(1))
    shapes = collections.Counter(re.findall(r"- LAYER (\S+)(?: \+ \S+)* RECT", section))
    if sum(shapes.values()) != declared:
        fail(f"{path}: FILLS declares {declared} shapes and {sum(shapes.values())} are read")
    return shapes


def check_gds(path, die, units, fills, metal_fills):
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        fail(f"{path} can't be read: {error}")
    tops = layout.top_cells()
    if [cell.name for cell in tops] != ["pda"]:
        fail(f"{path} has the top cells {', '.join(cell.name for cell in tops)}, not pda alone")
    top = tops[0]
    scale = round(1 / (layout.dbu * units))
    box = top.bbox()
    extent = (box.left, box.bottom, box.right, box.top)
    if tuple(value * scale for value in die) != extent:
        miss(f"GDS: the top cell spans {extent} in {layout.dbu} um units, the die is {die}")
    placed = collections.Counter()
    for instance in top.each_inst():
        name = layout.cell(instance.cell_index).name
        if FILL.match(name):
            placed[name] += instance.size()
    if placed != fills:
        miss(f"GDS: fill and decap cells {dict(placed)}, the layout places {dict(fills)}")
    drawn = collections.Counter()
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer in GDS_FORBIDDEN:
            iterator = top.begin_shapes_rec(index)
            while not iterator.at_end():
                drawn[GDS_FORBIDDEN[info.layer]] += 1
                iterator.next()
    for layer, count in drawn.items():
        if count:
            miss(f"GDS: {count} shapes on {layer}")
    streamed = collections.Counter()
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer in FILL_LAYERS and info.datatype == FILL_DATATYPE:
            streamed[FILL_LAYERS[info.layer]] += top.shapes(index).size()
    streamed = +streamed
    if streamed != metal_fills:
        miss(f"GDS: metal fill {dict(sorted(streamed.items()))}, the layout holds {dict(sorted(metal_fills.items()))}")
    print(f"{path}: top cell pda, {(box.right - box.left) * layout.dbu:g} x {(box.top - box.bottom) * layout.dbu:g} um, "
          f"{', '.join(f'{count} {name}' for name, count in sorted(placed.items()))}, "
          f"metal fill {', '.join(f'{count} on {name}' for name, count in sorted(streamed.items())) or 'none'}, "
          f"nothing on {' or '.join(GDS_FORBIDDEN.values())}")


def main():
    if len(sys.argv) != 4:
        fail("give the layout's DEF, the LEF abstract and the GDS")
    def_path, lef_path, gds_path = sys.argv[1:]
    units, die, fills, pins = read_def(def_path)
    if not pins:
        fail(f"{def_path} has no pins")
    check_lef(lef_path, units, die, pins)
    check_gds(gds_path, die, units, fills, read_def_fills(def_path))
    for text in misses[:40]:
        print(f"MISS  {text}")
    if misses:
        fail(f"{len(misses)} differences between the views and {def_path}")
    print(f"VIEW LAYOUT CHECK PASSED: the LEF and the GDS match {def_path}")


main()

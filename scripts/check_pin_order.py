"""Holds a layout's signal pins to release 1.4's: each pin on the same edge, the pins of each edge in
the same order along it, and the south and north pins (the streams, clk and rst_n) at the same
offset from the die's vertical centre line.

usage: check_pin_order.py LAYOUT.def RELEASE14_PLACES.tcl RELEASE14_DIE_WIDTH RELEASE14_DIE_HEIGHT
"""
import re
import sys

TOLERANCE = 0.001


def edge_of(x, y, width, height):
    if y < 1.0:
        return "south"
    if y > height - 1.0:
        return "north"
    if x < 1.0:
        return "west"
    if x > width - 1.0:
        return "east"
    return None


def layout_pins(definition):
    text = open(definition).read()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    width = (int(die.group(3)) - int(die.group(1))) / units
    height = (int(die.group(4)) - int(die.group(2))) / units
    pins = {}
    section = text[text.index("\nPINS "):text.index("\nEND PINS")]
    for entry in section.split("\n    - ")[1:]:
        name = entry.split()[0]
        if "+ USE POWER" in entry or "+ USE GROUND" in entry:
            continue
        layer = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
        placed = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) N ;", entry)
        if not layer or not placed:
            sys.exit(f"PIN ORDER CHECK FAILED: pin {name} has no layer shape or no north-facing place")
        x = (int(placed.group(1)) + (int(layer.group(2)) + int(layer.group(4))) / 2) / units
        y = (int(placed.group(2)) + (int(layer.group(3)) + int(layer.group(5))) / 2) / units
        pins[name] = (x, y)
    return pins, width, height


def reference_pins(places):
    pins = {}
    for line in open(places):
        if not line.startswith("place_pin"):
            continue
        match = re.search(r"-pin_name \{(\S+)\} .*-location \{(\S+) (\S+)\}", line)
        if not match:
            sys.exit("PIN ORDER CHECK FAILED: unparsed line: " + line.rstrip())
        pins[match.group(1)] = (float(match.group(2)), float(match.group(3)))
    return pins


def order(pins, edges, edge):
    along = 0 if edge in ("south", "north") else 1
    return [name for name, _ in sorted(((name, pins[name]) for name in pins if edges[name] == edge),
                                       key=lambda item: (item[1][along], item[0]))]


def main():
    definition, places = sys.argv[1], sys.argv[2]
    old_width, old_height = float(sys.argv[3]), float(sys.argv[4])
    layout, width, height = layout_pins(definition)
    reference = reference_pins(places)
    misses = []
    if set(layout) != set(reference):
        misses.append(f"pins differ: only in the layout {sorted(set(layout) - set(reference))[:5]}, "
                      f"only in release 1.4 {sorted(set(reference) - set(layout))[:5]}")
    names = sorted(set(layout) & set(reference))
    new_edges = {name: edge_of(*layout[name], width, height) for name in names}
    old_edges = {name: edge_of(*reference[name], old_width, old_height) for name in names}
    for name in names:
        if new_edges[name] != old_edges[name]:
            misses.append(f"{name} on the {new_edges[name]} edge, in release 1.4 on the {old_edges[name]}")
    counts = {}
    for edge in ("south", "north", "west", "east"):
        new_order = order({name: layout[name] for name in names}, new_edges, edge)
        old_order = order({name: reference[name] for name in names}, old_edges, edge)
        counts[edge] = len(new_order)
        if new_order != old_order:
            first = next((i for i, (a, b) in enumerate(zip(new_order, old_order)) if a != b),
                         min(len(new_order), len(old_order)))
            misses.append(f"{edge} edge: order differs from release 1.4's at place {first} "
                          f"({new_order[first:first + 2]} against {old_order[first:first + 2]})")
    offsets = 0
    for name in names:
        if old_edges[name] not in ("south", "north"):
            continue
        new_offset = layout[name][0] - width / 2
        old_offset = reference[name][0] - old_width / 2
        offsets += 1
        if abs(new_offset - old_offset) > TOLERANCE:
            misses.append(f"{name} {new_offset:+.3f} um from the centre line, in release 1.4 {old_offset:+.3f} um")
    for line in misses[:20]:
        print("MISS  " + line)
    summary = ", ".join(f"{count} {edge}" for edge, count in counts.items() if count)
    if misses:
        sys.exit(f"PIN ORDER CHECK FAILED: {len(misses)} misses against release 1.4's pins ({summary})")
    print(f"PIN ORDER CHECK PASSED: {len(names)} pins on release 1.4's edges in its order ({summary}); "
          f"{offsets} south and north pins at its offsets from the centre line")


if __name__ == "__main__":
    main()

import os
import re
import sys

import klayout.db as db

# layer, GDS number, long side along the routing direction, width and length, spacing, rounds of
# smaller shapes after the first
LAYERS = [
    ("Metal1", 8, "x", 2.0, 5.0, 0.6),
    ("Metal2", 10, "y", 2.0, 5.0, 0.6),
    ("Metal3", 30, "x", 2.0, 5.0, 0.6),
    ("Metal4", 50, "y", 2.0, 5.0, 0.6),
    ("Metal5", 67, "x", 2.0, 5.0, 0.6),
    ("TopMetal1", 126, "y", 5.0, 10.0, 3.0),
]
SMALLER = {"Metal1": [(2.0, 2.0), (1.0, 2.0), (1.0, 1.0)], "TopMetal1": [(5.0, 5.0)]}
for name in ("Metal2", "Metal3", "Metal4", "Metal5"):
    SMALLER[name] = SMALLER["Metal1"]

SPARE_LAYERS = {"Metal2", "Metal3", "Metal4"}
# the kit's filler rules: least space between fill shapes, and least and most width
FILLER_RULES = {"TopMetal1": (3.0, (5.0, 10.0))}
for name in ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5"):
    FILLER_RULES[name] = (0.42, (1.0, 5.0))


def setting(name):
    return float(os.environ[name])


def clock_nets(def_text):
    nets = def_text[def_text.index("\nNETS "):def_text.index("\nEND NETS")]
    found = set()
    for entry in nets.split(";"):
        match = re.match(r"\s*- (\S+)", entry)
        if match and "+ USE CLOCK" in entry:
            found.add(match.group(1).replace("\\", ""))
    return found


def spare_boxes(def_text, layout, dbu):
    boxes = {}
    for inst in layout.top_cell().each_inst():
        name = inst.property("inst")
        match = re.match(r"spare_(.+?_\d+)_[a-z]", name or "")
        if not match:
            continue
        box = inst.bbox()
        group = match.group(1)
        boxes[group] = boxes[group] + box if group in boxes else box
    return boxes


class Spacing:
    """Fill shapes taken so far, on a grid of buckets, for the spacing between them."""

    def __init__(self, space):
        self.space = space
        self.bucket = 20 * space
        self.taken = {}

    def keys(self, box, reach):
        for x in range((box.left - reach) // self.bucket, (box.right + reach) // self.bucket + 1):
            for y in range((box.bottom - reach) // self.bucket, (box.top + reach) // self.bucket + 1):
                yield x, y

    def clear(self, box):
        for key in self.keys(box, self.space):
            for other in self.taken.get(key, ()):
                dx = max(0, max(box.left, other.left) - min(box.right, other.right))
                dy = max(0, max(box.bottom, other.bottom) - min(box.top, other.top))
                if dx * dx + dy * dy < self.space * self.space:
                    return False
        return True

    def take(self, box):
        for key in self.keys(box, 0):
            self.taken.setdefault(key, []).append(box)


def fill_layer(layout, area, along, width, length, space, smaller, top=None):
    # each round fills what the larger shapes left. The fill of one round is laid out for each part of
    # the area alone, so a shape that comes too close to one already taken is dropped.
    top = top or layout.top_cell()
    space_dbu = int(round(space / layout.dbu))
    spacing = Spacing(space_dbu)
    boxes = []
    for narrow, long_side in [(width, length)] + smaller:
        size_x, size_y = (long_side, narrow) if along == "x" else (narrow, long_side)
        sx, sy = int(round(size_x / layout.dbu)), int(round(size_y / layout.dbu))
        marker = layout.layer(db.LayerInfo("pda_fill_%d" % layout.layers()))
        cell = layout.create_cell("pda_fill_%d_%d_%d" % (marker, sx, sy))
        cell.shapes(marker).insert(db.Box(0, 0, sx, sy))
        top.fill_region(area, cell.cell_index(), db.Box(0, 0, sx, sy), db.Vector(sx + space_dbu, 0),
                        db.Vector(0, sy + space_dbu), None, None, db.Vector(space_dbu, space_dbu), None)
        placed = []
        shapes = top.begin_shapes_rec(marker)
        while not shapes.at_end():
            placed.append(shapes.shape().box.transformed(shapes.trans()))
            shapes.next()
        taken = db.Region()
        for box in sorted(placed, key=lambda box: (box.left, box.bottom)):
            if spacing.clear(box):
                spacing.take(box)
                boxes.append(box)
                taken.insert(box)
        area = area - taken.sized(space_dbu)
    return boxes


def check_fill(boxes, space, widths, dbu):
    """Spacing and width of the fill shapes of one layer, as the kit's filler rules count them."""
    region = db.Region()
    for box in boxes:
        region.insert(box)
    close = region.space_check(int(round(space / dbu))).count()
    narrow, wide = widths
    sizes = [min(box.width(), box.height()) * dbu for box in boxes] + [max(box.width(), box.height()) * dbu for box in boxes]
    bad = sum(1 for size in sizes if size < narrow - 1e-6 or size > wide + 1e-6)
    return close, bad


def check_shapes(path):
    boxes = {}
    for line in open(path):
        fields = line.split()
        if len(fields) != 5 or fields[0] not in FILLER_RULES:
            print("FILL CHECK FAILED: '%s' in %s is not read" % (line.strip(), path))
            return 1
        boxes.setdefault(fields[0], []).append(db.Box(*[int(value) for value in fields[1:]]))
    if not boxes:
        print("FILL CHECK FAILED: %s holds no fill" % path)
        return 1
    failed = False
    for name, layer_boxes in boxes.items():
        close, bad = check_fill(layer_boxes, FILLER_RULES[name][0], FILLER_RULES[name][1], 0.001)
        print("%-9s %7d shapes, %d closer than %.2f um, %d sides outside %s um"
              % (name, len(layer_boxes), close, FILLER_RULES[name][0], bad, FILLER_RULES[name][1]))
        failed = failed or close or bad
    print("FILL CHECK FAILED" if failed else "FILL CHECK PASSED")
    return 1 if failed else 0


def read_def(path, lefs):
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.lef_files = lefs
    config.read_lef_with_def = False
    config.map_file = os.environ["PDA_LAYER_MAP"]
    config.macro_resolution_mode = 1
    config.produce_net_names = True
    config.net_property_name = "net"
    config.produce_inst_names = True
    config.instance_property_name = "inst"
    layout = db.Layout()
    layout.read(path, options)
    return layout


def read_shapes(path):
    boxes = {}
    for line in open(path):
        fields = line.split()
        boxes.setdefault(fields[0], []).append(db.Box(*[int(value) for value in fields[1:]]))
    return boxes


def net_wires(layout, top, number, names):
    wires = db.Region()
    index = layout.find_layer(number, 0)
    if index is not None:
        for shape in top.shapes(index).each():
            if shape.property("net") in names:
                wires.insert(shape.polygon)
    return wires


def refill(argv):
    """Fill taken off and laid again only near the wires of the nets that a change routed anew."""
    old_def, new_def, old_shapes, touched_path, out_path, report_path = argv[:6]
    lefs = argv[6:]
    window = setting("PDA_FILL_WINDOW")
    signal_space = dict(item.split("=") for item in os.environ["PDA_FILL_SIGNAL_SPACE"].split())
    clock_space = setting("PDA_FILL_CLOCK_SPACE")
    pin_space = setting("PDA_FILL_PIN_SPACE")
    edge_space = setting("PDA_FILL_EDGE_SPACE")
    spare_margin = setting("PDA_FILL_SPARE_MARGIN")
    sram = os.environ["PDA_SRAM_MASTER"]
    touched = set(line.strip().replace("\\", "") for line in open(touched_path) if line.strip())

    old = read_def(old_def, lefs)
    layout = read_def(new_def, lefs)
    dbu = layout.dbu
    top = layout.top_cell()
    def_text = open(new_def).read()
    clocks = clock_nets(def_text)
    spares = spare_boxes(def_text, layout, dbu)
    match = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", def_text)
    die = db.Region(db.Box(*[int(round(int(value) / 1000.0 / dbu)) for value in match.groups()]))
    boxes = read_shapes(old_shapes)

    def um(value):
        return int(round(value / dbu))

    # the window: the old and new wires of the touched nets, and for their clock wires the layers
    # next to them as well
    changed = []
    clock = []
    all_clock = []
    old_top = old.top_cell()
    for name, number, along, width, length, space in LAYERS:
        changed.append(net_wires(old, old_top, number, touched) + net_wires(layout, top, number, touched))
        clock.append(net_wires(old, old_top, number, touched & clocks) + net_wires(layout, top, number, touched & clocks))
        all_clock.append(net_wires(layout, top, number, clocks).sized(um(clock_space)))
    rows = []
    figures = []
    for level, (name, number, along, width, length, space) in enumerate(LAYERS):
        area_window = changed[level].sized(um(window))
        for near in (level - 1, level + 1):
            if 0 <= near < len(LAYERS):
                area_window += clock[near].sized(um(window))
        area_window.merge()
        layer_fill = db.Region()
        layer_fill.merged_semantics = False
        for box in boxes.get(name, []):
            layer_fill.insert(box)
        removed = layer_fill.interacting(area_window)
        gone = set((box.left, box.bottom, box.right, box.top) for box in (polygon.bbox() for polygon in removed.each()))
        kept = [box for box in boxes.get(name, []) if (box.left, box.bottom, box.right, box.top) not in gone]
        added = []
        if not removed.is_empty() or not area_window.is_empty():
            drawn = db.Region()
            for datatype in (0, 2, 4):
                index = layout.find_layer(number, datatype)
                if index is not None:
                    drawn += db.Region(top.begin_shapes_rec(index))
            pins = db.Region()
            index = layout.find_layer(number, 2)
            if index is not None:
                pins += db.Region(top.shapes(index))
                for inst in top.each_inst():
                    if inst.cell.name == sram:
                        pins += db.Region(inst.cell.shapes(index)).transformed(inst.cplx_trans)
            keep_out = drawn.sized(um(float(signal_space[name]))) + pins.sized(um(pin_space))
            for near in (level - 1, level, level + 1):
                if 0 <= near < len(LAYERS):
                    keep_out += all_clock[near]
            if name in SPARE_LAYERS:
                for box in spares.values():
                    keep_out.insert(box.enlarged(um(spare_margin), um(spare_margin)))
            others = db.Region()
            for box in kept:
                others.insert(box)
            space_dbu = um(FILLER_RULES[name][0])
            area = ((area_window + removed) & die.sized(-um(edge_space))) - keep_out - others.sized(space_dbu)
            added = fill_layer(layout, area, along, width, length, space, SMALLER[name], top)
        close, bad = check_fill(kept + added, FILLER_RULES[name][0], FILLER_RULES[name][1], dbu)
        if close or bad:
            print("FILL FAILED: %s holds %d fill shapes closer than %.2f um and %d sides outside %s um"
                  % (name, close, FILLER_RULES[name][0], bad, FILLER_RULES[name][1]))
            return 1
        for box in kept + added:
            rows.append("%s %d %d %d %d" % (name, box.left, box.bottom, box.right, box.top))
        figures.append("%-9s  window %9.1f um2  fill shapes %7d  taken off %5d  laid %5d"
                       % (name, area_window.area() * dbu * dbu, len(kept) + len(added), removed.count(), len(added)))

    with open(out_path, "w") as out:
        out.write("\n".join(rows) + "\n")
    with open(report_path, "w") as report:
        report.write("fill laid again within %.2f um of the wires of %d nets routed anew\n" % (window, len(touched)))
        report.write("\n".join(figures) + "\n")
    print(open(report_path).read())
    return 0


def main():
    if sys.argv[1] == "--check":
        return check_shapes(sys.argv[2])
    if sys.argv[1] == "--window":
        return refill(sys.argv[2:])
    def_path, out_path, report_path = sys.argv[1:4]
    lefs = sys.argv[4:]
    signal_space = dict(item.split("=") for item in os.environ["PDA_FILL_SIGNAL_SPACE"].split())
    clock_space = setting("PDA_FILL_CLOCK_SPACE")
    pin_space = setting("PDA_FILL_PIN_SPACE")
    edge_space = setting("PDA_FILL_EDGE_SPACE")
    spare_margin = setting("PDA_FILL_SPARE_MARGIN")
    sram = os.environ["PDA_SRAM_MASTER"]

    layout = read_def(def_path, lefs)
    dbu = layout.dbu
    top = layout.top_cell()
    def_text = open(def_path).read()
    clocks = clock_nets(def_text)
    spares = spare_boxes(def_text, layout, dbu)
    if not spares:
        print("FILL FAILED: the layout holds no spare cells")
        return 1
    match = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", def_text)
    die = db.Region(db.Box(*[int(round(int(value) / 1000.0 / dbu)) for value in match.groups()]))
    die_area = die.area()

    def um(value):
        return int(round(value / dbu))

    # clock wires keep their distance from fill on their own layer and on the layers next to it
    clock = []
    for name, number, along, width, length, space in LAYERS:
        wires = db.Region()
        index = layout.find_layer(number, 0)
        if index is not None:
            for shape in top.shapes(index).each():
                if shape.property("net") in clocks:
                    wires.insert(shape.polygon)
        clock.append(wires.sized(um(clock_space)))

    rows = []
    figures = []
    for level, (name, number, along, width, length, space) in enumerate(LAYERS):
        drawn = db.Region()
        for datatype in (0, 2, 4):
            index = layout.find_layer(number, datatype)
            if index is not None:
                drawn += db.Region(top.begin_shapes_rec(index))
        drawn.merge()
        pins = db.Region()
        index = layout.find_layer(number, 2)
        if index is not None:
            pins += db.Region(top.shapes(index))
            for inst in top.each_inst():
                if inst.cell.name == sram:
                    pins += db.Region(inst.cell.shapes(index)).transformed(inst.cplx_trans)
        keep_out = drawn.sized(um(float(signal_space[name]))) + pins.sized(um(pin_space))
        for near in (level - 1, level, level + 1):
            if 0 <= near < len(LAYERS):
                keep_out += clock[near]
        if name in SPARE_LAYERS:
            for box in spares.values():
                keep_out.insert(box.enlarged(um(spare_margin), um(spare_margin)))
        area = die.sized(-um(edge_space)) - keep_out
        boxes = fill_layer(layout, area, along, width, length, space, SMALLER[name])
        close, bad = check_fill(boxes, FILLER_RULES[name][0], FILLER_RULES[name][1], dbu)
        if close or bad:
            print("FILL FAILED: %s holds %d fill shapes closer than %.2f um and %d sides outside %s um"
                  % (name, close, FILLER_RULES[name][0], bad, FILLER_RULES[name][1]))
            return 1
        for box in boxes:
            rows.append("%s %d %d %d %d" % (name, box.left, box.bottom, box.right, box.top))
        drawn_share = 100.0 * drawn.area() / die_area
        fill_share = 100.0 * sum(box.area() for box in boxes) / die_area
        figures.append("%-9s  drawn %5.2f%%  fill %5.2f%%  total %5.2f%%  fill shapes %d"
                       % (name, drawn_share, fill_share, drawn_share + fill_share, len(boxes)))

    with open(out_path, "w") as out:
        out.write("\n".join(rows) + "\n")
    with open(report_path, "w") as report:
        report.write("fill over the die from the layout's abstract views (cells and SRAMs by their LEF)\n")
        report.write("spacing to wires and cells: %s um\n" % os.environ["PDA_FILL_SIGNAL_SPACE"])
        report.write("spacing: clock %.2f, pins %.2f, die edge %.2f, spare groups %.2f um\n"
                     % (clock_space, pin_space, edge_space, spare_margin))
        report.write("clock nets %d, spare groups %d\n" % (len(clocks), len(spares)))
        report.write("\n".join(figures) + "\n")
    print(open(report_path).read())
    return 0


if __name__ == "__main__":
    sys.exit(main())

import hashlib
import sys

import klayout.db as db

NAMES = {8: "Metal1", 19: "Via1", 10: "Metal2", 29: "Via2", 30: "Metal3", 49: "Via3", 50: "Metal4", 66: "Via4",
         67: "Metal5", 125: "TopVia1", 126: "TopMetal1", 133: "TopVia2", 134: "TopMetal2"}
KINDS = {0: "drawing", 2: "pin", 22: "fill", 25: "text"}


def cell_digest(layout, cell):
    digest = hashlib.sha256()
    for index in sorted(layout.layer_indexes(), key=lambda i: (layout.get_info(i).layer, layout.get_info(i).datatype)):
        shapes = sorted(str(shape) for shape in cell.shapes(index).each())
        if shapes:
            digest.update(str(layout.get_info(index)).encode())
            digest.update("\n".join(shapes).encode())
    for inst in sorted(str(inst.cell.name) + str(inst.trans) for inst in cell.each_inst()):
        digest.update(inst.encode())
    return digest.hexdigest()


def is_library(name):
    return name.startswith("sg13g2_") or name.startswith("RM_IHPSG13")


def wiring(top, index):
    if index is None:
        return db.Region()
    shapes = top.begin_shapes_rec(index)
    shapes.unselect_cells("sg13g2_*")
    shapes.unselect_cells("RM_IHPSG13*")
    return db.Region(shapes)


def main():
    before_path, after_path = sys.argv[1:3]
    before, after = db.Layout(), db.Layout()
    before.read(before_path)
    after.read(after_path)
    top_before, top_after = before.top_cell(), after.top_cell()
    failed = False

    # cells below the top: the same library cells and macros, drawn alike
    below_before = {cell.name: cell for cell in before.each_cell() if cell.cell_index() != top_before.cell_index()}
    below_after = {cell.name: cell for cell in after.each_cell() if cell.cell_index() != top_after.cell_index()}
    if set(below_before) != set(below_after):
        print("GDS XOR: cells only in one layout: %s" % sorted(set(below_before) ^ set(below_after)))
        failed = True
    changed_cells = [name for name in sorted(set(below_before) & set(below_after))
                     if cell_digest(before, below_before[name]) != cell_digest(after, below_after[name])]
    if changed_cells:
        print("GDS XOR: cells drawn differently: %s" % changed_cells[:20])
        failed = True

    # cells and macros placed in the top cell: the same cells in the same places. Vias of the routing
    # are cells of the GDS as well and count with the wiring below.
    def placed(top):
        return sorted(inst.cell.name + " " + str(inst.trans) for inst in top.each_inst() if is_library(inst.cell.name))

    placed_before, placed_after = placed(top_before), placed(top_after)
    if placed_before != placed_after:
        print("GDS XOR: placed cells differ: %d before, %d after" % (len(placed_before), len(placed_after)))
        failed = True
    print("cells and macros placed: %d before, %d after, %s" % (len(placed_before), len(placed_after),
          "the same" if placed_before == placed_after else "different"))

    # wiring, vias and fill of the top cell, layer by layer: with the cells alike and in the same places
    # this is the XOR of the whole layouts
    layers = set()
    for layout in (before, after):
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            layers.add((info.layer, info.datatype))
    changed = []
    print("%-10s %-8s %12s %12s %14s" % ("layer", "kind", "shapes 1.3", "shapes 1.4", "XOR area um2"))
    for number, datatype in sorted(layers):
        index_before = before.find_layer(number, datatype)
        index_after = after.find_layer(number, datatype)
        region_before = wiring(top_before, index_before)
        region_after = wiring(top_after, index_after)
        difference = region_before ^ region_after
        area = difference.area() * before.dbu * before.dbu
        name = NAMES.get(number, str(number))
        if area > 0 or region_before.count() != region_after.count():
            print("%-10s %-8s %12d %12d %14.3f" % (name, KINDS.get(datatype, str(datatype)), region_before.count(),
                                                  region_after.count(), area))
            if area > 0:
                changed.append((name, KINDS.get(datatype, str(datatype))))
    masks = sorted(set(name for name, kind in changed), key=lambda name: list(NAMES.values()).index(name) if name in NAMES.values() else 99)
    print("masks that change: %s" % (", ".join(masks) if masks else "none"))
    print("GDS XOR FAILED" if failed else "GDS XOR DONE")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

import sys

import klayout.db as db

# layers above Metal5 in the kit's GDS numbering
LAYERS = {125: "TopVia1", 126: "TopMetal1", 133: "TopVia2", 134: "TopMetal2"}
TOP_METAL2 = 134


def fail(text):
    print(f"TM2 CHECK FAILED: {text}")
    sys.exit(1)


if len(sys.argv) != 2:
    fail("give one GDS file")
layout = db.Layout()
try:
    layout.read(sys.argv[1])
except RuntimeError as error:
    fail(f"{sys.argv[1]} can't be read: {error}")
tops = layout.top_cells()
if len(tops) != 1:
    fail(f"{sys.argv[1]} has {len(tops)} top cells, not one")
top = tops[0]

# every instance is counted, so a macro's shapes count once for each placement
counts = {}
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.layer not in LAYERS:
        continue
    shapes = 0
    texts = 0
    iterator = top.begin_shapes_rec(index)
    while not iterator.at_end():
        if iterator.shape().is_text():
            texts += 1
        else:
            shapes += 1
        iterator.next()
    counts[(info.layer, info.datatype)] = (shapes, texts)

print(f"{top.name} in {sys.argv[1]}")
print(f"{'layer':<12} {'GDS':>7} {'shapes':>9} {'texts':>7}")
for number, name in LAYERS.items():
    found = sorted(key for key in counts if key[0] == number)
    if not found:
        print(f"{name:<12} {number:>5}/* {0:>9} {0:>7}")
    for key in found:
        shapes, texts = counts[key]
        print(f"{name:<12} {f'{key[0]}/{key[1]}':>7} {shapes:>9} {texts:>7}")

drawn = sum(shapes for (number, _), (shapes, _) in counts.items() if number == TOP_METAL2)
if drawn:
    fail(f"{drawn} shapes on TopMetal2, so TM2.bR must be checked on them")
print("TM2 CHECK PASSED: nothing is drawn on TopMetal2, so TM2.bR holds by construction")

"""Leakage and capacitance that the layout's decoupling cells add, per corner.

usage: decap_cost.py LAYOUT.def CAPACITANCE.txt CORNER=LIBERTY...

CAPACITANCE.txt is the output of decap_capacitance.py. Leakage is each cell's cell_leakage_power in
the corner's Liberty. The half-rate power target compares 2H - F with 0.2 F, and leakage counts once
in each phase, so the margin narrows by 0.8 times the added leakage.
"""
import collections
import re
import sys


def fail(text):
    print(f"DECAP COST FAILED: {text}")
    sys.exit(1)


def leakage(path, cells):
    text = open(path).read()
    unit = re.search(r'leakage_power_unit\s*:\s*"?1(\w+)"?', text)
    if not unit or unit.group(1) not in ("pW", "nW"):
        fail(f"{path}: leakage_power_unit is not read")
    scale = {"pW": 1e-9, "nW": 1e-6}[unit.group(1)]
    found = {}
    for cell in cells:
        match = re.search(r'cell\s*\(\s*"?%s"?\s*\)\s*\{(.*?)cell_leakage_power\s*:\s*([0-9.eE+-]+)' % cell, text, re.S)
        if not match or "cell (" in match.group(1) or "cell(" in match.group(1):
            fail(f"{path}: no cell_leakage_power for {cell}")
        found[cell] = float(match.group(2)) * scale
    return found


def main():
    if len(sys.argv) < 4:
        fail("give the DEF, the capacitance file and at least one CORNER=LIBERTY")
    counts = collections.Counter(re.findall(r"^\s*- \S+ (sg13g2_decap_\d+) \+", open(sys.argv[1]).read(), re.M))
    if not counts:
        fail(f"{sys.argv[1]} places no decoupling cell")
    capacitance = {}
    for line in open(sys.argv[2]):
        match = re.match(r"(sg13g2_decap_\d+) (\S+) ([0-9.]+) pF", line)
        if match:
            capacitance[(match.group(1), match.group(2).replace("typical", "typ"))] = float(match.group(3))
    print(f"{'cell':16s} {'count':>8s}")
    for cell, count in sorted(counts.items()):
        print(f"{cell:16s} {count:8d}")
    for item in sys.argv[3:]:
        corner, path = item.split("=", 1)
        cells = leakage(path, counts)
        for cell in counts:
            if (cell, corner) not in capacitance:
                fail(f"{sys.argv[2]} gives no capacitance for {cell} at {corner}")
        total_leakage = sum(count * cells[cell] for cell, count in counts.items())
        total_capacitance = sum(count * capacitance[(cell, corner)] for cell, count in counts.items())
        print(f"{corner}: leakage {total_leakage:.4f} mW, capacitance {total_capacitance / 1000:.3f} nF, "
              f"half-rate margin narrowed by {0.8 * total_leakage:.4f} mW")
    print("DECAP COST READ")


main()

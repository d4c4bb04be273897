"""Compares the power of several layouts part by part, from their tables of scripts/power_table.py
(written with enough --rows that 'other parts' holds nothing).

The table's parts are summed into the groups below, and for each layout the group's full-rate power F,
half-rate power H and 2H - F are printed (mW), then the change of each against the first layout. The
switching of a net counts with the cell that drives it, so the SRAMs' input nets count with the lanes'
logic, repair and hold cells that drive them.

usage: power_compare.py NAME=TABLE [NAME=TABLE ...]
"""
import re
import sys

GROUPS = [
    ("clock trunk", r"^clock trunk"),
    ("root gates and their trees", r"^(clock gate root|gated tree root)"),
    ("leaf gates and their trees, lanes", r"^(clock gate leaf|gated tree leaf), lanes"),
    ("leaf gates and their trees, other", r"^(clock gate leaf|gated tree leaf)"),
    ("flops, lanes", r"^flops, lanes"),
    ("flops, other", r"^flops"),
    ("hold cells, lanes", r"^hold, lanes"),
    ("hold cells, other", r"^hold"),
    ("repair buffers, lanes", r"^repair, lanes"),
    ("repair buffers, other", r"^repair"),
    ("logic, lanes", r"^logic, lanes"),
    ("logic, other", r"^logic"),
    ("port buffers", r"^port buffer"),
    ("fill and ties", r"^fill and ties"),
]
ROW = re.compile(r"^(\S.*?)\s{2,}(\d+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)%$")


def read_table(path):
    parts, totals = {}, None
    for line in open(path):
        line = line.rstrip()
        head = re.match(r"^Standard cells: F = ([\d.]+) mW, H = ([\d.]+) mW", line)
        if head:
            totals = (float(head.group(1)), float(head.group(2)))
        if line.startswith("other parts"):
            rest = float(line.split()[2])
            if abs(rest) >= 0.0005:
                sys.exit(f"POWER COMPARE FAILED: {path} leaves {rest} mW of 2H - F in 'other parts'; "
                         "write it with more --rows")
            continue
        match = ROW.match(line)
        if match:
            parts[match.group(1)] = (int(match.group(2)), float(match.group(3)), float(match.group(4)))
    if totals is None or not parts:
        sys.exit(f"POWER COMPARE FAILED: no totals or parts in {path}")
    return totals, parts


def grouped(parts):
    sums = {name: [0, 0.0, 0.0] for name, _ in GROUPS}
    for part, (cells, full, half) in parts.items():
        for name, pattern in GROUPS:
            if re.match(pattern, part):
                sums[name][0] += cells
                sums[name][1] += full
                sums[name][2] += half
                break
        else:
            sys.exit(f"POWER COMPARE FAILED: part '{part}' belongs to no group")
    return sums


def main():
    layouts = []
    for argument in sys.argv[1:]:
        name, path = argument.split("=", 1)
        totals, parts = read_table(path)
        layouts.append((name, totals, grouped(parts)))
    if len(layouts) < 2:
        sys.exit("POWER COMPARE FAILED: give two layouts at least")
    width = 36
    header = f"{'group':{width}s}" + "".join(f" {name + ' F/H/2H-F':>26s}" for name, _, _ in layouts)
    header += "".join(f" {'d ' + name + ' F/H/2H-F':>26s}" for name, _, _ in layouts[1:])
    print(header)
    first = layouts[0][2]
    for group, _ in GROUPS:
        row = f"{group:{width}s}"
        for _, _, sums in layouts:
            cells, full, half = sums[group]
            row += f" {full:8.3f} {half:8.3f} {2 * half - full:8.3f}"
        for _, _, sums in layouts[1:]:
            _, full, half = sums[group]
            _, base_full, base_half = first[group]
            row += f" {full - base_full:+8.3f} {half - base_half:+8.3f} {2 * (half - base_half) - (full - base_full):+8.3f}"
        print(row)
    row = f"{'standard cells':{width}s}"
    for _, (full, half), _ in layouts:
        row += f" {full:8.3f} {half:8.3f} {2 * half - full:8.3f}"
    base_full, base_half = layouts[0][1]
    for _, (full, half), _ in layouts[1:]:
        row += f" {full - base_full:+8.3f} {half - base_half:+8.3f} {2 * (half - base_half) - (full - base_full):+8.3f}"
    print(row)
    for name, (full, half), _ in layouts:
        print(f"{name}: H/F = {100 * half / full:.2f}%, margin 0.2 F - (2H - F) = {0.2 * full - (2 * half - full):.3f} mW")
    return 0


if __name__ == "__main__":
    sys.exit(main())

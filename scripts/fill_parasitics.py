"""Capacitance of the same routed layout extracted without and with its metal fill.

usage: fill_parasitics.py LAYOUT.def NOFILL.spef FILL.spef [--sample N]

Prints the total and coupling capacitance of the clock nets (those the DEF marks USE CLOCK), of the
other signal nets, and of the N signal nets with the largest capacitance without fill, each before
and after, and fails if a file can't be read or a net of one extraction is missing from the other.
"""

import argparse
import re
import sys

UNITS = {"FF": 1e-3, "PF": 1.0, "NF": 1e3}


def fail(text):
    print(f"FILL PARASITICS FAILED: {text}")
    sys.exit(1)


def clock_nets(path):
    text = open(path).read()
    if "\nNETS " not in text:
        fail(f"{path} has no NETS section")
    nets = text[text.index("\nNETS "):text.index("\nEND NETS")]
    found = set()
    for entry in nets.split(";"):
        match = re.match(r"\s*- (\S+)", entry)
        if match and "+ USE CLOCK" in entry:
            found.add(match.group(1).replace("\\", ""))
    if not found:
        fail(f"{path} marks no clock net")
    return found


def read_spef(path):
    """Per net: total capacitance and the part of it that couples to other nets, in pF."""
    names = {}
    nets = {}
    scale = None
    net = None
    section = None
    with open(path) as spef:
        for line in spef:
            words = line.split()
            if not words:
                continue
            key = words[0]
            if key == "*C_UNIT":
                scale = float(words[1]) * UNITS[words[2].upper()]
            elif key == "*NAME_MAP":
                section = "names"
            elif section == "names" and key.startswith("*") and key[1:].isdigit():
                names[key] = words[1].replace("\\", "")
            elif key == "*D_NET":
                if scale is None:
                    fail(f"{path} gives no *C_UNIT before its nets")
                name = names.get(words[1], words[1].replace("\\", ""))
                net = nets[name] = {"total": float(words[2]) * scale, "coupling": 0.0}
                section = None
            elif key == "*CAP":
                section = "cap"
            elif key in ("*RES", "*CONN", "*END"):
                section = None
            elif section == "cap" and net is not None and len(words) == 4:
                net["coupling"] += float(words[3]) * scale
    if not nets:
        fail(f"{path} holds no net")
    return nets


def totals(nets, names):
    return (sum(nets[name]["total"] for name in names), sum(nets[name]["coupling"] for name in names))


def change(before, after):
    return 100.0 * (after - before) / before if before else float("nan")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("layout")
    parser.add_argument("nofill")
    parser.add_argument("fill")
    parser.add_argument("--sample", type=int, default=20)
    args = parser.parse_args()

    clocks = clock_nets(args.layout)
    before = read_spef(args.nofill)
    after = read_spef(args.fill)
    if set(before) != set(after):
        fail(f"the extractions differ in {len(set(before) ^ set(after))} nets")
    missing = clocks - set(before)
    if missing:
        fail(f"{len(missing)} clock nets of the layout are not in the extraction, {sorted(missing)[0]} first")
    signals = [name for name in before if name not in clocks and before[name]["total"] > 0]
    sample = sorted(signals, key=lambda name: -before[name]["total"])[:args.sample]

    print(f"{'nets':<34} {'count':>6} {'C before':>10} {'C after':>10} {'change':>8} "
          f"{'Cc before':>10} {'Cc after':>10}")
    for label, group in (("clock nets", sorted(clocks)), ("other signal nets", signals),
                         (f"{len(sample)} largest signal nets", sample)):
        total_before, coupling_before = totals(before, group)
        total_after, coupling_after = totals(after, group)
        print(f"{label:<34} {len(group):>6} {total_before:>10.3f} {total_after:>10.3f} "
              f"{change(total_before, total_after):>7.2f}% {coupling_before:>10.3f} {coupling_after:>10.3f}")
    print()
    print("capacitance in pF; Cc is the part coupled to other nets")
    print(f"{'net':<50} {'C before':>10} {'C after':>10} {'change':>8}")
    for name in sample:
        print(f"{name:<50} {before[name]['total']:>10.4f} {after[name]['total']:>10.4f} "
              f"{change(before[name]['total'], after[name]['total']):>7.2f}%")
    worst = max(clocks, key=lambda name: change(before[name]["total"], after[name]["total"])
                if before[name]["total"] else 0.0)
    print(f"largest change on a clock net: {worst} {before[worst]['total']:.4f} -> {after[worst]['total']:.4f} pF "
          f"({change(before[worst]['total'], after[worst]['total']):.2f}%)")
    print("FILL PARASITICS READ")
    return 0


if __name__ == "__main__":
    sys.exit(main())

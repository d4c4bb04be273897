"""Read-back of the spare-cell listing against the netlist view.

Every spare instance of the netlist (name spare_*) must be listed with its cell, and every listed
cell must be in the netlist. A cell listed as free must have its inputs on nets driven by the spares'
tie cells and its logic outputs open; one listed as used must be wired otherwise. Prints VIEW SPARES
CHECK PASSED or FAILED.

usage: check_view_spares.py NETLIST LISTING
"""
import re
import sys

INPUTS = {"A", "B", "A1", "A2", "B1", "A0", "S", "D", "SCD", "SCE", "CLK", "RESET_B"}
OUTPUTS = {"Y", "X", "Q", "Q_N", "L_LO", "L_HI"}


def read_netlist(path):
    text = open(path).read()
    cells = {}
    for match in re.finditer(r"^\s*(sg13g2_\w+)\s+(\\?\S+)\s*\((.*?)\);", text, re.M | re.S):
        master, name, body = match.groups()
        name = name.lstrip("\\")
        pins = dict(re.findall(r"\.(\w+)\(\s*([^()]*?)\s*\)", body))
        cells[name] = (master, pins)
    return cells


def main():
    netlist_path, listing_path = sys.argv[1:3]
    cells = read_netlist(netlist_path)
    listed = {}
    for line in open(listing_path):
        if line.startswith("#") or line.startswith("instance\t"):
            continue
        fields = line.rstrip("\n").split("\t")
        if len(fields) != 8 or fields[7] not in ("free", "used"):
            print(f"VIEW SPARES CHECK FAILED: unparsed line in the listing: {line.rstrip()}")
            return 1
        listed[fields[0]] = (fields[1], fields[7])
    misses = []
    spares = {name: entry for name, entry in cells.items() if name.startswith("spare_")}
    if not spares:
        misses.append("the netlist holds no spare cells")
    if not listed:
        misses.append("the listing holds no spare cells")
    for name, (master, pins) in sorted(spares.items()):
        if name not in listed:
            misses.append(f"{name} is in the netlist but not listed")
        elif listed[name][0] != master:
            misses.append(f"{name} is listed as {listed[name][0]} and is {master} in the netlist")
    for name in sorted(set(listed) - set(spares)):
        misses.append(f"{name} is listed but not in the netlist")
    # nets driven by the spares' tie cells
    tie_nets = {pins.get("L_LO") for name, (master, pins) in spares.items() if master.startswith("sg13g2_tie")}
    tie_nets.discard(None)
    tie_nets.discard("")
    used = 0
    for name, (master, pins) in sorted(spares.items()):
        if name not in listed:
            continue
        if master.startswith("sg13g2_tie"):
            if listed[name][1] != "free":
                misses.append(f"{name} is a tie cell of the spares and is listed as {listed[name][1]}")
            continue
        wired = [pin for pin, net in pins.items() if (pin in INPUTS and net not in tie_nets) or (pin in OUTPUTS and net != "")]
        if listed[name][1] == "used":
            used += 1
            if not wired:
                misses.append(f"{name} is listed as used and is still tied")
            continue
        for pin, net in pins.items():
            if pin in INPUTS and net not in tie_nets:
                misses.append(f"{name}.{pin} is on '{net}', not on a spare tie net")
            if pin in OUTPUTS and net != "":
                misses.append(f"{name}.{pin} drives '{net}', not open")
    for miss in misses:
        print("MISS  " + miss)
    if misses:
        print(f"VIEW SPARES CHECK FAILED: {len(misses)} misses")
        return 1
    print(f"VIEW SPARES CHECK PASSED: {len(spares)} spare cells listed, {used} used, the others with inputs tied and outputs open")
    return 0


if __name__ == "__main__":
    sys.exit(main())

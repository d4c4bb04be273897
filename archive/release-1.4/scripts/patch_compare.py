import re
import sys

HELD_MASKS = {"Metal5", "TopMetal1", "TopMetal2", "Via4", "TopVia1", "TopVia2"}


def section(text, name):
    match = re.search(r"\n%s \d+ ;\n(.*?)\nEND %s\n" % (name, name), text, re.S)
    if not match:
        raise ValueError("no %s section" % name)
    return match.group(1)


def entries(body):
    found = {}
    for match in re.finditer(r"^\s*- (\S+)(.*?);\s*$", body, re.S | re.M):
        found[match.group(1)] = match.group(2)
    return found


def components(text):
    cells = {}
    for name, body in entries(section(text, "COMPONENTS")).items():
        master = body.split()[0]
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", body)
        cells[name] = (master, place.groups()[1:] if place else None)
    return cells


def nets(text):
    found = {}
    for name, body in entries(section(text, "NETS")).items():
        head, _, routing = body.partition("+ ROUTED")
        pins = frozenset(re.findall(r"\( (\S+ \S+) \)", head.split("+")[0]))
        found[name] = (pins, body)
    return found


def layers_of(routing):
    used = set(re.findall(r"(?:ROUTED|NEW) (\S+)", routing))
    for via in re.findall(r"\) (Via\d|TopVia\d)\S*", routing):
        used.add(via)
    return used


def fills(text):
    try:
        body = section(text, "FILLS")
    except ValueError:
        return {}
    found = {}
    for layer, rect in re.findall(r"- LAYER (\S+) RECT (\( .*? \) \( .*? \))", body):
        found.setdefault(layer, set()).add(rect)
    return found


def main():
    before_path, after_path, touched_path = sys.argv[1:4]
    before = open(before_path).read()
    after = open(after_path).read()
    touched = set(line.strip() for line in open(touched_path) if line.strip())
    failures = []

    cells_before, cells_after = components(before), components(after)
    added = sorted(set(cells_after) - set(cells_before))
    removed = sorted(set(cells_before) - set(cells_after))
    common = set(cells_before) & set(cells_after)
    resized = sorted(name for name in common if cells_before[name][0] != cells_after[name][0])
    moved = sorted(name for name in common if cells_before[name][1] != cells_after[name][1])
    print("cells_added %d\ncells_removed %d\ncells_moved %d\ncells_resized %d" % (len(added), len(removed), len(moved), len(resized)))
    for label, names in (("added", added), ("removed", removed), ("moved", moved), ("resized", resized)):
        if names:
            failures.append("cells %s: %s" % (label, " ".join(names[:10])))

    for name in ("PINS", "SPECIALNETS"):
        if section(before, name) != section(after, name):
            failures.append("the %s section differs" % name)
    print("pins and supply wiring: %s" % ("the same" if not any("section" in f for f in failures) else "different"))

    nets_before, nets_after = nets(before), nets(after)
    new_nets = sorted(set(nets_after) - set(nets_before))
    gone_nets = sorted(set(nets_before) - set(nets_after))
    rerouted = sorted(name for name in set(nets_before) & set(nets_after) if nets_before[name][1] != nets_after[name][1])
    changed = set(rerouted) | set(new_nets)
    stray = sorted(changed - touched)
    if gone_nets:
        failures.append("nets removed: %s" % " ".join(gone_nets))
    if stray:
        failures.append("wiring changed on %d nets that the patch did not touch: %s" % (len(stray), " ".join(stray[:10])))
    masks = set()
    for name in sorted(changed):
        masks |= layers_of(nets_after[name][1])
    if masks & HELD_MASKS:
        failures.append("new wiring on %s" % ", ".join(sorted(masks & HELD_MASKS)))
    print("nets_rerouted %d (%d of them new)" % (len(changed), len(new_nets)))
    for name in sorted(changed):
        print("  %s%s" % (name, " (new)" if name in new_nets else ""))
    print("nets held: %d of %d unchanged" % (len(set(nets_before) - changed - set(gone_nets)), len(nets_before)))
    print("layers of the new wiring: %s" % ", ".join(sorted(masks)))

    fills_before, fills_after = fills(before), fills(after)
    for layer in sorted(set(fills_before) | set(fills_after)):
        old, new = fills_before.get(layer, set()), fills_after.get(layer, set())
        if old != new:
            print("fill %-9s %7d shapes, %d taken off, %d laid" % (layer, len(new), len(old - new), len(new - old)))
            if layer in HELD_MASKS:
                failures.append("fill changed on %s" % layer)

    for failure in failures:
        print("PATCH COMPARE FAILED: %s" % failure)
    print("PATCH COMPARE FAILED" if failures else "PATCH COMPARE PASSED")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())

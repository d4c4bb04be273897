import re
import sys


def net_entries(text):
    start = text.index("\nNETS ")
    end = text.index("\nEND NETS", start)
    body = text[text.index("\n", start + 1) + 1:end + 1]
    entries = {}
    order = []
    for match in re.finditer(r"    - (\S+) .*?;\n", body, re.S):
        entries[match.group(1)] = match.group(0)
        order.append(match.group(1))
    return start, end, entries, order


def main():
    patched_path, scratch_path, touched_path, out_path = sys.argv[1:5]
    patched = open(patched_path).read()
    scratch = open(scratch_path).read()
    touched = [line.strip() for line in open(touched_path) if line.strip()]

    start, end, entries, order = net_entries(patched)
    _, _, routed, _ = net_entries(scratch)
    for name in touched:
        if name not in entries or name not in routed:
            print("PATCH SPLICE FAILED: net %s is missing from a DEF" % name)
            return 1
        pins = len(re.findall(r"\( (?!\*)\S+ \S+ \)", routed[name].split("+")[0]))
        if pins > 1 and "+ ROUTED" not in routed[name]:
            print("PATCH SPLICE FAILED: net %s with %d pins was not routed" % (name, pins))
            return 1
        if routed[name].split("+")[0] != entries[name].split("+")[0]:
            print("PATCH SPLICE FAILED: net %s joins other pins in the scratch route" % name)
            return 1
        entries[name] = routed[name]

    # the fill is laid again afterwards, so the DEF goes on without it
    text = patched[:start] + "\nNETS %d ;\n" % len(order) + "".join(entries[name] for name in order) + patched[end:]
    fills = re.search(r"\nFILLS \d+ ;\n.*?\nEND FILLS\n", text, re.S)
    if fills:
        text = text[:fills.start()] + "\n" + text[fills.end():]
    open(out_path, "w").write(text)
    print("patch splice: %d nets routed anew, %d nets in all" % (len(touched), len(order)))
    return 0


if __name__ == "__main__":
    sys.exit(main())

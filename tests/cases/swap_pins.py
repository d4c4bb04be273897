"""Writes a copy of a DEF with the places of two pins swapped.

usage: swap_pins.py IN.def OUT.def PIN_A PIN_B
"""
import re
import sys

source, target, first, second = sys.argv[1:5]
text = open(source).read()
start, end = text.index("\nPINS "), text.index("\nEND PINS")
entries = text[start:end].split("\n    - ")
places = {}
for index, entry in enumerate(entries):
    name = entry.split()[0] if index else None
    if name in (first, second):
        places[name] = (index, re.search(r"\+ (?:PLACED|FIXED) \( -?\d+ -?\d+ \) N", entry).group(0))
if len(places) != 2:
    sys.exit(f"swap_pins: {first} or {second} is not in {source}")
(index_a, place_a), (index_b, place_b) = places[first], places[second]
entries[index_a] = entries[index_a].replace(place_a, place_b)
entries[index_b] = entries[index_b].replace(place_b, place_a)
open(target, "w").write(text[:start] + "\n    - ".join(entries) + text[end:])

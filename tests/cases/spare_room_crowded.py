"""Writes a small DEF with one spare group whose Metal3 tracks a signal net takes, one wire on each:
the spare-room check must find that group with no Metal3 track free.

usage: spare_room_crowded.py OUTPUT.def
"""
import sys

lines = ["VERSION 5.8 ;", "DESIGN crowded ;", "UNITS DISTANCE MICRONS 1000 ;",
         "DIEAREA ( 0 0 ) ( 100000 100000 ) ;",
         "COMPONENTS 2 ;",
         "    - spare_lane0_0_nand2_0 sg13g2_nand2_1 + FIXED ( 40320 41580 ) N ;",
         "    - spare_lane0_0_inv_0 sg13g2_inv_1 + FIXED ( 42240 41580 ) N ;",
         "END COMPONENTS", "NETS 1 ;", "    - crowding"]
wires = []
for track in range(80, 130):
    y = round(track * 420)
    wires.append(f"      {'+ ROUTED' if not wires else 'NEW'} Metal3 ( 20000 {y} ) ( 60000 * )")
lines += wires + ["    ;", "END NETS", "END DESIGN"]
open(sys.argv[1], "w").write("\n".join(lines) + "\n")

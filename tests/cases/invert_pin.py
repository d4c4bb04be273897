#!/usr/bin/env python3
"""Copy a flat Verilog netlist with an inverter put ahead of one input pin of one instance.

usage: invert_pin.py SOURCE TARGET INSTANCE PIN

INSTANCE is the instance name without the escape, or its start up to a '$' that synthesis
appended (u_result.m_axis_tdata[5] finds u_result.m_axis_tdata[5]$_DFF_PP0_).
"""
import re
import sys

source, target, instance, pin = sys.argv[1:5]
lines = open(source).read().split("\n")

head = re.compile(r"^\s*\w+\s+\\?" + re.escape(instance) + r"(\$\S*)?\s+\(")
connection = re.compile(r"\." + re.escape(pin) + r"\(([^()]+)\)")
found = None
for number, line in enumerate(lines):
    if head.match(line):
        found = number
        break
if found is None:
    sys.exit(f"invert_pin: no instance {instance} in {source}")

net = None
for number in range(found, len(lines)):
    match = connection.search(lines[number])
    if match:
        net = match.group(1).strip()
        lines[number] = connection.sub(f".{pin}(fault_net)", lines[number], count=1)
        break
    if lines[number].rstrip().endswith(");"):
        break
if net is None:
    sys.exit(f"invert_pin: {instance} has no connected pin {pin}")

first_wire = next(number for number, line in enumerate(lines) if line.lstrip().startswith("wire "))
lines.insert(first_wire, " wire fault_net;")
end = max(number for number, line in enumerate(lines) if line.strip() == "endmodule")
lines.insert(end, f" sg13g2_inv_1 fault_inverter (.A({net}), .Y(fault_net));")

open(target, "w").write("\n".join(lines))
print(f"invert_pin: {instance}/{pin} now reads the complement of {net}")

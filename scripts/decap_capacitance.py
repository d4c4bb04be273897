import argparse
import math
import os
import re
import shutil
import subprocess
import sys
import tempfile
from pathlib import Path

CELLS = ["sg13g2_decap_4", "sg13g2_decap_8", "sg13g2_fill_2"]
CORNERS = [
    ("slow_1p08V_125C", "mos_ss", 1.08, 125),
    ("typical_1p20V_25C", "mos_tt", 1.20, 25),
]
FREQUENCIES = [1e5, 1e6, 1e7]
REPORTED = 1e6
AMPLITUDE = 1e-3
SPREAD = 0.01
SCALE = {"t": 1e12, "g": 1e9, "meg": 1e6, "k": 1e3, "m": 1e-3, "u": 1e-6, "n": 1e-9, "p": 1e-12, "f": 1e-15}


def fail(text):
    print(f"decap capacitance: {text}", file=sys.stderr)
    sys.exit(1)


def number(text):
    match = re.fullmatch(r"([-+]?[0-9.]+(?:e[-+]?\d+)?)(meg|[tgkmunpf])?[a-z]*", text.lower())
    if not match:
        raise ValueError(text)
    return float(match.group(1)) * SCALE.get(match.group(2), 1.0)


def read_subckt(netlist, cell):
    lines = []
    for line in netlist.read_text().splitlines():
        if line.startswith("+") and lines:
            lines[-1] += " " + line[1:]
        else:
            lines.append(line)
    body = None
    for line in lines:
        fields = line.split()
        if not fields:
            continue
        keyword = fields[0].lower()
        if keyword == ".subckt" and len(fields) > 1 and fields[1] == cell:
            body = [line]
        elif body is not None:
            body.append(line)
            if keyword == ".ends":
                return body
    if body is not None:
        fail(f"{cell} in {netlist} has no .ends")
    fail(f"{cell} is not a subcircuit of {netlist}")


def gate_area(body, cell):
    area = 0.0
    devices = 0
    for line in body[1:-1]:
        fields = line.split()
        if not fields or fields[0][0] in "*$":
            continue
        if fields[0][0].lower() not in "xm" or "mos" not in line.lower():
            fail(f"{cell} holds a device that is not a MOS transistor: {line}")
        values = dict(field.lower().split("=", 1) for field in fields if "=" in field)
        try:
            width = number(values["w"])
            length = number(values["l"])
            count = number(values.get("m", "1"))
        except (KeyError, ValueError):
            fail(f"{cell}: no W, L or M can be read from: {line}")
        area += width * length * count * 1e12
        devices += 1
    return devices, area


def cell_area(lef, cell):
    name = None
    for line in lef.read_text().splitlines():
        fields = line.split()
        if fields[:1] == ["MACRO"]:
            name = fields[1]
        elif name == cell and fields[:1] == ["SIZE"]:
            return float(fields[1]) * float(fields[3])
    fail(f"{cell} has no SIZE in {lef}")


def measure(kit, spiceinit, body, cell, corner, voltage, temperature):
    with tempfile.TemporaryDirectory(prefix="decap_", dir="/tmp") as folder:
        folder = Path(folder)
        shutil.copy(spiceinit, folder / ".spiceinit")
        library = kit / "libs.tech/ngspice/models/cornerMOSlv.lib"
        deck = [
            f"* {cell} supply capacitance, {corner} {voltage} V {temperature} C",
            f".lib {library} {corner}",
            *body,
            f"xcell vdd 0 {cell}",
            f"vdd vdd 0 dc {voltage} ac {AMPLITUDE}",
            f".temp {temperature}",
            ".control",
            f"ac dec 1 {FREQUENCIES[0]:g} {FREQUENCIES[-1]:g}",
            "wrdata result.txt i(vdd)",
            "quit",
            ".endc",
            ".end",
        ]
        (folder / "deck.cir").write_text("\n".join(deck) + "\n")
        environment = dict(os.environ, PDK="ihp-sg13g2", PDK_ROOT=str(kit.parent))
        try:
            run = subprocess.run(["ngspice", "-b", "-o", "ngspice.log", "deck.cir"], cwd=folder,
                                 env=environment, capture_output=True, text=True, timeout=300)
        except (OSError, subprocess.TimeoutExpired) as error:
            fail(f"ngspice can't be run: {error}")
        log = (folder / "ngspice.log").read_text(errors="replace") if (folder / "ngspice.log").exists() else ""
        errors = [line for line in (log + run.stdout + run.stderr).splitlines() if re.search(r"\berror\b", line, re.I)]
        if run.returncode != 0 or errors:
            tail = "\n".join(errors or (log + run.stderr).splitlines()[-15:])
            fail(f"ngspice failed on {cell} at {corner} (exit {run.returncode}):\n{tail}")
        result = folder / "result.txt"
        if not result.exists():
            fail(f"ngspice wrote no AC result for {cell} at {corner}")
        rows = [[float(value) for value in line.split()] for line in result.read_text().splitlines() if line.strip()]

    # the source's current flows into its positive node, so the cell draws -i(vdd)
    capacitance = {}
    for row in rows:
        if len(row) != 3 or not all(math.isfinite(value) for value in row):
            fail(f"unreadable AC row for {cell} at {corner}: {row}")
        capacitance[row[0]] = -row[2] / (2 * math.pi * row[0] * AMPLITUDE)
    found = {frequency: value for frequency, value in capacitance.items()
             if any(math.isclose(frequency, wanted, rel_tol=1e-6) for wanted in FREQUENCIES)}
    if len(found) != len(FREQUENCIES):
        fail(f"AC result for {cell} at {corner} lacks some of {FREQUENCIES} Hz: {sorted(capacitance)}")
    reported = next(value for frequency, value in found.items() if math.isclose(frequency, REPORTED))
    if reported <= 0:
        fail(f"{cell} at {corner} does not look capacitive: {reported:.4g} F at {REPORTED:g} Hz")
    for frequency, value in found.items():
        if abs(value - reported) > SPREAD * reported:
            fail(f"{cell} at {corner}: {value:.4g} F at {frequency:g} Hz against {reported:.4g} F at {REPORTED:g} Hz")
    return reported


def main():
    parser = argparse.ArgumentParser(description="VDD to VSS capacitance of the kit's decap and fill cells")
    parser.add_argument("--cell", help="measure this cell alone")
    options = parser.parse_args()

    root = os.environ.get("PDK_ROOT")
    if not root:
        fail("PDK_ROOT is not set")
    kit = Path(root) / "ihp-sg13g2"
    netlist = kit / "libs.ref/sg13g2_stdcell/spice/sg13g2_stdcell.spice"
    lef = kit / "libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef"
    spiceinit = kit / "libs.tech/ngspice/.spiceinit"
    library = kit / "libs.tech/ngspice/models/cornerMOSlv.lib"
    for path in (netlist, lef, spiceinit, library):
        if not path.is_file():
            fail(f"{path} is missing")
    if not shutil.which("ngspice"):
        fail("ngspice is not on PATH")

    # a corner missing from the library would only show up as an ngspice warning
    sections = set(re.findall(r"^\.lib\s+(\S+)\s*$", library.read_text(), re.M | re.I))
    for _, corner, _, _ in CORNERS:
        if corner not in sections:
            fail(f"{library} has no section {corner}")

    for cell in [options.cell] if options.cell else CELLS:
        body = read_subckt(netlist, cell)
        devices, gate = gate_area(body, cell)
        if not devices:
            if options.cell:
                fail(f"{cell} holds no transistors, so there is nothing to measure")
            print(f"{cell} holds no transistors, not simulated")
            continue
        area = cell_area(lef, cell)
        for name, corner, voltage, temperature in CORNERS:
            capacitance = measure(kit, spiceinit, body, cell, corner, voltage, temperature)
            print(f"{cell} {name} {capacitance * 1e12:.5f} pF gate {gate:.2f} um2 "
                  f"cell {area:.2f} um2 {capacitance * 1e15 / area:.2f} fF/um2 ({corner})")


if __name__ == "__main__":
    main()

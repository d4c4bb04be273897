#!/usr/bin/env python3
"""Reset-domain check of the RTL: no register, latch, clock-gate enable or memory pin may take a data
or enable input through logic from a register that a reset of another domain clears asynchronously,
and none outside the synchronizer wrappers may take an input port that is asynchronous to its clock.

usage: check_reset_domains.py WORK TOP CELL_LIB SRAM_LIB RTL_FILE...

Yosys reads the RTL (read_slang), with the kit's cells and the SRAM as black boxes from their
Liberty files, flattens it and ties test_mode and scan_en to 0, as in use. The check then works on
the JSON netlist that it writes into WORK:

- the clock of each register, latch, clock gate and memory port is traced back through logic and
  clock gates to a clock port; the domain of clk is the compute reset's (rst_n) and that of pclk
  the APB reset's (presetn);
- the resets that can change a register's output between clock edges are the reset ports that
  reach its asynchronous clear or load through logic, and those of any register whose output does
  (a reset synchronizer's output carries its port's reset);
- a sink is each data, enable and asynchronous-load data input of a register or latch, each enable
  input of a clock gate and each input pin of a memory. It may take, through logic, only registers
  whose resets are among its own: its asynchronous resets where it has any, else its clock
  domain's reset. A register's output taken with no logic in between by a register of another
  clock is a synchronizer and is not judged.

The check passes only where it found registers, clock gates and memory pins of both domains and
judged every sink; a sink whose clock reaches no clock port fails it.
"""
import json
import os
import subprocess
import sys

CLOCK_RESETS = {"clk": "rst_n", "pclk": "presetn"}
TIED = ("test_mode", "scan_en")
ASYNC_PORTS = ("rst_n", "presetn")
PORT_CLOCKS = (("apb_", "pclk"), ("s_axis_", "clk"), ("m_axis_", "clk"))
WRAPPER_FILES = ("pda_sync.sv", "pda_reset_sync.sv")
GATE_CELL = "sg13g2_slgcp_1"
SRAM_PORT_CLOCKS = {"A_": "A_CLK", "B_": "B_CLK"}

# sequential cells of Yosys's internal library: clock, asynchronous controls, and sinks
SEQ = {
    "$dff": ("CLK", (), ("D",)),
    "$dffe": ("CLK", (), ("D", "EN")),
    "$adff": ("CLK", ("ARST",), ("D",)),
    "$adffe": ("CLK", ("ARST",), ("D", "EN")),
    "$aldff": ("CLK", ("ALOAD",), ("D", "AD")),
    "$aldffe": ("CLK", ("ALOAD",), ("D", "AD", "EN")),
    "$sdff": ("CLK", (), ("D", "SRST")),
    "$sdffe": ("CLK", (), ("D", "SRST", "EN")),
    "$sdffce": ("CLK", (), ("D", "SRST", "EN")),
    "$dffsr": ("CLK", ("SET", "CLR"), ("D",)),
    "$dffsre": ("CLK", ("SET", "CLR"), ("D", "EN")),
    "$dlatch": ("EN", (), ("D",)),
    "$adlatch": ("EN", ("ARST",), ("D",)),
}
# bitwise cells, whose output bit i depends on input bits i alone (and a mux's select)
BITWISE = {"$and", "$or", "$xor", "$xnor", "$not", "$buf", "$pos", "$mux", "$bwmux"}


def fail(message):
    print(f"RESET DOMAINS CHECK FAILED: {message}")
    sys.exit(1)


def run_yosys(work, top, cell_lib, sram_lib, files):
    os.makedirs(work, exist_ok=True)
    netlist = os.path.join(work, "netlist.json")
    script = os.path.join(work, "read.ys")
    with open(script, "w") as out:
        out.write(f"read_liberty -lib {cell_lib}\n")
        out.write(f"read_liberty -lib {sram_lib}\n")
        out.write(f"read_slang {' '.join(files)} --top {top}\n")
        out.write(f"hierarchy -top {top}\nproc\nflatten\n")
        out.write(f"delete -port {' '.join(top + '/' + name for name in TIED)}\n")
        for name in TIED:
            out.write(f"connect -set {name} 1'b0\n")
        out.write("opt_expr -mux_bool\nopt_clean\n")
        out.write(f"write_json {netlist}\n")
    log = os.path.join(work, "yosys.log")
    result = subprocess.run(["yosys", "-q", "-l", log, script], capture_output=True, text=True,
                            env=dict(os.environ, TMPDIR="/tmp"))
    if result.returncode != 0 or not os.path.exists(netlist):
        sys.stdout.write(result.stdout + result.stderr)
        fail(f"Yosys could not read the RTL (see {log})")
    return netlist


def main():
    if len(sys.argv) < 6:
        print(__doc__)
        sys.exit(2)
    work, top, cell_lib, sram_lib = sys.argv[1:5]
    files = sys.argv[5:]
    with open(run_yosys(work, top, cell_lib, sram_lib, files)) as source:
        design = json.load(source)
    module = design["modules"].get(top)
    if module is None:
        fail(f"no module {top} in the netlist")

    names = {}
    for name, net in module["netnames"].items():
        for index, bit in enumerate(net["bits"]):
            if isinstance(bit, int):
                label = name if len(net["bits"]) == 1 else f"{name}[{index}]"
                old = names.get(bit)
                if old is None or (old.startswith("$") and not name.startswith("$")) or \
                        (old.startswith("$") == name.startswith("$") and len(label) < len(old)):
                    names[bit] = label
    ports = {}
    for name, port in module["ports"].items():
        for bit in port["bits"]:
            if isinstance(bit, int):
                ports[bit] = name
    for name in TIED:
        if name in module["ports"]:
            fail(f"{name} is still a port: it was not tied to 0")

    # drivers of every bit: ("port", name), ("seq", cell), ("comb", cell, inputs) or ("gate", cell)
    drivers = {}
    cells = module["cells"]
    sequential = {}
    gates = {}
    memories = {}
    for cell_name, cell in cells.items():
        kind = cell["type"]
        directions = cell.get("port_directions", {})
        connections = cell["connections"]
        if kind in SEQ:
            sequential[cell_name] = cell
            for bit in connections["Q"]:
                if isinstance(bit, int):
                    drivers[bit] = ("seq", cell_name)
        elif kind == GATE_CELL:
            gates[cell_name] = cell
            for bit in connections["GCLK"]:
                drivers[bit] = ("gate", cell_name)
        elif kind.startswith("$"):
            outputs = [port for port, direction in directions.items() if direction == "output"]
            inputs = [port for port, direction in directions.items() if direction == "input"]
            if not outputs:
                fail(f"cell {cell_name} of type {kind} has no output in the netlist")
            for port in outputs:
                for index, bit in enumerate(connections[port]):
                    if not isinstance(bit, int):
                        continue
                    select = connections.get("S", [])
                    if kind == "$mux" and len(select) == 1 and select[0] in ("0", "1"):
                        # a select tied by test_mode or scan_en: only the chosen input drives
                        feeds = [connections["A" if select[0] == "0" else "B"][index]]
                    elif kind in BITWISE:
                        feeds = []
                        for source in inputs:
                            bits = connections[source]
                            if source == "S" or len(bits) != len(connections[port]):
                                feeds.extend(bits)
                            else:
                                feeds.append(bits[index])
                    else:
                        feeds = [b for source in inputs for b in connections[source]]
                    drivers[bit] = ("comb", cell_name, [b for b in feeds if isinstance(b, int)])
        else:
            if not any(port.startswith(prefix) for port in directions for prefix in SRAM_PORT_CLOCKS):
                fail(f"cell {cell_name} of type {kind} is neither logic, a clock gate nor a memory")
            memories[cell_name] = cell
            for port, direction in directions.items():
                if direction == "output":
                    for bit in connections[port]:
                        if isinstance(bit, int):
                            drivers[bit] = ("mem", cell_name)
    for bit, name in ports.items():
        if module["ports"][name]["direction"] == "input":
            drivers[bit] = ("port", name)

    def label(bit):
        return names.get(bit, f"bit {bit}")

    # clock domain: the clock port reached back through logic and clock gates
    clock_memo = {}

    def clock_of(bit, depth=0):
        if not isinstance(bit, int):
            return None
        if bit in clock_memo:
            return clock_memo[bit]
        clock_memo[bit] = None
        driver = drivers.get(bit)
        found = None
        if driver is None or depth > 200:
            found = None
        elif driver[0] == "port":
            found = driver[1] if driver[1] in CLOCK_RESETS else None
        elif driver[0] == "gate":
            found = clock_of(cells[driver[1]]["connections"]["CLK"][0], depth + 1)
        elif driver[0] == "comb":
            domains = {clock_of(b, depth + 1) for b in driver[2]} - {None}
            found = domains.pop() if len(domains) == 1 else None
        clock_memo[bit] = found
        return found

    # resets that can change a register's output between clock edges
    async_memo = {}

    def async_resets(cell_name):
        if cell_name in async_memo:
            return async_memo[cell_name]
        async_memo[cell_name] = frozenset()
        _, controls, _ = SEQ[cells[cell_name]["type"]]
        found = set()
        for port in controls:
            for bit in cells[cell_name]["connections"][port]:
                found |= cone_resets(bit, set())
        async_memo[cell_name] = frozenset(found)
        return async_memo[cell_name]

    def cone_resets(bit, seen):
        if not isinstance(bit, int) or bit in seen:
            return set()
        seen.add(bit)
        driver = drivers.get(bit)
        if driver is None:
            return set()
        if driver[0] == "port":
            return {driver[1]}
        if driver[0] == "seq":
            return set(async_resets(driver[1]))
        if driver[0] == "comb":
            found = set()
            for b in driver[2]:
                found |= cone_resets(b, seen)
            return found
        return set()

    # registers reached back through logic from a sink's bit, each with its resets
    reach_memo = {}

    def reached(bit):
        if not isinstance(bit, int):
            return {}
        if bit in reach_memo:
            return reach_memo[bit]
        reach_memo[bit] = {}
        driver = drivers.get(bit)
        found = {}
        if driver is not None and driver[0] == "seq":
            resets = async_resets(driver[1])
            if resets:
                found[label(bit)] = resets
        elif driver is not None and driver[0] == "comb":
            for b in driver[2]:
                for source, resets in reached(b).items():
                    found.setdefault(source, resets)
        reach_memo[bit] = found
        return found

    def in_wrapper(cell_name):
        source = cells[cell_name].get("attributes", {}).get("src", "")
        if not source:
            fail(f"cell {cell_name} carries no source attribute, so its module is unknown")
        return os.path.basename(source.split(":")[0]) in WRAPPER_FILES

    def port_clock(name):
        for prefix, clock in PORT_CLOCKS:
            if name.startswith(prefix):
                return clock
        return None

    # input ports reached back through logic from a bit, stopping at registers, gates and memories
    port_memo = {}

    def ports_reached(bit):
        if not isinstance(bit, int):
            return frozenset()
        if bit in port_memo:
            return port_memo[bit]
        port_memo[bit] = frozenset()
        driver = drivers.get(bit)
        found = set()
        if driver is not None and driver[0] == "port":
            found.add(driver[1])
        elif driver is not None and driver[0] == "comb":
            for b in driver[2]:
                found |= ports_reached(b)
        port_memo[bit] = frozenset(found)
        return port_memo[bit]

    sinks = []  # (description, clock bit, own resets or None, input bits, cell)
    for cell_name, cell in sequential.items():
        clock_port, controls, inputs = SEQ[cell["type"]]
        q = [b for b in cell["connections"]["Q"] if isinstance(b, int)]
        what = label(q[0]) if q else cell_name
        own = async_resets(cell_name) if controls else None
        for port in inputs:
            sinks.append((f"register {what} ({len(q)} bits), pin {port}", cell["connections"][clock_port][0], own,
                          cell["connections"][port], cell_name))
    for cell_name, cell in gates.items():
        for port in ("GATE", "SCE"):
            sinks.append((f"clock gate {cell_name}, pin {port}", cell["connections"]["CLK"][0], None,
                          cell["connections"][port], cell_name))
    for cell_name, cell in memories.items():
        for port, direction in cell["port_directions"].items():
            prefix = port[:2]
            if direction != "input" or port in SRAM_PORT_CLOCKS.values():
                continue
            if prefix not in SRAM_PORT_CLOCKS:
                fail(f"memory {cell_name} pin {port} belongs to no port of the memory")
            sinks.append((f"memory {cell_name}, pin {port}", cell["connections"][SRAM_PORT_CLOCKS[prefix]][0], None,
                          cell["connections"][port], cell_name))

    misses = []
    domains_seen = {}
    checked = 0
    port_judged = 0
    for description, clock_bit, own, bits, cell_name in sinks:
        domain = clock_of(clock_bit)
        if domain is None:
            misses.append(f"{description}: its clock reaches no clock port")
            continue
        domains_seen[domain] = domains_seen.get(domain, 0) + 1
        allowed = own if own else frozenset({CLOCK_RESETS[domain]})
        bad = {}
        for bit in bits:
            if not isinstance(bit, int):
                continue
            driver = drivers.get(bit)
            if driver is not None and driver[0] == "seq":
                # straight from a register: a synchronizer where the clocks differ
                source_clock = clock_of(cells[driver[1]]["connections"][SEQ[cells[driver[1]]["type"]][0]][0])
                if source_clock != domain:
                    continue
            for source, resets in reached(bit).items():
                extra = resets - allowed
                if extra:
                    bad[source] = (resets, extra)
        checked += 1
        if not in_wrapper(cell_name):
            port_judged += 1
            taken = set()
            for bit in bits:
                taken |= ports_reached(bit)
            wrong = sorted(name for name in taken if name in ASYNC_PORTS or port_clock(name) != domain)
            if wrong:
                kinds = [f"{name} ({'a reset port, asynchronous to every clock' if name in ASYNC_PORTS else 'synchronous to ' + str(port_clock(name)) if port_clock(name) else 'a port of no known timing'})"
                         for name in wrong]
                misses.append(f"{description} on {domain}, outside the synchronizer wrappers, takes through logic the "
                              f"input port{'s' if len(wrong) > 1 else ''} {', '.join(kinds)}")
        if bad:
            listed = "; ".join(f"{source} (cleared by {', '.join(sorted(resets))})"
                               for source, (resets, _) in sorted(bad.items())[:4])
            more = f" and {len(bad) - 4} more" if len(bad) > 4 else ""
            others = sorted(set().union(*(extra for _, extra in bad.values())))
            misses.append(f"{description} on {domain}, reset by {', '.join(sorted(allowed))}, takes through logic "
                          f"registers that {', '.join(others)} clears asynchronously: {listed}{more}")

    print(f"reset domains: {len(sequential)} register cells, {len(gates)} clock gates, {len(memories)} memories; "
          f"{checked} sinks judged, " + ", ".join(f"{count} on {domain}" for domain, count in sorted(domains_seen.items())) +
          f"; {port_judged} outside the synchronizer wrappers judged for the input ports they take")
    for miss in misses:
        print(f"MISS  {miss}")
    if misses:
        fail(f"{len(misses)} inputs take a register of another reset's asynchronous clear or an asynchronous input "
             f"port outside the synchronizer wrappers, or have no clock")
    if set(domains_seen) != set(CLOCK_RESETS):
        fail(f"sinks found only on {', '.join(sorted(domains_seen)) or 'no clock'}")
    if port_judged == 0 or port_judged == checked:
        fail(f"{port_judged} of {checked} sinks lie outside the synchronizer wrappers: the wrappers were not told apart")
    print("RESET DOMAINS CHECK PASSED: no input takes, through logic, a register that another domain's reset "
          "clears asynchronously, and none outside the synchronizer wrappers an input port asynchronous to its clock")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""Registers that rst_n and ring_rst_n reach in func mode"""
import json
import os
import sys

RESET_PORTS = ("rst_n", "ring_rst_n")
SYNCHRONIZERS = ("spr_reset_synchronizer.sv", "spr_synchronizer.sv")
REGISTERS = {"$adff", "$adffe", "$aldff", "$aldffe", "$dffsr", "$dffsre", "$dff", "$dffe", "$sdff",
             "$sdffe", "$sdffce", "$dlatch", "$adlatch", "$dlatchsr", "$sr", "$ff"}


def fail(message):
    print(f"ERROR {message}")
    sys.exit(1)


def main():
    if len(sys.argv) != 3:
        fail("usage: check_reset_inputs.py NETLIST.json MACROS")
    with open(sys.argv[1]) as handle:
        netlist = json.load(handle)
    with open(sys.argv[2]) as handle:
        macros = {line.strip() for line in handle if line.strip()}

    tops = [name for name, module in netlist["modules"].items()
            if module.get("attributes", {}).get("top")]
    if len(tops) != 1:
        fail(f"expected one top module, found {len(tops)}")
    module = netlist["modules"][tops[0]]
    cells = module["cells"]
    ports = module["ports"]
    for name in RESET_PORTS + ("scan_mode",):
        if name not in ports:
            fail(f"no port {name}")
    scan_mode = set(ports["scan_mode"]["bits"])

    # Loads of every bit
    loads = {}
    for name, cell in cells.items():
        directions = cell.get("port_directions")
        if not directions:
            fail(f"cell {name} ({cell['type']}) has no port directions")
        for port, bits in cell["connections"].items():
            if directions.get(port) != "output":
                for bit in bits:
                    if isinstance(bit, int):
                        loads.setdefault(bit, []).append((name, port))

    def outputs(name):
        cell = cells[name]
        for port, bits in cell["connections"].items():
            if cell["port_directions"].get(port) == "output":
                yield from (bit for bit in bits if isinstance(bit, int))

    # Scan bypass muxes pass the reset only with scan_mode = 1
    def blocked(name, port):
        cell = cells[name]
        if cell["type"] == "$mux" and port == "B":
            return set(cell["connections"]["S"]) <= scan_mode
        if cell["type"].startswith("sg13g2_mux2_") and port == "A1":
            return set(cell["connections"]["S"]) <= scan_mode
        return False

    # Walk forward to the first registers
    endpoints = {}
    for reset in RESET_PORTS:
        seen = set()
        stack = [bit for bit in ports[reset]["bits"] if isinstance(bit, int)]
        while stack:
            bit = stack.pop()
            if bit in seen:
                continue
            seen.add(bit)
            for name, port in loads.get(bit, []):
                kind = cells[name]["type"]
                if blocked(name, port):
                    continue
                if kind in REGISTERS:
                    endpoints.setdefault((name, port), set()).add(reset)
                elif kind in macros:
                    endpoints.setdefault((name, port), set()).add(reset)
                else:
                    stack.extend(outputs(name))

    if not endpoints:
        fail("no register reached from the reset inputs")
    misses = 0
    for (name, port), resets in sorted(endpoints.items()):
        source = os.path.basename(cells[name].get("attributes", {}).get("src", "").split(":")[0])
        kind = cells[name]["type"]
        verdict = "SYNCHRONIZER" if kind in REGISTERS and source in SYNCHRONIZERS else "DIRECT"
        misses += verdict == "DIRECT"
        print(f"{verdict} {name} ({kind}) pin {port} from {' '.join(sorted(resets))}")
    print(f"reset inputs reach {len(endpoints)} register pins in func mode, {misses} outside a synchronizer")
    sys.exit(1 if misses else 0)


if __name__ == "__main__":
    main()

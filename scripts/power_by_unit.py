#!/usr/bin/env python3
"""Sign-off power of spr_slice split by unit, with the clock tree charged to the registers it clocks."""

import argparse
import collections
import math
import re
import sys

OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO"}
BUFFER = re.compile(r"^sg13g2_(buf|dlygate)")
ACTIVITY_LINE = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')


class InputError(Exception):
    pass


# Inputs

def read_instances(path):
    power = {}
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            raise InputError(f"{path}:1: not a sign-off instance table (header {header})")
        for number, line in enumerate(table, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                raise InputError(f"{path}:{number}: expected 6 columns, found {len(fields)}: {line.strip()!r}")
            try:
                values = [float(field) for field in fields[2:]]
                if not all(math.isfinite(value) for value in values):
                    raise ValueError
            except ValueError:
                raise InputError(f"{path}:{number}: unreadable power value: {line.strip()!r}") from None
            if fields[0] in power:
                raise InputError(f"{path}:{number}: instance {fields[0]} listed twice")
            power[fields[0]] = (fields[1], *values)
    if not power:
        raise InputError(f"{path}: no instances")
    return power


class Netlist:
    def __init__(self):
        self.cells = {}
        self.pins = {}
        self.driver = {}
        self.loads = collections.defaultdict(list)
        self.ports = {}

    def outputs(self, name):
        return [net for pin, net in self.pins[name].items() if is_output(self.cells[name], pin)]


def is_output(cell, pin):
    return pin in OUTPUT_PINS or (cell.startswith("RM_") and pin.startswith("A_DOUT"))


def net_name(text):
    return text.strip().lstrip("\\").strip()


def read_netlist(path):
    with open(path) as source:
        text = source.read()
    netlist = Netlist()
    statement = re.compile(r"^(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", re.S)
    connection = re.compile(r"\.(\w+)\s*\(([^()]*)\)")
    line = 1
    for chunk in text.split(";"):
        start = line + chunk[:len(chunk) - len(chunk.lstrip())].count("\n")
        line += chunk.count("\n")
        body = " ".join(chunk.split())
        if not body:
            continue
        keyword = body.split()[0]
        if keyword in ("module", "wire", "endmodule"):
            continue
        if keyword in ("input", "output", "inout"):
            for name in body.split()[-1].split(","):
                netlist.ports[name] = keyword
            continue
        found = statement.match(body)
        if not found or keyword == "assign":
            raise InputError(f"{path}:{start}: unreadable statement: {body[:120]!r}")
        cell, name, ports = found.groups()
        name = net_name(name)
        if name in netlist.cells:
            raise InputError(f"{path}:{start}: instance {name} defined twice")
        netlist.cells[name] = cell
        netlist.pins[name] = {pin: net_name(net) for pin, net in connection.findall(ports) if net_name(net)}
        for pin, net in netlist.pins[name].items():
            if is_output(cell, pin):
                netlist.driver[net] = name
            else:
                netlist.loads[net].append((name, pin))
    if not netlist.cells:
        raise InputError(f"{path}: no instances")
    return netlist


def read_activity(path):
    activity = {}
    with open(path) as source:
        for number, line in enumerate(source, 1):
            if not line.startswith("set "):
                continue
            found = ACTIVITY_LINE.match(line.rstrip("\n"))
            if not found:
                raise InputError(f"{path}:{number}: unreadable activity line: {line.strip()[:120]!r}")
            try:
                activity[found.group(1).replace("\\", "")] = (float(found.group(2)), float(found.group(3)))
            except ValueError:
                raise InputError(f"{path}:{number}: unreadable activity value: {line.strip()[:120]!r}") from None
    if not activity:
        raise InputError(f"{path}: no activity lines")
    return activity


def read_rules(path):
    rules = {}
    with open(path) as source:
        for number, line in enumerate(source, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 2:
                raise InputError(f"{path}:{number}: expected net and rule: {line.strip()!r}")
            rules[net_name(fields[0])] = fields[1]
    return rules


# Units
# Every fetch color is split into its lane and its queue, the rest is
# taken at the top level. Reset synchronizers go with their unit.

def unit_of(name):
    levels = name.split(".")[:-1]
    if not levels:
        return None
    levels = [re.sub(r"_reset$", "", level) for level in levels]
    if levels[0] == "u_fetch" and len(levels) >= 3 and levels[1].startswith("g_color"):
        return ".".join(levels[:3])
    return levels[0]


def is_register(netlist, name):
    pins = netlist.pins[name]
    return "CLK" in pins and "Q" in pins


def is_gate(netlist, name):
    return "GCLK" in netlist.pins[name]


def is_macro(netlist, name):
    return netlist.cells[name].startswith("RM_")


# Clock network
# Walk from the clock ports through buffers, inverters, muxes and gates down
# to register and memory clock pins. A gate is followed from CLK only.

def clock_network(netlist, roots):
    parent, level, sinks = {}, {}, collections.defaultdict(list)
    order = []
    stack = [(net, None, 0) for net in roots]
    while stack:
        net, above, depth = stack.pop()
        for load, pin in netlist.loads.get(net, []):
            if is_register(netlist, load):
                if pin == "CLK":
                    sinks[above].append(load)
                continue
            if is_macro(netlist, load):
                if pin == "A_CLK":
                    sinks[above].append(load)
                continue
            if is_gate(netlist, load) and pin != "CLK":
                continue
            if load in parent:
                continue
            parent[load] = above
            level[load] = depth + 1
            order.append(load)
            for output in netlist.outputs(load):
                stack.append((output, load, depth + 1))
    return order, parent, level, sinks


def sink_units(order, parent, sinks):
    below = {cell: collections.Counter() for cell in order}
    for cell in order:
        for sink in sinks.get(cell, []):
            below[cell][unit_of(sink) or "(top)"] += 1
    for cell in reversed(order):
        if parent[cell] is not None:
            below[parent[cell]].update(below[cell])
    return below


# Combinational cells without a hierarchical name go with the unit that
# most of their loads belong to.

def combinational_units(netlist, clock_cells, below):
    assigned = {cell: below[cell].most_common(1)[0][0] for cell in clock_cells if below[cell]}
    for name in netlist.cells:
        unit = unit_of(name)
        if unit and name not in clock_cells:
            assigned[name] = unit
    for name in netlist.cells:
        if name in assigned:
            continue
        stack, visiting = [name], set()
        while stack:
            cell = stack[-1]
            if cell in assigned:
                stack.pop()
                continue
            pending = []
            votes = collections.Counter()
            for net in netlist.outputs(cell):
                for load, _ in netlist.loads.get(net, []):
                    if load in assigned:
                        votes[assigned[load]] += 1
                    elif load in visiting:
                        continue
                    else:
                        pending.append(load)
                if re.sub(r"\[\d+\]$", "", net) in netlist.ports:
                    votes["(ports)"] += 1
            if pending and cell not in visiting:
                visiting.add(cell)
                stack.extend(pending)
                continue
            assigned[cell] = votes.most_common(1)[0][0] if votes else "(unloaded)"
            stack.pop()
    return assigned


def source_of(netlist, net):
    while net in netlist.driver and BUFFER.match(netlist.cells[netlist.driver[net]]):
        net = netlist.pins[netlist.driver[net]].get("A", net)
    return net


# Hold enables
# Synthesis merges most enable muxes into AOI and OAI cells, so the D cone
# is evaluated for up to three levels, shallowest first. A net is a hold
# enable if one value of it makes D equal Q whatever the other leaves of
# the cone are.

FUNCTIONS = {
    "inv": lambda p: not p["A"],
    "nand2": lambda p: not (p["A"] and p["B"]),
    "nand3": lambda p: not (p["A"] and p["B"] and p["C"]),
    "nand4": lambda p: not (p["A"] and p["B"] and p["C"] and p["D"]),
    "nor2": lambda p: not (p["A"] or p["B"]),
    "nor3": lambda p: not (p["A"] or p["B"] or p["C"]),
    "nor4": lambda p: not (p["A"] or p["B"] or p["C"] or p["D"]),
    "and2": lambda p: p["A"] and p["B"],
    "and3": lambda p: p["A"] and p["B"] and p["C"],
    "and4": lambda p: p["A"] and p["B"] and p["C"] and p["D"],
    "or2": lambda p: p["A"] or p["B"],
    "or3": lambda p: p["A"] or p["B"] or p["C"],
    "or4": lambda p: p["A"] or p["B"] or p["C"] or p["D"],
    "nor2b": lambda p: not (p["A"] or not p["B_N"]),
    "nand2b": lambda p: not (not p["A_N"] and p["B"]),
    "nand3b": lambda p: not (not p["A_N"] and p["B"] and p["C"]),
    "o21ai": lambda p: not ((p["A1"] or p["A2"]) and p["B1"]),
    "a21oi": lambda p: not ((p["A1"] and p["A2"]) or p["B1"]),
    "a21o": lambda p: (p["A1"] and p["A2"]) or p["B1"],
    "a22oi": lambda p: not ((p["A1"] and p["A2"]) or (p["B1"] and p["B2"])),
    "a221oi": lambda p: not ((p["A1"] and p["A2"]) or (p["B1"] and p["B2"]) or p["C1"]),
    "xor2": lambda p: p["A"] != p["B"],
    "xnor2": lambda p: p["A"] == p["B"],
    "mux2": lambda p: p["A1"] if p["S"] else p["A0"],
}


def function_of(netlist, name):
    found = re.match(r"^sg13g2_([a-z0-9]+?)_\d+$", netlist.cells[name])
    return FUNCTIONS.get(found.group(1)) if found else None


def cone(netlist, net, depth, own):
    net = source_of(netlist, net)
    driver = netlist.driver.get(net)
    if net == own or depth == 0 or driver is None or function_of(netlist, driver) is None:
        return ("leaf", net)
    inputs = {pin: cone(netlist, value, depth - 1, own)
              for pin, value in netlist.pins[driver].items() if not is_output(netlist.cells[driver], pin)}
    return ("cell", function_of(netlist, driver), inputs)


def leaves(tree, found):
    if tree[0] == "leaf":
        found.add(tree[1])
    else:
        for branch in tree[2].values():
            leaves(branch, found)
    return found


def evaluate(tree, values):
    if tree[0] == "leaf":
        return values[tree[1]]
    return tree[1]({pin: evaluate(branch, values) for pin, branch in tree[2].items()})


def hold_enable(netlist, register):
    for depth in (1, 2, 3):
        found = hold_enable_within(netlist, register, depth)
        if found:
            return found
    return None


def hold_enable_within(netlist, register, depth):
    own = source_of(netlist, netlist.pins[register]["Q"])
    tree = cone(netlist, netlist.pins[register].get("D", ""), depth, own)
    inputs = leaves(tree, set())
    if own not in inputs or len(inputs) > 10:
        return None
    others = sorted(inputs - {own})
    for enable in others:
        rest = [net for net in others if net != enable]
        for hold in (False, True):
            holds = True
            for bits in range(1 << (len(rest) + 1)):
                values = {net: bool(bits >> index & 1) for index, net in enumerate(rest)}
                values[own] = bool(bits >> len(rest) & 1)
                values[enable] = hold
                if evaluate(tree, values) != values[own]:
                    holds = False
                    break
            if holds:
                return enable, hold
    return None


def net_duty(netlist, activity, net):
    driver = netlist.driver.get(net)
    if driver is None:
        return activity.get(re.sub(r"\[(\d+)\]$", r"[\1]", net), (None, None))[1]
    for pin, value in netlist.pins[driver].items():
        if value == net and f"{driver}.{pin}" in activity:
            return activity[f"{driver}.{pin}"][1]
    return None


# Tables

def print_table(title, header, rows):
    print(f"\n{title}\n")
    print("| " + " | ".join(header) + " |")
    print("|" + "|".join(" --- " for _ in header) + "|")
    for row in rows:
        print("| " + " | ".join(str(value) for value in row) + " |")


def milliwatts(watts):
    return f"{watts * 1e3:.3f}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--instances", required=True, help="sign-off instances.tsv")
    parser.add_argument("--netlist", required=True, help="final Verilog netlist")
    parser.add_argument("--activity", help="sign-off activity.tcl of the workload")
    parser.add_argument("--rules", help="net and non-default rule, one pair a line")
    parser.add_argument("--clocks", default="clk_core,clk_ring")
    arguments = parser.parse_args()

    power = read_instances(arguments.instances)
    netlist = read_netlist(arguments.netlist)
    missing = [name for name in netlist.cells if name not in power]
    if missing:
        raise InputError(f"{arguments.instances}: {len(missing)} netlist instances have no power, first {missing[0]}")
    roots = arguments.clocks.split(",")
    for root in roots:
        if netlist.ports.get(root) != "input":
            raise InputError(f"{arguments.netlist}: no clock port {root}")

    order, parent, level, sinks = clock_network(netlist, roots)
    clock_cells = set(order)
    below = sink_units(order, parent, sinks)
    combinational = combinational_units(netlist, clock_cells, below)

    # Power by unit
    units = collections.defaultdict(lambda: collections.Counter())
    group = collections.Counter()
    for name, cell in netlist.cells.items():
        total = power[name][4]
        if name in clock_cells:
            group["clock network"] += total
            share = below[name]
            count = sum(share.values())
            for unit, sinks_in_unit in share.items():
                units[unit]["tree"] += total * sinks_in_unit / count
                if is_gate(netlist, name):
                    units[unit]["gates"] += sinks_in_unit / count
        elif is_register(netlist, name):
            group["sequential"] += total
            units[unit_of(name) or "(top)"]["registers"] += 1
            units[unit_of(name) or "(top)"]["register power"] += total
        elif is_macro(netlist, name):
            group["memories"] += total
            units[unit_of(name) or "(top)"]["memory"] += total
        else:
            group["combinational"] += total
            units[combinational[name]]["combinational"] += total

    rows = []
    for unit in sorted(units, key=lambda unit: -sum(units[unit][key] for key in ("tree", "register power", "memory", "combinational"))):
        values = units[unit]
        total = values["tree"] + values["register power"] + values["memory"] + values["combinational"]
        rows.append([unit, values["registers"], milliwatts(values["register power"]), milliwatts(values["tree"]),
                     round(values["gates"]), milliwatts(values["combinational"]), milliwatts(values["memory"]),
                     milliwatts(total)])
    rows.append(["total", sum(units[unit]["registers"] for unit in units),
                 milliwatts(group["sequential"]), milliwatts(group["clock network"]),
                 len([cell for cell in order if is_gate(netlist, cell)]),
                 milliwatts(group["combinational"]), milliwatts(group["memories"]), milliwatts(sum(group.values()))])
    print_table("Power by unit (mW); tree and gates are charged by the registers each cell clocks",
                ["unit", "registers", "register", "clock tree", "clock gates", "combinational", "memory", "total"], rows)

    # Clock tree by level, size and fanout
    by_level = collections.defaultdict(collections.Counter)
    by_cell = collections.defaultdict(collections.Counter)
    for cell in order:
        master = netlist.cells[cell]
        total = power[cell][4]
        by_level[level[cell]]["cells"] += 1
        by_level[level[cell]]["power"] += total
        by_level[level[cell]][master] += 1
        loads = sum(len(netlist.loads.get(net, [])) for net in netlist.outputs(cell))
        kind = "clock delay (ECO)" if cell.startswith("clock_delay") else master
        by_cell[kind]["cells"] += 1
        by_cell[kind]["power"] += total
        by_cell[kind]["switching"] += power[cell][2]
        if loads == 1:
            by_cell[kind]["single"] += 1
            by_cell[kind]["single power"] += total
        by_cell[kind]["loads"] += loads
    masters = sorted({netlist.cells[cell] for cell in order})
    rows = []
    for depth in sorted(by_level):
        values = by_level[depth]
        rows.append([depth, values["cells"], milliwatts(values["power"]),
                     ", ".join(f"{values[master]} {master.replace('sg13g2_', '')}" for master in masters if values[master])])
    print_table("Clock network by level from the clock port (mW)", ["level", "cells", "power", "cells by type"], rows)
    rows = []
    for kind in sorted(by_cell, key=lambda kind: -by_cell[kind]["power"]):
        values = by_cell[kind]
        rows.append([kind, values["cells"], milliwatts(values["power"]), milliwatts(values["switching"]),
                     f"{values['loads'] / values['cells']:.1f}", values["single"], milliwatts(values["single power"])])
    print_table("Clock network by cell (mW)",
                ["cell", "count", "power", "switching", "mean fanout", "single fanout", "single-fanout power"], rows)

    if arguments.rules:
        rules = read_rules(arguments.rules)
        rows = collections.defaultdict(collections.Counter)
        for cell in order:
            for net in netlist.outputs(cell):
                if net in rules:
                    rows[rules[net]]["nets"] += 1
                    rows[rules[net]]["switching"] += power[cell][2]
                    rows[rules[net]]["power"] += power[cell][4]
        print_table("Clock nets on a non-default rule, power of their drivers (mW)",
                    ["rule", "nets", "switching", "driver total"],
                    [[rule, values["nets"], milliwatts(values["switching"]), milliwatts(values["power"])]
                     for rule, values in sorted(rows.items())])

    if arguments.activity:
        report_activity(arguments, netlist, power, order, parent, sinks)


# Registers clocked without a change of data
# A flop's internal energy for a clock edge that leaves Q alone is taken
# from flops that never toggle in the workload, one figure a cell type.

def report_activity(arguments, netlist, power, order, parent, sinks):
    activity = read_activity(arguments.activity)
    registers = [name for name in netlist.cells if is_register(netlist, name)]
    for name in registers:
        for pin in ("CLK", "Q"):
            if f"{name}.{pin}" not in activity:
                raise InputError(f"{arguments.activity}: no activity for {name}.{pin}")

    edge_energy = {}
    samples = collections.defaultdict(list)
    for name in registers:
        clock_rate, q_rate = activity[f"{name}.CLK"][0], activity[f"{name}.Q"][0]
        if clock_rate > 0 and q_rate == 0:
            samples[netlist.cells[name]].append(power[name][1] / (clock_rate / 2))
    for master, values in samples.items():
        values.sort()
        edge_energy[master] = values[len(values) // 2]
    gate_energy = sorted(power[cell][1] / (activity[f"{cell}.CLK"][0] / 2)
                         for cell in order if is_gate(netlist, cell) and activity.get(f"{cell}.CLK", (0, 0))[0] > 0)
    gate_energy = gate_energy[len(gate_energy) // 2]

    gated = {}
    for cell in order:
        above, kinds = cell, set()
        while above is not None:
            if is_gate(netlist, above):
                kinds.add("divided" if above.startswith("u_clock.") else "enable")
            above = parent[above]
        for sink in sinks.get(cell, []):
            gated[sink] = kinds

    units = collections.defaultdict(collections.Counter)
    groups = collections.defaultdict(list)
    for name in registers:
        unit = unit_of(name) or "(top)"
        edges = activity[f"{name}.CLK"][0] / 2
        toggles = min(activity[f"{name}.Q"][0], edges)
        energy = edge_energy.get(netlist.cells[name], 0.0)
        values = units[unit]
        values["registers"] += 1
        values["edges"] += edges
        values["idle edges"] += edges - toggles
        values["upper"] += min(energy * (edges - toggles), power[name][1])
        values["power"] += power[name][4]
        for kind in gated.get(name, ()):
            values[kind] += 1
        enable = hold_enable(netlist, name)
        if enable:
            values["feedback"] += 1
            groups[enable].append((name, edges, energy))

    # An enable group must have eight registers or more and be on in fewer
    # than half of the time. Its saving is net of one new gate at the
    # group's clock rate.
    for (net, hold), members in groups.items():
        duty = net_duty(netlist, activity, net)
        if len(members) < 8 or duty is None:
            continue
        enabled = duty if not hold else 1 - duty
        if enabled >= 0.5:
            continue
        unit = unit_of(members[0][0]) or "(top)"
        units[unit]["new gates"] += 1
        units[unit]["realistic"] -= gate_energy * max(member[1] for member in members)
        for name, edges, energy in members:
            units[unit_of(name) or "(top)"]["realistic registers"] += 1
            units[unit_of(name) or "(top)"]["realistic"] += min(energy * edges * (1 - enabled), power[name][1])

    rows = []
    for unit in sorted(units, key=lambda unit: -units[unit]["upper"]):
        values = units[unit]
        idle = values["idle edges"] / values["edges"] if values["edges"] else 0.0
        rows.append([unit, values["registers"], milliwatts(values["power"]), f"{100 * idle:.1f}",
                     values["divided"], values["enable"], values["feedback"],
                     milliwatts(values["upper"]), values["realistic registers"], values["new gates"],
                     milliwatts(values["realistic"])])
    total = collections.Counter()
    for values in units.values():
        total.update(values)
    rows.append(["total", total["registers"], milliwatts(total["power"]),
                 f"{100 * total['idle edges'] / total['edges']:.1f}", total["divided"], total["enable"],
                 total["feedback"], milliwatts(total["upper"]), total["realistic registers"], total["new gates"],
                 milliwatts(total["realistic"])])
    print_table("Register clock edges without a change of Q, and what gating could save (mW)",
                ["unit", "registers", "register power", "idle edges %", "on divided clock", "behind enable gate",
                 "hold enable", "upper bound", "in enable groups", "new gates", "realistic"], rows)
    print("\nEnergy of a clock edge without a change of Q (fJ): " +
          ", ".join(f"{master} {energy * 1e15:.1f}" for master, energy in sorted(edge_energy.items())) +
          f"; a clock gate's own edge {gate_energy * 1e15:.1f}")


if __name__ == "__main__":
    try:
        main()
    except (InputError, OSError) as error:
        print(f"power_by_unit: {error}", file=sys.stderr)
        sys.exit(1)

#!/usr/bin/env python3
import argparse
import json
import os
import re
import sys
from collections import Counter, defaultdict

PREFIX = "sky130_fd_sc_hd__"
FIGURES = [
    ("total", "power_mw"),
    ("internal", "internal_power_mw"),
    ("switching", "switching_power_mw"),
    ("leakage", "leakage_power_mw"),
    ("clock", "clock_power_mw"),
    ("sequential", "sequential_power_mw"),
    ("combinational", "combinational_power_mw"),
    ("macro", "macro_power_mw"),
]
DUTY_BINS = [(0.00, 0.01, "<1%"), (0.01, 0.03, "1-3%"), (0.03, 0.10, "3-10%"), (0.10, 0.30, "10-30%"),
             (0.30, 1.0000001, "30-100%")]
LOW_DUTY = 0.10
TREE_KIND = re.compile(r"^(clk)?(buf|inv|invlp|bufinv|dlybuf\w*|dlygate\w*|dlymetal\w*)_\d+$|^s?dlclkp_\d+$")
REGIONAL_GATE = re.compile(r"^u_clock_control\..*u_gate_(\w+)\.u_cell$")
PHYSICAL_KIND = re.compile(r"^(fill|tapvpwrvgnd|decap)_\d+$")


class InputError(Exception):
    pass


def need(path):
    if not os.path.isfile(path):
        raise InputError(f"missing file {path}")
    return path


def kind_of(cell):
    return cell[len(PREFIX):] if cell.startswith(PREFIX) else cell


# INPUT FILES

def read_report(path):
    with open(need(path)) as handle:
        figures = json.load(handle).get("figures")
    if not isinstance(figures, dict):
        raise InputError(f"{path}: no figures section")
    for _, key in FIGURES:
        if not isinstance(figures.get(key), (int, float)):
            raise InputError(f"{path}: figure {key} missing")
    return figures


def read_instances(path):
    instances = {}
    with open(need(path)) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            raise InputError(f"{path}: unexpected header {header}")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            try:
                if len(fields) != 6:
                    raise ValueError
                values = tuple(float(field) for field in fields[2:])
            except ValueError:
                raise InputError(f"{path}:{number}: cannot parse {line.strip()[:100]!r}")
            if fields[0] in instances:
                raise InputError(f"{path}:{number}: {fields[0]} listed twice")
            instances[fields[0]] = (fields[1],) + values
    if not instances:
        raise InputError(f"{path}: no instances")
    return instances


def read_activity(path):
    pattern = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
    activity = {}
    applied = False
    with open(need(path)) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            # The file ends with the loop that applies the values. Its presence shows that the file was
            # written out in full, so it must be there and nothing may follow it.
            if line.startswith("foreach {objects setter}"):
                applied = True
                tail = handle.read()
                if tail.count("\n") != 5 or not tail.rstrip().endswith("}"):
                    raise InputError(f"{path}:{number}: unexpected end after the applying loop")
                break
            match = pattern.match(line)
            try:
                if not match:
                    raise ValueError
                activity[match.group(1).replace("\\", "")] = (float(match.group(2)), float(match.group(3)))
            except ValueError:
                raise InputError(f"{path}:{number}: cannot parse {line[:100]!r}")
    if not applied:
        raise InputError(f"{path}: no applying loop at the end, the file is cut short")
    return activity


def read_clocks(path):
    clocks = {}
    with open(need(path)) as handle:
        for line in handle:
            match = re.match(r"create_clock -name (\S+) -period (\S+) \[get_ports \{(\S+)\}\]", line)
            if match:
                clocks[match.group(3)] = 1e9 / float(match.group(2))
    if not clocks:
        raise InputError(f"{path}: no create_clock on a port")
    return clocks


def read_liberty(path):
    directions = defaultdict(dict)
    energies = defaultdict(list)
    cell = pin = when = None
    in_power = False
    units = {}
    with open(need(path)) as handle:
        for line in handle:
            match = re.match(r'\s*(cell|pin|bus)\s*\(\s*"?([^")]+)"?\s*\)', line)
            if match:
                if match.group(1) == "cell":
                    cell, pin = match.group(2), None
                elif match.group(1) == "bus" or pin is None or not match.group(2).startswith(pin + "["):
                    pin = match.group(2)
                in_power, when = False, None
                continue
            if re.match(r"\s*(internal_power|timing)\s*\(", line):
                in_power, when = line.strip().startswith("internal_power"), None
                continue
            match = re.match(r'\s*direction\s*:\s*"?(\w+)"?', line)
            if match and cell and pin:
                directions[cell][pin] = match.group(1)
                continue
            match = re.match(r'\s*when\s*:\s*"([^"]*)"', line)
            if match:
                when = match.group(1)
                continue
            match = re.match(r'\s*values\s*\(\s*"([-0-9.e+]+)"\s*\)\s*;', line)
            if match and in_power and when is not None:
                energies[(cell, pin)].append((when, float(match.group(1))))
                continue
            match = re.match(r'\s*(voltage_unit|capacitive_load_unit)\s*[:(]\s*"?([0-9.]+)\s*,?\s*"?(\w+)"?', line)
            if match:
                units[match.group(1)] = (float(match.group(2)), match.group(3).lower())
    if not directions:
        raise InputError(f"{path}: no cell with pins")
    return directions, energies, units


def read_netlist(path):
    with open(need(path)) as handle:
        text = handle.read()
    header = re.match(r"\s*module\s+(\w+)\s*\((.*?)\);", text, re.S)
    if not header:
        raise InputError(f"{path}: no module header")
    body = text[header.end():]
    end = body.rfind("endmodule")
    if end < 0:
        raise InputError(f"{path}: no endmodule, the file is cut short")
    ports = {}
    instances = {}
    nets = defaultdict(list)
    connection = re.compile(r"\.(\w+)\s*\(((?:\\\S+\s|[^()\\])*)\)")
    for statement in body[:end].split(";"):
        statement = statement.strip()
        if not statement or statement.startswith("wire "):
            continue
        match = re.match(r"(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)$", statement)
        if match:
            if match.group(2) is None:
                ports[match.group(4)] = match.group(1)
            else:
                low, high = sorted((int(match.group(2)), int(match.group(3))))
                for bit in range(low, high + 1):
                    ports[f"{match.group(4)}[{bit}]"] = match.group(1)
            continue
        match = re.match(r"(\S+)\s+(\\\S+|[\w$\[\]]+)\s*\((.*)\)$", statement, re.S)
        if not match:
            raise InputError(f"{path}: cannot parse statement {statement[:100]!r}")
        cell, name = match.group(1), match.group(2).lstrip("\\")
        pins = {}
        for pin, inner in connection.findall(match.group(3)):
            pins[pin] = [net.lstrip("\\") for net in re.findall(r"\\\S+|[^\s,{}]+", inner)]
            for net in pins[pin]:
                nets[net].append((name, pin))
        if name in instances:
            raise InputError(f"{path}: instance {name} declared twice")
        instances[name] = (cell, pins)
    return ports, instances, nets


# CLOCK TREE

def trace_clocks(clocks, instances, nets, directions):
    tree = {}
    leaves = []
    for port in clocks:
        if port not in nets:
            raise InputError(f"clock port {port} drives nothing in the netlist")
        frontier = [(port, 0, "trunk")]
        while frontier:
            net, level, branch = frontier.pop()
            for name, pin in nets[net]:
                cell, pins = instances[name]
                kind = kind_of(cell)
                clock_input = "CLK" if "lclkp" in kind else "A"
                if TREE_KIND.match(kind) and pin == clock_input:
                    if name in tree:
                        raise InputError(f"clock tree cell {name} is reached twice")
                    gate = REGIONAL_GATE.match(name)
                    below = gate.group(1) if gate else branch
                    outputs = [p for p, d in directions.get(cell, {}).items() if d == "output"]
                    if len(outputs) != 1:
                        raise InputError(f"no single output pin known for {cell}")
                    tree[name] = (port, level + 1, below, pins.get(outputs[0], []))
                    for out in tree[name][3]:
                        frontier.append((out, level + 1, below))
                elif directions.get(cell, {}).get(pin) != "output":
                    leaves.append((port, level, branch, name, pin, net))
    return tree, leaves


def leaf_kind(cell, pin):
    kind = kind_of(cell)
    if cell.startswith("sky130_sram_") and pin.startswith("clk"):
        return "sram"
    if pin in ("CLK", "CLK_N") and re.match(r"^s?e?df", kind):
        return "register"
    return "other"


# UNITS

def unit_of_name(name):
    if name.startswith("spare_"):
        return "spare cells"
    if re.match(r"^eco\d+_", name):
        return "ECO cells"
    if "." in name:
        return name.split(".")[0]
    return None


def assign_units(power, instances, nets, ports, directions, tree):
    units = {}
    home = {}
    for name, row in power.items():
        kind = kind_of(row[0])
        if name in tree:
            units[name] = "clock tree"
        elif kind.startswith("fill"):
            units[name] = "fillers"
        elif kind.startswith("tapvpwrvgnd"):
            units[name] = "taps"
        elif kind.startswith("decap"):
            units[name] = "decaps"
        elif unit_of_name(name):
            units[name] = unit_of_name(name)
        elif kind.startswith("diode"):
            units[name] = "antenna diodes"
        if "." in name:
            home[name] = name.split(".")[0]

    # Cells the synthesis or the layout named without a hierarchy are charged to the unit their
    # outputs drive most, working forward until no more cells settle.
    loads = {}
    for name in power:
        if name in units:
            continue
        cell, pins = instances[name]
        sinks = []
        for pin, connected in pins.items():
            if directions.get(cell, {}).get(pin) != "output":
                continue
            for net in connected:
                sinks += [load for load, _ in nets[net] if load != name]
                if ports.get(net) == "output":
                    sinks.append(None)
        loads[name] = sinks
    charged = {}
    while True:
        settled = {}
        for name, sinks in loads.items():
            if name in charged:
                continue
            votes = Counter("ports" if load is None else home.get(load) or charged.get(load)
                            for load in sinks)
            votes.pop(None, None)
            if votes:
                settled[name] = sorted(votes.items(), key=lambda item: (-item[1], item[0]))[0][0]
        if not settled:
            break
        charged.update(settled)
        home.update(settled)
    for name in loads:
        units[name] = charged.get(name, "no unit reached")
    return units, set(charged)


# ONE RUN

def analyse(folder, cell_directions):
    report = read_report(os.path.join(folder, "report.json"))
    power = read_instances(os.path.join(folder, "power", "instances.tsv"))
    activity = read_activity(os.path.join(folder, "activity", "activity.tcl"))
    clocks = read_clocks(os.path.join(folder, "power", "mode.sdc"))
    ports, instances, nets = read_netlist(os.path.join(folder, "layout", "final.v"))
    directions = dict(cell_directions)
    sram_lib = os.path.join(folder, "power", "macro0.lib")
    sram_directions, sram_energies, sram_units = read_liberty(sram_lib)
    directions.update(sram_directions)

    # NETLIST AGAINST THE POWER TABLE
    for name, (cell, _) in instances.items():
        if name not in power:
            raise InputError(f"{name} is in the netlist but has no power")
        if power[name][0] != cell:
            raise InputError(f"{name} is {cell} in the netlist but {power[name][0]} in the power table")
    for name, row in power.items():
        if name not in instances and not PHYSICAL_KIND.match(kind_of(row[0])):
            raise InputError(f"{name} ({row[0]}) has power but is not in the netlist")
        if name in instances and row[0] not in directions:
            raise InputError(f"cell {row[0]} of {name} is in no Liberty")
    result = {"report": report}

    # GROUPS
    sram_names = [name for name, row in power.items() if row[0].startswith("sky130_sram_")]
    sram_own = sum(power[name][4] for name in sram_names) * 1e3
    allowance = report["macro_power_mw"] - sram_own
    unaccounted = report["power_mw"] - sum(row[4] for row in power.values()) * 1e3 - allowance
    if abs(unaccounted) > 0.01:
        raise InputError(f"{folder}: report total and instance table differ by {unaccounted:.3f} mW "
                         "beyond the SRAM allowance")
    groups = {label: report[key] for label, key in FIGURES}
    groups["SRAM own Liberty power"] = sram_own
    groups[f"SRAM allowance ({len(sram_names)} SRAMs)"] = allowance
    result["groups"] = groups
    result["allowance"] = allowance / len(sram_names)

    # CLOCK TREE
    tree, leaves = trace_clocks(clocks, instances, nets, directions)

    # UNITS
    units, charged = assign_units(power, instances, nets, ports, directions, tree)
    by_unit = defaultdict(lambda: [0, 0.0, 0])
    for name, row in power.items():
        entry = by_unit[units[name]]
        entry[0] += 1
        entry[1] += row[4] * 1e3
        entry[2] += name in charged
    result["units"] = {unit: tuple(entry) for unit, entry in by_unit.items()}

    # CELL KINDS
    by_kind = defaultdict(lambda: [0, 0.0])
    for row in power.values():
        by_kind[kind_of(row[0])][0] += 1
        by_kind[kind_of(row[0])][1] += row[4] * 1e3
    result["kinds"] = {kind: tuple(entry) for kind, entry in by_kind.items()}

    # ENABLE FLOPS
    flops = []
    for name, row in power.items():
        if not kind_of(row[0]).startswith("sedfxtp_"):
            continue
        enable = activity.get(f"{name}.DE")
        if enable is None:
            raise InputError(f"enable flop {name} has no activity on DE")
        group = re.sub(r"\$_\w+$", "", re.sub(r"\[\d+\]", "[]", name))
        unit = name.split(".")[0] if "." in name else units[name]
        flops.append((name, unit, group, enable[1], row[4] * 1e3))
    bins = {}
    for low, high, label in DUTY_BINS:
        chosen = [flop for flop in flops if low <= flop[3] < high]
        bins[label] = (len(chosen), sum(flop[4] for flop in chosen))
    if sum(count for count, _ in bins.values()) != len(flops):
        raise InputError("an enable duty lies outside 0 to 1")
    result["bins"] = bins
    for field, table in ((1, "low_units"), (2, "low_groups")):
        collected = defaultdict(list)
        for flop in flops:
            if flop[3] < LOW_DUTY:
                collected[flop[field]].append(flop)
        rows = {}
        for key, members in collected.items():
            total = sum(flop[4] for flop in members)
            duty = sum(flop[3] for flop in members) / len(members)
            rows[key] = (len(members), total, f"{duty:.1%}", total * (1 - duty))
        result[table] = rows

    # CLOCK TREE BY LEVEL AND BRANCH
    leaf_nets = {leaf[5] for leaf in leaves}
    leaf_cells = {name for name, entry in tree.items() if leaf_nets.intersection(entry[3])}
    levels = defaultdict(lambda: [0, 0.0])
    branches = defaultdict(lambda: [0, 0.0, 0, 0.0, 0, 0, 0])
    for name, (port, level, branch, _) in tree.items():
        levels[(port, level)][0] += 1
        levels[(port, level)][1] += power[name][4] * 1e3
        if port == "pclk":
            branches[branch][0] += 1
            branches[branch][1] += power[name][4] * 1e3
            if name in leaf_cells:
                branches[branch][2] += 1
                branches[branch][3] += power[name][4] * 1e3
    sinks = defaultdict(Counter)
    sram_clock = {}
    for port, level, branch, name, pin, net in leaves:
        kind = leaf_kind(instances[name][0], pin)
        sinks[port][kind] += 1
        if port == "pclk":
            column = {"register": 4, "sram": 5}.get(kind, 6)
            branches[branch][column] += 1
        if kind == "sram":
            sram_clock[(name, pin)] = (port, branch, net)
    result["levels"] = {key: tuple(entry) for key, entry in levels.items()}
    result["branches"] = {key: tuple(entry) for key, entry in branches.items()}
    result["domains"] = {}
    for port in clocks:
        cells = [name for name, entry in tree.items() if entry[0] == port]
        leaf = [name for name in cells if name in leaf_cells]
        result["domains"][port] = (clocks[port], len(cells), sum(power[name][4] for name in cells) * 1e3,
                                   len(leaf), sum(power[name][4] for name in leaf) * 1e3,
                                   sinks[port]["register"], sinks[port]["sram"], sinks[port]["other"])
    result["tree_mw"] = sum(power[name][4] for name in tree) * 1e3

    # SRAM PORTS
    cap_value, cap_unit = sram_units.get("capacitive_load_unit", (None, None))
    volt_value, volt_unit = sram_units.get("voltage_unit", (None, None))
    scale = {"ff": 1e-15, "pf": 1e-12, "nf": 1e-9}.get(cap_unit)
    if scale is None or volt_unit != "v":
        raise InputError(f"{sram_lib}: energy unit not understood ({cap_unit}, {volt_unit})")
    energy_unit = cap_value * scale * volt_value ** 2
    srams = {}
    for name in sorted(sram_names):
        cell = power[name][0]
        clock_pins = sorted(pin for (lib_cell, pin) in sram_energies if lib_cell == cell and pin.startswith("clk"))
        if not clock_pins:
            raise InputError(f"{sram_lib}: no clock pin energy for {cell}")
        view = 0.0
        for pin in clock_pins:
            entries = sram_energies[(cell, pin)]
            select = {re.search(r"csb\d", when).group(0) for when, _ in entries if re.search(r"csb\d", when)}
            if len(select) != 1:
                raise InputError(f"{sram_lib}: pin {pin} has no single chip select in its conditions")
            select = select.pop()
            idle = [value for when, value in entries if re.search(rf"(?<!!){select}\b", when)]
            if not idle:
                raise InputError(f"{sram_lib}: pin {pin} has no energy for a deselected edge")
            idle_energy = sum(idle) / len(idle) * energy_unit
            mean_energy = sum(value for _, value in entries) / len(entries) * energy_unit
            for key in (f"{name}.{pin}", f"{name}.{select}"):
                if key not in activity:
                    raise InputError(f"SRAM pin {key} has no activity")
            if (name, pin) not in sram_clock:
                raise InputError(f"SRAM pin {name}.{pin} is reached by no clock")
            port, branch, net = sram_clock[(name, pin)]
            transitions = activity[f"{name}.{pin}"][0]
            # A port cannot access on more cycles than its own clock has, so a gated port is held to those.
            accesses = (1 - activity[f"{name}.{select}"][1]) * clocks[port]
            label = port if port != "pclk" else f"pclk {branch}"
            if accesses > transitions / 2:
                accesses, label = transitions / 2, label + " (held)"
            idle_transitions = transitions - 2 * accesses
            pin_mw = transitions * mean_energy * 1e3
            view += pin_mw
            srams[(name, pin)] = (label, transitions / 1e6, accesses / 1e6,
                                  pin_mw, idle_transitions * idle_energy * 1e3, idle_energy)
        internal = power[name][1] * 1e3
        if abs(view - internal) > 0.01 * internal:
            raise InputError(f"{name}: clock edges give {view:.3f} mW, the power table {internal:.3f} mW internal")
    result["srams"] = srams
    result["sram_power"] = {name: power[name][4] * 1e3 for name in sram_names}
    return result


# REPORT

def table(out, title, key_headers, value_headers, rows_per_run, labels, order=None, limit=None, rest=None):
    keys = set()
    for rows in rows_per_run:
        keys.update(rows)
    keys = sorted(keys, key=order) if order else sorted(keys)
    shown = keys[:limit] if limit else keys
    header = list(key_headers)
    for label in labels:
        header += [f"{label} {value}" for value in value_headers]
    lines = []
    for key in shown:
        key = key if isinstance(key, tuple) else (key,)
        line = [str(part) for part in key]
        for rows in rows_per_run:
            values = rows.get(key if len(key) > 1 else key[0])
            line += [format_value(value) for value in values] if values else ["-"] * len(value_headers)
        lines.append(line)
    if rest and limit and len(keys) > limit:
        line = [rest] + [""] * (len(key_headers) - 1)
        for rows in rows_per_run:
            left = [rows[key] for key in keys[limit:] if key in rows]
            line += [format_value(sum(values[column] for values in left)) for column in range(len(value_headers))]
        lines.append(line)
    widths = [max(len(row[column]) for row in [header] + lines) for column in range(len(header))]
    out.write(f"\n{title}\n{'=' * len(title)}\n")
    for row in [header, ["-" * width for width in widths]] + lines:
        cells = [cell.ljust(width) if column < len(key_headers) else cell.rjust(width)
                 for column, (cell, width) in enumerate(zip(row, widths))]
        out.write("  ".join(cells).rstrip() + "\n")


def format_value(value):
    if isinstance(value, str):
        return value
    if isinstance(value, int):
        return f"{value:,}"
    if abs(value) >= 1e5:
        return f"{value:.4g}"
    return f"{value:.3f}"


def write_report(out, results, labels, folders):
    out.write("Power analysis of the sign-off runs (typical corner, the bench's workload activity)\n")
    for label, folder in zip(labels, folders):
        out.write(f"  {label}: {folder}\n")
    out.write("SRAM figures rest on the typical-only SRAM Liberty view and are estimates.\n")

    table(out, "Power by group (mW)", ["group"], ["mW"],
          [{key: (value,) for key, value in result["groups"].items()} for result in results], labels,
          order=lambda key: (([label for label, _ in FIGURES] + [key]).index(key), key))

    first = results[0]
    table(out, "Power by unit", ["unit"], ["cells", "mW", "by loads"],
          [result["units"] for result in results], labels,
          order=lambda key: -first["units"].get(key, (0, 0.0))[1])
    out.write("'by loads' counts cells without a hierarchical name, charged to the unit their outputs drive.\n"
              "An SRAM wrapper's row holds its macro's own view but not the allowance.\n")

    table(out, "Power by cell kind (top 30)", ["kind"], ["count", "mW"],
          [result["kinds"] for result in results], labels,
          order=lambda key: -max(result["kinds"].get(key, (0, 0.0))[1] for result in results),
          limit=30, rest="rest")

    table(out, "Enable flops by enable duty (static probability of DE)", ["duty"], ["count", "mW"],
          [result["bins"] for result in results], labels,
          order=lambda key: [label for _, _, label in DUTY_BINS].index(key))
    table(out, f"Enable flops under {LOW_DUTY:.0%} duty, by unit", ["unit"],
          ["count", "mW", "duty", "saving mW"], [result["low_units"] for result in results], labels,
          order=lambda key: -first["low_units"].get(key, (0, 0.0))[1])
    table(out, f"Enable flops under {LOW_DUTY:.0%} duty, by register group", ["group"],
          ["count", "mW", "duty", "saving mW"], [result["low_groups"] for result in results], labels,
          order=lambda key: -max(result["low_groups"].get(key, (0, 0.0))[1] for result in results))
    out.write("saving: the group's power times (1 - mean duty), if its clock stopped while the enable is low.\n")
    for label, result in zip(labels, results):
        rows = result["low_groups"].values()
        out.write(f"{label}: {sum(row[0] for row in rows):,} flops under {LOW_DUTY:.0%}, "
                  f"{sum(row[1] for row in rows):.3f} mW, saving {sum(row[3] for row in rows):.3f} mW\n")

    table(out, "Clock domains", ["port"],
          ["MHz", "cells", "mW", "leaf cells", "leaf mW", "registers", "SRAM pins", "other pins"],
          [{port: (entry[0] / 1e6,) + entry[1:] for port, entry in result["domains"].items()}
           for result in results], labels)
    for label, result in zip(labels, results):
        out.write(f"{label}: traced tree {result['tree_mw']:.3f} mW, report's clock group "
                  f"{result['report']['clock_power_mw']:.3f} mW\n")
    table(out, "Clock tree by domain and level (level 1 is driven by the port)", ["port", "level"],
          ["cells", "mW"], [result["levels"] for result in results], labels)
    table(out, "pclk tree by regional branch", ["branch"],
          ["cells", "mW", "leaf cells", "leaf mW", "registers", "SRAM pins", "other"],
          [result["branches"] for result in results], labels,
          order=lambda key: (key != "trunk", key))
    out.write("trunk: cells and pins above every regional gate; a gate counts in its own branch. "
              "Leaf cells drive register or SRAM clock pins.\n")

    table(out, "SRAM ports", ["instance", "port"],
          ["clock", "edges M/s", "accesses M/s", "view mW", "idle-edge mW"],
          [{key: entry[:5] for key, entry in result["srams"].items()} for result in results], labels)
    kinds = []
    for result in results:
        rows = defaultdict(lambda: [0, 0.0, 0.0])
        for (name, pin), entry in result["srams"].items():
            row = rows[(re.sub(r"_\d+\.u_macro$", "", name), pin)]
            row[0] += 1
            row[1] += entry[3]
            row[2] += entry[4]
        kinds.append({key: tuple(value) for key, value in rows.items()})
    table(out, "SRAM idle clock edges by port kind", ["SRAMs", "port"], ["count", "view mW", "idle-edge mW"],
          kinds, labels)
    energies = sorted({round(entry[5] * 1e12, 4) for result in results for entry in result["srams"].values()})
    out.write(f"accesses: the root clock's frequency times the chip select's active share, held to the port's "
              f"own cycles. idle-edge mW: edges beyond two per access at "
              f"{', '.join(f'{value:g}' for value in energies)} pJ each.\n")
    for label, result in zip(labels, results):
        out.write(f"{label}: idle SRAM clock edges {sum(entry[4] for entry in result['srams'].values()):.3f} mW\n")
    for label, result in zip(labels, results):
        out.write(f"{label}: sign-off adds {result['allowance']:.3f} mW to each SRAM's own view\n")


def main():
    parser = argparse.ArgumentParser(description="Power analysis of sign-off runs.")
    parser.add_argument("runs", nargs="+", metavar="LABEL=FOLDER", help="sign-off run folder and its column label")
    parser.add_argument("--output", required=True)
    parser.add_argument("--liberty", default=os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"),
                        "sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib"))
    arguments = parser.parse_args()
    labels, folders = [], []
    for run in arguments.runs:
        if "=" not in run:
            parser.error(f"{run} is not LABEL=FOLDER")
        label, folder = run.split("=", 1)
        labels.append(label)
        folders.append(folder)

    try:
        cell_directions, _, _ = read_liberty(arguments.liberty)
        results = [analyse(folder, cell_directions) for folder in folders]
    except (InputError, OSError, json.JSONDecodeError) as error:
        sys.exit(f"power analysis: {error}")
    os.makedirs(os.path.dirname(os.path.abspath(arguments.output)), exist_ok=True)
    with open(arguments.output, "w") as out:
        write_report(out, results, labels, folders)
    print(f"power analysis written to {arguments.output}")


if __name__ == "__main__":
    main()

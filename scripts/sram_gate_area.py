#!/usr/bin/env python3
import argparse
import os
import re
import sys

MACRO = "sky130_sram_2kbyte_1rw1r_32x512_8"
DEFAULT_PINS = ["clk0", "clk1", "csb0", "csb1", "web0", "wmask0", "addr0", "addr1", "din0"]
TRANSISTOR = re.compile(r"^sky130_fd_pr__\w*fet\w*$")
NUMBER = re.compile(r"^[0-9]*\.?[0-9]+(e[-+]?[0-9]+)?$")


class NetlistError(Exception):
    pass


def default_netlist():
    root = os.environ.get("PDK_ROOT", "/opt/pdk")
    return os.path.join(root, "sky130A", "libs.ref", "sky130_sram_macros", "spice", MACRO + ".spice")


# PARSING
def logical_lines(path):
    lines = []
    with open(path) as netlist:
        for number, raw in enumerate(netlist, 1):
            text = raw.rstrip("\n")
            if not text.strip() or text.lstrip().startswith("*"):
                continue
            if text.startswith("+"):
                if not lines:
                    raise NetlistError(f"line {number}: continuation with nothing before it")
                lines[-1] = (lines[-1][0], lines[-1][1] + " " + text[1:])
            else:
                lines.append((number, text))
    return lines


def read_subcircuits(path):
    subcircuits = {}
    current = None
    for number, text in logical_lines(path):
        tokens = text.lower().split()
        keyword = tokens[0]
        if keyword == ".subckt":
            if current is not None:
                raise NetlistError(f"line {number}: .subckt inside {current['name']}")
            ports = [token for token in tokens[2:] if "=" not in token]
            current = {"name": tokens[1], "ports": ports, "elements": []}
        elif keyword == ".ends":
            if current is None:
                raise NetlistError(f"line {number}: .ends outside a subcircuit")
            subcircuits[current["name"]] = current
            current = None
        elif keyword.startswith("."):
            continue
        elif current is None:
            raise NetlistError(f"line {number}: element outside a subcircuit")
        else:
            current["elements"].append((number, tokens))
    if current is not None:
        raise NetlistError(f"subcircuit {current['name']} has no .ends")
    return subcircuits


def split_instance(number, tokens):
    parameters = {}
    names = []
    for token in tokens[1:]:
        if "=" in token:
            key, value = token.split("=", 1)
            parameters[key] = value
        else:
            names.append(token)
    if len(names) < 2:
        raise NetlistError(f"line {number}: instance {tokens[0]} has no nodes")
    return names[:-1], names[-1], parameters


def dimension(number, parameters, key):
    value = parameters.get(key)
    if value is None or not NUMBER.match(value):
        raise NetlistError(f"line {number}: {key} is {value!r}, not a plain number in um")
    return float(value)


# GATE AREA
# The sum of m x W x L over the gates on the port's net, through every subcircuit it enters.
def port_area(subcircuits, name, port, memo):
    key = (name, port)
    if key in memo:
        return memo[key]
    total = 0.0
    for number, tokens in subcircuits[name]["elements"]:
        kind = tokens[0][0]
        if kind == "x":
            nodes, model, parameters = split_instance(number, tokens)
            if port not in nodes:
                continue
            if TRANSISTOR.match(model):
                if len(nodes) != 4:
                    raise NetlistError(f"line {number}: transistor with {len(nodes)} nodes")
                if nodes[1] != port:
                    continue
                multiplier = float(parameters.get("m", "1"))
                total += multiplier * dimension(number, parameters, "w") * dimension(number, parameters, "l")
                continue
            child = subcircuits.get(model)
            if child is None:
                raise NetlistError(f"line {number}: no subcircuit or transistor model named {model}")
            if len(child["ports"]) != len(nodes):
                raise NetlistError(f"line {number}: {len(nodes)} nodes for the {len(child['ports'])} ports of {model}")
            for index, node in enumerate(nodes):
                if node == port:
                    total += port_area(subcircuits, model, child["ports"][index], memo)
        elif kind == "m":
            raise NetlistError(f"line {number}: bare MOSFET {tokens[0]} is not handled")
        elif port in tokens[1:3]:
            raise NetlistError(f"line {number}: element {tokens[0]} on net {port} is not handled")
    memo[key] = total
    return total


def pin_class(pin):
    return re.sub(r"\[\d+\]$", "", pin)


def main():
    parser = argparse.ArgumentParser(description="Transistor gate area on the input pins of an SRAM macro, "
                                     "summed from its SPICE netlist down to the first devices.")
    parser.add_argument("--netlist", default=default_netlist())
    parser.add_argument("--macro", default=MACRO)
    parser.add_argument("pins", nargs="*", default=DEFAULT_PINS, help="pin classes, such as addr0 or clk0")
    arguments = parser.parse_args()

    try:
        subcircuits = read_subcircuits(arguments.netlist)
        top = subcircuits.get(arguments.macro.lower())
        if top is None:
            raise NetlistError(f"no subcircuit {arguments.macro} in {arguments.netlist}")
        memo = {}
        print(f"{'pin':8} {'bits':>4} {'gate area um2':>14}")
        for wanted in arguments.pins:
            areas = [port_area(subcircuits, top["name"], port, memo)
                     for port in top["ports"] if pin_class(port) == wanted.lower()]
            if not areas:
                raise NetlistError(f"{arguments.macro} has no pin {wanted}")
            if min(areas) <= 0.0:
                raise NetlistError(f"pin {wanted} reaches no transistor gate")
            if max(areas) - min(areas) > 1e-9:
                raise NetlistError(f"bits of {wanted} differ: {min(areas):.4f} to {max(areas):.4f} um2")
            print(f"{wanted:8} {len(areas):4d} {areas[0]:14.4f}")
    except (OSError, NetlistError) as error:
        print(f"error: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())

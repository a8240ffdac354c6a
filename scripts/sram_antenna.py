#!/usr/bin/env python3
"""Metal and cut areas inside an SRAM macro on the net of each input pin, from the macro's GDS.

The kit's LEF of the macro states none of the metal that the macro's own wiring joins to a
pin, so an antenna check of the top level counts only the top's wires on the pin's net and can
pass a net that the GDS fails. This script reads the macro's GDS, extracts its connectivity,
and for each input pin of the LEF given measures, on the pin's own layer and on each layer
above it that the macro reaches:

  * the top-face area and the side area (perimeter times the technology LEF's thickness) of
    the metal joined to the pin while that layer is etched, that is through that layer and the
    layers below it, and
  * the area of the cuts joined to the pin on each via layer above the pin's layer.

The sign-off's antenna check reads no partial metal areas of a macro, only its gate areas, so
the copy written states, as each input's ANTENNAGATEAREA, the gate area that leaves the top's
wires only the share of each rule that the macro's own metal does not already take, with a
tenth of the rule kept back for the difference between a checker's wire areas and the drawn
ones:

    effective = gate x (1 - 0.10) - max over layers of (own area on the layer / allowed ratio)

where the allowed ratio is the technology LEF's ratio with no diode. A check of the top's wires
against this area within the rule then keeps the pin's whole net, the macro's part included,
within 90% of it. With --partial the copy keeps the gate areas and states the macro's own metal
as ANTENNAPARTIALMETALAREA, ANTENNAPARTIALMETALSIDEAREA and ANTENNAPARTIALCUTAREA instead, for
a checker that adds those.

The script sums the transistor gate area and the source/drain diffusion on each pin's net, and
stops if that gate area differs from the LEF's ANTENNAGATEAREA by more than 2%, if a pin has no
gate, no ANTENNAGATEAREA, or a net that can't be found, if a layer that holds the macro's own
metal has no ratio in the technology LEF, or if that metal alone takes the whole rule.

    sram_antenna.py TECH.lef MACRO.gds MACRO_IN.lef MACRO_OUT.lef [--partial] [--report FILE]
"""
import argparse
import re
import sys

import klayout.db as db

# sky130 GDS layers (layer, datatype) of the drawn shapes.
GDS_LAYERS = {
    "diff": (65, 20), "poly": (66, 20), "licon": (66, 44), "li1": (67, 20), "mcon": (67, 44),
    "met1": (68, 20), "via": (68, 44), "met2": (69, 20), "via2": (69, 44),
    "met3": (70, 20), "via3": (70, 44), "met4": (71, 20), "via4": (71, 44), "met5": (72, 20),
}
# Conductors from the bottom up, each cut between the layers on either side of it.
STACK = ["li1", "mcon", "met1", "via", "met2", "via2", "met3", "via3", "met4", "via4", "met5"]
METALS = [name for name in STACK if not name.startswith(("mcon", "via"))]
GATE_TOLERANCE = 0.02
# The share of each rule kept back for the difference between a checker's wire areas and those
# drawn: on clk0 of the first layout the router's check and the sign-off's differ by 2%.
MEASURE_MARGIN = 0.10


class AntennaError(Exception):
    pass


def read_tech(tech_lef):
    """Each layer's thickness, and its allowed side-area (metal) or area (cut) ratio with no diode."""
    thickness = {}
    ratio = {}
    layer = None
    with open(tech_lef) as lef:
        for line in lef:
            words = line.replace("(", " ( ").replace(")", " ) ").split()
            if len(words) >= 2 and words[0] == "LAYER" and words[-1] != ";":
                layer = words[1]
            elif layer is None:
                continue
            elif words[:1] == ["THICKNESS"]:
                thickness[layer] = float(words[1])
            elif words[:1] in (["ANTENNASIDEAREARATIO"], ["ANTENNAAREARATIO"]) and layer not in ratio:
                ratio[layer] = float(words[1])
            elif words[:2] in (["ANTENNADIFFSIDEAREARATIO", "PWL"], ["ANTENNADIFFAREARATIO", "PWL"]):
                # The PWL's first point is the ratio allowed with no diode.
                if words[2:5] != ["(", "(", "0"]:
                    raise AntennaError(f"{tech_lef}: {layer}: a PWL that does not start at 0: {line.strip()}")
                ratio[layer] = float(words[5])
            elif words[:1] == ["END"] and len(words) == 2 and words[1] == layer:
                layer = None
    for metal in METALS:
        if metal not in thickness:
            raise AntennaError(f"{tech_lef}: no THICKNESS for {metal}")
    return thickness, ratio


def read_pins(lines):
    """Input pins with the index of their ANTENNAGATEAREA line, their area and first port shape."""
    pins = []
    pin = None
    for index, line in enumerate(lines):
        words = line.split()
        if words[:1] == ["PIN"]:
            pin = {"name": words[1], "input": False, "gate_line": None, "gate_area": None, "shape": None}
        elif pin is None:
            continue
        elif words[:2] == ["DIRECTION", "INPUT"]:
            pin["input"] = True
        elif words[:1] == ["ANTENNAGATEAREA"]:
            pin["gate_line"] = index
            pin["gate_area"] = float(words[1])
        elif words[:1] == ["LAYER"] and pin["shape"] is None:
            pin["layer"] = words[1]
        elif words[:1] == ["RECT"] and pin["shape"] is None:
            pin["shape"] = (pin["layer"], [float(value) for value in words[1:5]])
        elif words[:1] == ["END"] and len(words) == 2 and words[1] == pin["name"]:
            if pin["input"]:
                pins.append(pin)
            pin = None
    return pins


def extract(layout, top, highest):
    """Connectivity of the macro through the layers up to and including 'highest'."""
    l2n = db.LayoutToNetlist(db.RecursiveShapeIterator(layout, top, []))
    regions = {}
    for name, (layer, datatype) in GDS_LAYERS.items():
        regions[name] = l2n.make_layer(layout.layer(layer, datatype), name)
    source_drain = regions["diff"] - regions["poly"]
    gate = regions["diff"] & regions["poly"]
    l2n.register(source_drain, "source_drain")
    l2n.register(gate, "gate")
    used = STACK[:STACK.index(highest) + 1]
    for name in ["poly", "licon"] + used:
        l2n.connect(regions[name])
    l2n.connect(source_drain)
    l2n.connect(gate)
    l2n.connect(gate, regions["poly"])
    l2n.connect(source_drain, regions["licon"])
    l2n.connect(regions["poly"], regions["licon"])
    l2n.connect(regions["licon"], regions["li1"])
    for lower, upper in zip(used, used[1:]):
        l2n.connect(regions[lower], regions[upper])
    l2n.extract_netlist()
    return l2n, regions, gate, source_drain


def measure(layout, top, pins, thickness):
    highest_metal = METALS[-1]
    results = {pin["name"]: {"metal": {}, "cut": {}} for pin in pins}
    for layer in STACK[STACK.index("met1"):]:
        pin_layers = [pin for pin in pins if STACK.index(pin["shape"][0]) <= STACK.index(layer)]
        if not pin_layers:
            continue
        l2n, regions, gate, source_drain = extract(layout, top, layer)
        for pin in pin_layers:
            shape_layer, (x1, y1, x2, y2) = pin["shape"]
            net = l2n.probe_net(regions[shape_layer], db.DPoint((x1 + x2) / 2, (y1 + y2) / 2))
            if net is None:
                raise AntennaError(f"pin {pin['name']}: no net under its {shape_layer} shape")
            result = results[pin["name"]]
            if layer == shape_layer:
                result["gate"] = l2n.shapes_of_net(net, gate, True).area() * layout.dbu ** 2
                result["diff"] = l2n.shapes_of_net(net, source_drain, True).area() * layout.dbu ** 2
            shapes = l2n.shapes_of_net(net, regions[layer], True).merged()
            if shapes.is_empty():
                continue
            if layer in METALS:
                area = shapes.area() * layout.dbu ** 2
                side = shapes.perimeter() * layout.dbu * thickness[layer]
                result["metal"][layer] = (area, side)
            else:
                result["cut"][layer] = shapes.area() * layout.dbu ** 2
        del l2n
        if layer == highest_metal:
            break
    return results


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n\n")[0])
    parser.add_argument("tech_lef")
    parser.add_argument("gds")
    parser.add_argument("lef_in")
    parser.add_argument("lef_out")
    parser.add_argument("--partial", action="store_true",
                        help="keep the gate areas and state the macro's own metal as partial areas")
    parser.add_argument("--report", help="write a table of the figures of each pin")
    arguments = parser.parse_args()
    try:
        thickness, allowed = read_tech(arguments.tech_lef)
        with open(arguments.lef_in) as lef:
            lines = lef.readlines()
        macro = None
        for line in lines:
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
        pins = read_pins(lines)
        if macro is None or not pins:
            raise AntennaError(f"{arguments.lef_in}: no macro or no input pin")
        layout = db.Layout()
        layout.read(arguments.gds)
        top = layout.cell(macro)
        if top is None:
            raise AntennaError(f"{arguments.gds}: no cell {macro}")
        results = measure(layout, top, pins, thickness)
        inserts = {}
        report = ["pin layer gate_um2 diff_um2 met3_side_um2 met3_ratio met4_side_um2 met4_ratio "
                  "binding_layer own_share effective_gate_um2"]
        for pin in pins:
            name = pin["name"]
            result = results[name]
            if pin["gate_line"] is None:
                raise AntennaError(f"pin {name}: no ANTENNAGATEAREA in {arguments.lef_in}")
            gate = result.get("gate", 0.0)
            if gate <= 0:
                raise AntennaError(f"pin {name}: no transistor gate on its net in the GDS")
            if abs(gate - pin["gate_area"]) > GATE_TOLERANCE * pin["gate_area"]:
                raise AntennaError(f"pin {name}: gate area {gate:.4f} um2 in the GDS, "
                                   f"{pin['gate_area']} in the LEF")
            if not result["metal"]:
                raise AntennaError(f"pin {name}: no metal found on its own layer")
            # The largest share of a rule that the macro's own metal takes, in um2 of gate.
            shares = {}
            for layer, (area, side) in result["metal"].items():
                if layer not in allowed:
                    raise AntennaError(f"{arguments.tech_lef}: no antenna ratio for {layer}")
                shares[layer] = side / allowed[layer]
            for layer, area in result["cut"].items():
                if layer not in allowed:
                    raise AntennaError(f"{arguments.tech_lef}: no antenna ratio for {layer}")
                shares[layer] = area / allowed[layer]
            binding = max(shares, key=shares.get)
            effective = pin["gate_area"] * (1 - MEASURE_MARGIN) - shares[binding]
            if effective <= 0:
                raise AntennaError(f"pin {name}: the macro's own {binding} takes {shares[binding]:.4f} "
                                   f"um2 of its {pin['gate_area']} um2 of gate, the whole rule")
            indent = re.match(r"\s*", lines[pin["gate_line"]]).group(0)
            statements = []
            if result["diff"] > 0:
                statements.append(f"{indent}ANTENNADIFFAREA {result['diff']:.4f} ;\n")
            if arguments.partial:
                statements.insert(0, lines[pin["gate_line"]])
                for metal, (area, side) in result["metal"].items():
                    statements.append(f"{indent}ANTENNAPARTIALMETALAREA {area:.4f} LAYER {metal} ;\n")
                    statements.append(f"{indent}ANTENNAPARTIALMETALSIDEAREA {side:.4f} LAYER {metal} ;\n")
                for cut, area in result["cut"].items():
                    statements.append(f"{indent}ANTENNAPARTIALCUTAREA {area:.4f} LAYER {cut} ;\n")
            else:
                statements.insert(0, f"{indent}ANTENNAGATEAREA {effective:.4f} ;\n")
            inserts[pin["gate_line"]] = statements
            sides = []
            for metal in ("met3", "met4"):
                side = result["metal"].get(metal, (0.0, 0.0))[1]
                sides.append(f"{side:.2f} {side / gate:.1f}")
            report.append(f"{name} {pin['shape'][0]} {gate:.4f} {result['diff']:.4f} " + " ".join(sides)
                          + f" {binding} {shares[binding] / pin['gate_area']:.3f} {effective:.4f}")
        with open(arguments.lef_out, "w") as out:
            for index, line in enumerate(lines):
                out.writelines(inserts.get(index, [line]))
        if arguments.report:
            with open(arguments.report, "w") as out:
                out.write("\n".join(report) + "\n")
    except (AntennaError, OSError, RuntimeError) as error:
        print(f"sram_antenna.py: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())

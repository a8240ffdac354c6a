#!/usr/bin/env python3
"""Sites of the spare-cell clusters and tap points, from release 1.0's routed placement and
congestion map.

usage: spare_plan.py DEF CONGESTION_CSV OUT_TCL

Each unit region gets its planned number of clusters. The region's registers are cut into that
many parts along the longer side of their box, and each cluster goes to the point nearest the
median of its part where no gcell under the cluster or next to it is above 90% in the map.
Tap points go on a square grid, one in each grid square that holds registers, at the point
nearest the square's centre that meets the same rule.
"""
import csv
import re
import sys

FOOTPRINT = (50.0, 11.0)
TAP_FOOTPRINT = (12.0, 2.72)
TAP_PITCH = 150.0
TAP_REGISTERS = 5
TAP_SEARCH = 60
MARGIN = 12.0
LIMIT = 90.0
SEARCH = 300
STEP = 2.76

# REGIONS
# name, units whose registers define it, clusters
REGIONS = [
    ("west_south", ["u_capture", "u_decoder"], 1, lambda x, y: x < 140 and y < 980),
    ("west_north", ["u_capture", "u_decoder"], 1, lambda x, y: x < 140 and y >= 980),
    ("window", ["u_window_reader"], 3, None),
    ("write_path", ["u_gain_select", "u_accept_fifo"], 2, None),
    ("derandomizer", ["u_derandomizer"], 1, None),
    ("engine_0", ["u_engine_0"], 2, None),
    ("engine_1", ["u_engine_1"], 2, None),
    ("engine_2", ["g_engine_2"], 2, None),
    ("config", ["u_config", "u_config_fifo"], 2, None),
    ("packer", ["u_packer"], 2, None),
    ("link", ["u_fragment_fifo", "u_link_out"], 1, None),
]


def read_def(path):
    registers = {}
    macros = []
    units = 1000.0
    in_components = False
    for line in open(path):
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = float(line.split()[3])
        if line.startswith("DIEAREA"):
            numbers = [float(n) / units for n in re.findall(r"-?\d+", line)]
            die = (numbers[2], numbers[3])
        if line.startswith("COMPONENTS"):
            in_components = True
            continue
        if line.startswith("END COMPONENTS"):
            break
        if not in_components:
            continue
        match = re.match(r"\s*- (\S+) (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", line)
        if not match:
            continue
        name, master = match.group(1).replace("\\", ""), match.group(2)
        x, y = int(match.group(3)) / units, int(match.group(4)) / units
        if master.startswith("sky130_sram_"):
            macros.append((x, y))
        elif re.search(r"__s?e?df", master):
            unit = re.sub(r"\[.*", "", name.split(".")[0])
            registers.setdefault(unit, []).append((x, y))
    return registers, macros, die


def read_map(path):
    cells = {}
    size = None
    for row in csv.DictReader(open(path)):
        x0, y0, x1 = float(row["x0"]), float(row["y0"]), float(row["x1"])
        size = size or x1 - x0
        cells[(round(x0 / size), round(y0 / size))] = float(row["value (%)"])
    return cells, size


def median(values):
    values = sorted(values)
    return values[len(values) // 2]


def parts(points, count):
    if count == 1:
        return [points]
    xs = [p[0] for p in points]
    ys = [p[1] for p in points]
    axis = 0 if max(xs) - min(xs) >= max(ys) - min(ys) else 1
    points = sorted(points, key=lambda p: p[axis])
    size = (len(points) + count - 1) // count
    return [points[first:first + size] for first in range(0, len(points), size)]


def main():
    def_file, map_file, out_file = sys.argv[1:4]
    registers, macros, die = read_def(def_file)
    congestion, gcell = read_map(map_file)
    macro_size = (683.1, 416.54)

    def near_macro(x, y, size=FOOTPRINT):
        width, height = size
        for mx, my in macros:
            if (x + width / 2 > mx - MARGIN and x - width / 2 < mx + macro_size[0] + MARGIN
                    and y + height / 2 > my - MARGIN and y - height / 2 < my + macro_size[1] + MARGIN):
                return True
        return False

    def worst(x, y, size=FOOTPRINT):
        width, height = size
        gx0 = int((x - width / 2) / gcell) - 1
        gx1 = int((x + width / 2) / gcell) + 1
        gy0 = int((y - height / 2) / gcell) - 1
        gy1 = int((y + height / 2) / gcell) + 1
        return max(congestion.get((i, j), 100.0) for i in range(gx0, gx1 + 1) for j in range(gy0, gy1 + 1))

    rows = []
    for region, units, count, select in REGIONS:
        points = [p for unit in units for p in registers.get(unit, [])]
        if select:
            points = [p for p in points if select(*p)]
        if not points:
            sys.exit(f"spare_plan: no registers for region {region}")
        for index, part in enumerate(parts(points, count)):
            target = (median([p[0] for p in part]), median([p[1] for p in part]))
            best = None
            steps = int(SEARCH / STEP)
            for i in range(-steps, steps + 1):
                for j in range(-steps, steps + 1):
                    x, y = target[0] + i * STEP, target[1] + j * STEP
                    if not (30 + FOOTPRINT[0] / 2 < x < die[0] - 30 - FOOTPRINT[0] / 2):
                        continue
                    if not (30 + FOOTPRINT[1] / 2 < y < die[1] - 30 - FOOTPRINT[1] / 2):
                        continue
                    if near_macro(x, y):
                        continue
                    value = worst(x, y)
                    if value > LIMIT:
                        continue
                    distance = abs(x - target[0]) + abs(y - target[1])
                    if best is None or distance < best[0]:
                        best = (distance, x, y, value)
            if best is None:
                sys.exit(f"spare_plan: no site within {SEARCH} um for {region} part {index}")
            name = region if count == 1 else f"{region}_{index}"
            rows.append((name, best[1], best[2], len(part), target, best[3], best[0]))

    # TAP POINTS
    squares = {}
    for unit_points in registers.values():
        for x, y in unit_points:
            key = (int(x // TAP_PITCH), int(y // TAP_PITCH))
            squares[key] = squares.get(key, 0) + 1
    taps = []
    for key in sorted(squares, key=lambda k: (k[1], k[0])):
        if squares[key] < TAP_REGISTERS:
            continue
        target = ((key[0] + 0.5) * TAP_PITCH, (key[1] + 0.5) * TAP_PITCH)
        best = None
        steps = int(TAP_SEARCH / STEP)
        for i in range(-steps, steps + 1):
            for j in range(-steps, steps + 1):
                x, y = target[0] + i * STEP, target[1] + j * STEP
                if not (30 < x < die[0] - 30 and 30 < y < die[1] - 30):
                    continue
                if near_macro(x, y, TAP_FOOTPRINT):
                    continue
                if any(abs(x - row[1]) < FOOTPRINT[0] / 2 + 20 and abs(y - row[2]) < FOOTPRINT[1] / 2 + 8
                       for row in rows):
                    continue
                value = worst(x, y, TAP_FOOTPRINT)
                if value > LIMIT:
                    continue
                distance = abs(x - target[0]) + abs(y - target[1])
                if best is None or distance < best[0]:
                    best = (distance, x, y, value)
        if best is not None:
            taps.append((f"tap_{key[0]}_{key[1]}", best[1], best[2], squares[key], best[3]))

    with open(out_file, "w") as out:
        out.write("# Generated by scripts/spare_plan.py from release 1.0's routed placement and its congestion\n")
        out.write("# map (make spare-plan); do not edit by hand.\n")
        out.write("# Each entry: name, centre x and y in um from the die origin.\n")
        out.write("set spare_clusters {}\n")
        for name, x, y, size, target, value, distance in rows:
            out.write(f"# {size} registers around ({target[0]:.0f}, {target[1]:.0f}); worst gcell {value:.0f}%,"
                      f" {distance:.0f} um away\n")
            out.write(f"lappend spare_clusters {{{name} {x:.2f} {y:.2f}}}\n")
        out.write(f"# Tap points on a {TAP_PITCH:.0f} um grid: name, centre x and y, registers in the square,"
                  f" worst gcell in %.\n")
        out.write("set spare_taps {}\n")
        for name, x, y, size, value in taps:
            out.write(f"lappend spare_taps {{{name} {x:.2f} {y:.2f}}}  ;# {size} registers, {value:.0f}%\n")

if __name__ == "__main__":
    main()

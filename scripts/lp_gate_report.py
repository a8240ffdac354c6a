#!/usr/bin/env python3
import argparse
import csv
import os
import re
import sys

TOP = "conon_fex_tb.dut."
REGIONAL = "u_clock_control."
GATE_LINE = re.compile(r"^GATE (\S+)\.u_duty clock_edges=(\d+) open_edges=(\d+) pclk_enabled=(\d+) "
                       r"sclk_enabled=(\d+)$")
CLOCKS_LINE = re.compile(r"^CLOCKS pclk_edges=(\d+) sclk_edges=(\d+)$")


def read_plan(path, problems):
    rows = [line for line in open(path) if line.strip() and not line.startswith("#")]
    groups = []
    for row in csv.DictReader(rows):
        try:
            group = {
                "name": row["group"].strip(),
                "clock": row["clock"].strip(),
                "gates": int(row["gates"]),
                "planned": float(row["planned_duty"]),
                "pattern": re.compile(row["pattern"].strip()),
            }
        except (KeyError, TypeError, ValueError, re.error) as error:
            problems.append(f"plan line not read ({error}): {row}")
            continue
        if group["clock"] not in ("pclk", "sclk"):
            problems.append(f"plan group {group['name']}: clock {group['clock']} is neither pclk nor sclk")
            continue
        groups.append(group)
    if not groups:
        problems.append(f"no groups in {path}")
    return groups


def read_log(path, problems):
    gates = {}
    clocks = None
    for number, line in enumerate(open(path, errors="replace"), 1):
        line = line.rstrip("\n")
        if line.startswith("GATE"):
            match = GATE_LINE.match(line)
            if not match or not match.group(1).startswith(TOP):
                problems.append(f"log line {number} not read: {line}")
                continue
            name = match.group(1)[len(TOP):]
            if name in gates:
                problems.append(f"log line {number}: gate {name} seen twice")
            gates[name] = dict(zip(("clock_edges", "open_edges", "pclk", "sclk"),
                                   (int(value) for value in match.groups()[1:])))
        elif line.startswith("CLOCKS"):
            match = CLOCKS_LINE.match(line)
            if not match or clocks is not None:
                problems.append(f"log line {number} not read: {line}")
                continue
            clocks = {"pclk": int(match.group(1)), "sclk": int(match.group(2))}
    if not gates:
        problems.append(f"no GATE lines in {path}")
    if clocks is None or min(clocks.values()) == 0:
        problems.append(f"no clock edges in {path}")
    return gates, clocks


# FLOPS BEHIND EACH GATE
# From the layout's clock report: the local gates' table and the pclk domain's flop count.
def read_flops(path):
    flops = {}
    pclk_flops = None
    section = None
    for line in open(path):
        words = line.split()
        if line.startswith("Local gates"):
            section = "local"
        elif line.startswith("Domains"):
            section = "domains"
        elif not words:
            if section == "local" and flops:
                section = None
        elif section == "local" and len(words) == 12 and words[5].isdigit():
            flops[words[0].replace("\\", "")] = int(words[5])
        elif section == "domains" and words[0] == "pclk" and words[1].isdigit():
            pclk_flops = int(words[1])
    return flops, pclk_flops


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("log")
    parser.add_argument("plan")
    parser.add_argument("report")
    parser.add_argument("--flops", help="clock report of the layout, for the share of flop-clock edges removed")
    parser.add_argument("--factor", type=float, default=1.25)
    parser.add_argument("--margin", type=float, default=0.5)
    options = parser.parse_args()

    problems = []
    for path in (options.log, options.plan):
        if not os.path.isfile(path):
            sys.exit(f"gate report: FAIL, missing file {path}")
    groups = read_plan(options.plan, problems)
    gates, clocks = read_log(options.log, problems)

    # GATES BY GROUP
    rows = []
    members = {group["name"]: 0 for group in groups}
    for name in sorted(gates):
        if name.startswith(REGIONAL):
            continue
        matches = [group for group in groups if group["pattern"].fullmatch(name)]
        if len(matches) != 1:
            problems.append(f"gate {name} is matched by {len(matches)} groups")
            continue
        group = matches[0]
        members[group["name"]] += 1
        counts = gates[name]
        edges = clocks[group["clock"]] if clocks else 0
        enabled = counts[group["clock"]]
        duty = 100.0 * enabled / edges if edges else 0.0
        limit = options.factor * group["planned"] + options.margin
        if duty > limit:
            result = "FAIL, over the limit"
        elif enabled == 0 and group["planned"] > 0:
            result = "FAIL, never enabled"
        else:
            result = "pass"
        rows.append((name, group, duty, limit, result))
    for group in groups:
        if members[group["name"]] != group["gates"]:
            problems.append(f"group {group['name']}: {members[group['name']]} gates in the log, "
                            f"{group['gates']} in the plan file")

    # TABLE
    lines = [
        "Local clock gates at the workload: enable duty in percent of the root clock's cycles",
        f"Log {options.log}, plan {options.plan}",
        "Planned duties from the specification (Power, revision C's local gates), upper end of a range",
        f"Rule: a gate fails above {options.factor:g} x planned + {options.margin:g} points, "
        "or when its enable is never high",
        "",
        f"{'gate':60} {'group':26} {'clock':5} {'planned':>7} {'limit':>7} {'measured':>8}  result",
    ]
    for name, group, duty, limit, result in rows:
        lines.append(f"{name:60} {group['name']:26} {group['clock']:5} {group['planned']:7.2f} {limit:7.2f} "
                     f"{duty:8.2f}  {result}")
    failed = [row for row in rows if row[4] != "pass"]
    lines += ["", f"{len(rows)} local gates, {len(rows) - len(failed)} pass, {len(failed)} fail"]
    if clocks:
        lines.append(f"{clocks['pclk']} pclk and {clocks['sclk']} sclk edges")

    # EDGES REMOVED
    if options.flops and os.path.isfile(options.flops) and clocks:
        flops, pclk_flops = read_flops(options.flops)
        pclk_gates = [row[0] for row in rows if row[1]["clock"] == "pclk"]
        missing = [name for name in pclk_gates if name not in flops]
        if missing or not pclk_flops:
            lines.append(f"Flop-clock edges removed: not computed, {len(missing)} gates missing in {options.flops}")
        else:
            removed = sum(flops[name] * (gates[name]["clock_edges"] - gates[name]["open_edges"])
                          for name in pclk_gates)
            total = pclk_flops * clocks["pclk"]
            lines.append(f"pclk flop-clock edges removed by the local gates: {removed} of {total} "
                         f"({100.0 * removed / total:.1f}%), flop counts from {options.flops}")
    else:
        lines.append("Flop-clock edges removed: not computed, no clock report")

    lines += [""] + problems
    verdict = "PASS" if not problems and not failed and rows else "FAIL"
    lines.append(verdict)
    text = "\n".join(lines) + "\n"
    with open(options.report, "w") as report:
        report.write(text)
    print(text, end="")
    sys.exit(0 if verdict == "PASS" else 1)


if __name__ == "__main__":
    main()

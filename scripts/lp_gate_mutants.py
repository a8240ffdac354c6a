#!/usr/bin/env python3
import argparse
import json
import os
import re
import shlex
import shutil
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor

REGIONAL = "u_clock_control."
TOP = "conon_fex_tb.dut."
STARTED = re.compile(r"ns: test \w+, seed")
GATE_LINE = re.compile(r"^GATE " + re.escape(TOP) + r"(\S+)\.u_duty ")


class MutantError(Exception):
    pass


# EDITS
# A mutant holds one gate's enable at 0 or 1. The module that holds the gate gets a parameter
# HELD_GATE, set on the one instance that holds it, and the enable is replaced where HELD_GATE
# is set and the generate indices are the gate's own. Registers keep their own enables.
def matching_paren(text, start):
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "(":
            depth += 1
        elif text[index] == ")":
            depth -= 1
            if depth == 0:
                return index
    raise MutantError("unbalanced parentheses")


def module_file(copy, files, module):
    found = [path for path in files if re.search(r"^\s*module\s+" + module + r"\b",
                                                 open(os.path.join(copy, path)).read(), re.M)]
    if len(found) != 1:
        raise MutantError(f"module {module} is declared in {len(found)} files")
    return os.path.join(copy, found[0])


def set_parameter_on_instance(top_path, instance):
    text = open(top_path).read()
    found = list(re.finditer(r"\b" + re.escape(instance) + r"\s*\(", text))
    if len(found) != 1:
        raise MutantError(f"instance {instance} found {len(found)} times in {top_path}")
    position = found[0].start()
    start = text.rfind(";", 0, position) + 1
    statement = text[start:position]
    code = re.sub(r"//[^\n]*", "", statement)
    parameters = statement.find("#(")
    if parameters >= 0:
        module = re.findall(r"(\w+)\s*#\(", code)[-1]
        cut = start + parameters + 2
        text = text[:cut] + "\n    .HELD_GATE (1)," + text[cut:]
    else:
        module = re.findall(r"\w+", code)[-1]
        text = text[:position] + "#(.HELD_GATE (1)) " + text[position:]
    open(top_path, "w").write(text)
    return module


def hold_enable(path, module, scopes, gate, value):
    text = open(path).read()

    # PARAMETER
    header = re.search(r"\bmodule\s+" + module + r"\s*(#\s*\()?", text)
    if header.group(1):
        text = text[:header.end()] + "\n  parameter HELD_GATE = 0," + text[header.end():]
    else:
        text = text[:header.end()] + "#(\n  parameter HELD_GATE = 0\n) " + text[header.end():]

    # GENERATE INDICES
    conditions = []
    for scope in scopes:
        match = re.fullmatch(r"(\w+)\[(\d+)\]", scope)
        if not match:
            continue
        loop = re.search(r"for\s*\(\s*(\w+)\s*=[^)]*\)\s*begin\s*:\s*" + match.group(1) + r"\b", text)
        if not loop:
            raise MutantError(f"no generate loop {match.group(1)} in {path}")
        conditions.append(f"{loop.group(1)} == {match.group(2)}")
    condition = " && ".join(["HELD_GATE"] + conditions)

    # ENABLE
    found = list(re.finditer(r"\bfex_clock_gate\s+" + gate + r"\s*\(", text))
    if len(found) != 1:
        raise MutantError(f"gate {gate} found {len(found)} times in {path}")
    close = matching_paren(text, found[0].end() - 1)
    enable = re.compile(r"\.enable\s*\(").search(text, found[0].end(), close)
    if not enable:
        raise MutantError(f"gate {gate} has no enable in {path}")
    open_paren = enable.end() - 1
    end = matching_paren(text, open_paren)
    expression = text[open_paren + 1:end].strip()
    text = text[:open_paren + 1] + f"({condition}) ? 1'b{value} : ({expression})" + text[end:]
    open(path, "w").write(text)


def make_mutant(sources, files, top_file, copy, gate, value):
    shutil.rmtree(copy, ignore_errors=True)
    for path in files:
        os.makedirs(os.path.dirname(os.path.join(copy, path)), exist_ok=True)
        shutil.copy(os.path.join(sources, path), os.path.join(copy, path))
    parts = re.findall(r"\w+(?:\[\d+\])?", gate)
    first = next(index for index, part in enumerate(parts) if part.startswith("u_"))
    module = set_parameter_on_instance(os.path.join(copy, top_file), parts[first])
    hold_enable(module_file(copy, files, module), module, parts[first + 1:-1], parts[-1], value)
    with open(os.path.join(copy, "mutant.diff"), "w") as diff:
        for path in files:
            subprocess.run(["diff", "-u", os.path.join(sources, path), os.path.join(copy, path)], stdout=diff)


# RUNS
class Bench:
    def __init__(self, options):
        self.options = options
        design = json.load(open(options.design))
        self.files = design["files"]
        self.top_file = next(path for path in self.files if os.path.basename(path) == design["top"] + ".v")
        self.bench_files = [os.path.abspath(path) for path in design["bench"]["files"]]
        self.runs = design["bench"]["plusargs"]
        self.period = design["clocks"][0]["period_ns"]
        self.simulate = shlex.split(os.environ["SIMULATE"])

    def run(self, copy, plusargs, log, duty=False):
        extra = [os.path.abspath(self.options.duty), "--top", "gate_duty_clocks"] if duty else []
        command = (self.simulate + self.files + self.bench_files + extra + ["--top", "conon_fex_tb"]
                   + plusargs.split() + [f"+period_ns={self.period}"])
        with open(log, "w") as output:
            subprocess.run(command, cwd=copy, stdout=output, stderr=subprocess.STDOUT)
        text = open(log, errors="replace").read()
        if not STARTED.search(text):
            return "error"
        passed = re.search(r"^BENCH PASS", text, re.M) and not re.search(r"^BENCH FAIL", text, re.M)
        return "pass" if passed else "fail"

    # The run that fails first, or None when all pass; an error stops the lot.
    def first_failure(self, copy, first=None):
        order = sorted(self.runs, key=lambda run: run != first)
        for index, plusargs in enumerate(order, 1):
            log = os.path.join(copy, f"run{index}.log")
            result = self.run(copy, plusargs, log)
            if result != "pass":
                subprocess.run(["gzip", "-f", log])
                return plusargs if result == "fail" else f"error in {plusargs}"

            # Passing logs go, since 240 mutants would keep 10 GB of them.
            os.remove(log)
        return None

    def gate_report(self, copy):
        log = os.path.join(copy, "duty.log")
        result = self.run(copy, "+test=workload", log, duty=True)
        if result == "error":
            return result, None
        report = subprocess.run([sys.executable, self.options.report_script, log, self.options.plan,
                                 os.path.join(copy, "gate_report.txt")], capture_output=True, text=True)
        return result, report


ROW = re.compile(r"^(\S+) .* (pclk|sclk) +([\d.]+) +([\d.]+) +([\d.]+)  (pass|FAIL.*)$")


# Failing gates of a gate report, with their measured duty.
def failed_gates(report_text):
    rows = [ROW.match(line) for line in report_text.splitlines()]
    return {row.group(1): row.group(5) for row in rows if row and row.group(6) != "pass"}


def closed_mutant(bench, gate, copy):
    make_mutant(bench.options.sources, bench.files, bench.top_file, copy, gate, 0)
    failure = bench.first_failure(copy, "+test=workload")
    if failure is None:
        return "SURVIVED", True
    if failure.startswith("error"):
        return failure, True
    return failure, False


def open_mutant(bench, gate, copy):
    make_mutant(bench.options.sources, bench.files, bench.top_file, copy, gate, 1)
    result, report = bench.gate_report(copy)
    if result != "pass":
        return f"workload {result}", "not run", True
    os.remove(os.path.join(copy, "duty.log"))
    failure = bench.first_failure(copy, "+test=workload")
    bench_text = "12 runs pass" if failure is None else f"fails {failure}"
    failed = failed_gates(report.stdout)
    if report.returncode == 1 and list(failed) == [gate]:
        report_text = f"FAIL for this gate alone ({failed[gate]}%)"
    elif report.returncode == 0:
        report_text = "pass (SURVIVED)"
    else:
        report_text = f"FAIL, but for {len(failed)} gates ({', '.join(sorted(failed))[:60]})"
    bad = failure is not None or not report_text.startswith("FAIL for this gate")
    return bench_text, report_text, bad


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True)
    parser.add_argument("--sources", default=".")
    parser.add_argument("--plan", required=True)
    parser.add_argument("--duty", required=True)
    parser.add_argument("--report-script", default="scripts/lp_gate_report.py")
    parser.add_argument("--run", required=True)
    parser.add_argument("--jobs", type=int, default=8)
    parser.add_argument("--only", default="", help="regular expression of the gates to mutate")
    options = parser.parse_args()
    if "SIMULATE" not in os.environ:
        sys.exit("SIMULATE is not set")
    options.plan = os.path.abspath(options.plan)
    options.report_script = os.path.abspath(options.report_script)
    bench = Bench(options)

    # CLEAN COPY
    # Every run passes, the gate report passes, and its log names the gates.
    shutil.rmtree(options.run, ignore_errors=True)
    clean = os.path.join(options.run, "clean")
    for path in bench.files:
        os.makedirs(os.path.dirname(os.path.join(clean, path)), exist_ok=True)
        shutil.copy(os.path.join(options.sources, path), os.path.join(clean, path))
    failure = bench.first_failure(clean)
    result, report = bench.gate_report(clean)
    if failure is not None or result != "pass" or report.returncode != 0:
        sys.exit(f"without a mutant: run {failure}, workload {result}, gate report "
                 f"{'not run' if report is None else report.returncode}; see {clean}")
    gates = [match.group(1) for match in map(GATE_LINE.match, open(os.path.join(clean, "duty.log")))
             if match and not match.group(1).startswith(REGIONAL)]
    gates = [gate for gate in gates if re.search(options.only, gate)]
    print(f"without a mutant: all {len(bench.runs)} runs and the gate report pass; {len(gates)} gates", flush=True)

    # MUTANTS
    def folder(gate, kind):
        return os.path.join(options.run, re.sub(r"[^\w]+", "_", gate).strip("_") + "_" + kind)

    def one(gate):
        try:
            closed, closed_bad = closed_mutant(bench, gate, folder(gate, "closed"))
            bench_text, report_text, open_bad = open_mutant(bench, gate, folder(gate, "open"))
        except MutantError as error:
            return gate, f"not made: {error}", "-", "-", True, True
        print(f"{gate}: closed {closed}; open {bench_text}, gate report {report_text}", flush=True)
        return gate, closed, bench_text, report_text, closed_bad, open_bad

    with ThreadPoolExecutor(max_workers=options.jobs) as pool:
        results = list(pool.map(one, gates))

    # SUMMARY
    lines = [f"{'gate':56} {'closed: caught by':30} {'open: bench':16} open: gate report"]
    for gate, closed, bench_text, report_text, _, _ in results:
        lines.append(f"{gate:56} {closed:30} {bench_text:16} {report_text}")
    closed_survivors = [row[0] for row in results if row[4]]
    open_survivors = [row[0] for row in results if row[5]]
    lines += ["",
              f"{len(results)} gates: {len(results) - len(closed_survivors)} held closed caught by the bench, "
              f"{len(results) - len(open_survivors)} held open passing the bench and failing the gate report "
              f"for that gate alone",
              f"closed survivors: {', '.join(closed_survivors) or 'none'}",
              f"open survivors: {', '.join(open_survivors) or 'none'}"]
    verdict = "PASS" if results and not closed_survivors and not open_survivors else "FAIL"
    lines.append(f"gate mutants: {verdict}")
    text = "\n".join(lines) + "\n"
    open(os.path.join(options.run, "summary.txt"), "w").write(text)
    print(text, end="")
    sys.exit(0 if verdict == "PASS" else 1)


if __name__ == "__main__":
    main()

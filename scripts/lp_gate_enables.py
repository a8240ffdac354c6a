#!/usr/bin/env python3
import re
import sys

GATE = re.compile(r"\bfex_clock_gate\s+(\w+)\s*\(")
ALWAYS = re.compile(r"\balways\s*@\s*\(\s*posedge\s+(\w+)(\[\w+\])?\s*\)")
MACRO_PIN = re.compile(r"\.clk([01])\s*\(\s*(\w+)\s*\)")


def strip_comments(text):
    return re.sub(r"//[^\n]*", "", text)


def matching(text, start, opening="(", closing=")"):
    depth = 0
    for index in range(start, len(text)):
        if text[index] == opening:
            depth += 1
        elif text[index] == closing:
            depth -= 1
            if depth == 0:
                return index
    raise ValueError("unbalanced")


def connection(statement, pin):
    match = re.search(r"\." + pin + r"\s*\(", statement)
    if not match:
        return None
    end = matching(statement, match.end() - 1)
    return " ".join(statement[match.end():end].split())


def block_end(text, start):
    # The statement that starts at start: a begin-end block, an if with its branches, or one line.
    words = re.compile(r"\b(begin|end|case|endcase)\b")
    if text.startswith("begin", start):
        depth = 0
        for match in words.finditer(text, start):
            depth += 1 if match.group(1) in ("begin", "case") else -1
            if depth == 0:
                return match.end()
    return text.index(";", start) + 1


# Splits "if (C) BODY" at the start of a statement into C and what follows the body.
def split_if(text, start):
    match = re.compile(r"\s*if\s*\(").match(text, start)
    if not match:
        return None, start
    close = matching(text, match.end() - 1)
    condition = " ".join(text[match.end():close].split())
    body = re.compile(r"\s*").match(text, close + 1).end()
    return condition, block_end(text, body)


def template(clock_index, expression):
    # The clock's index in the enable stands for any index, so that row_clk[3] with row_load[3]
    # matches row_clk[row] with row_load[row].
    if not clock_index:
        return expression
    index = clock_index.strip("[]")
    return re.sub(r"\[" + re.escape(index) + r"\]", "[#]", expression)


def check_file(path, problems):
    text = strip_comments(open(path).read())
    gates = {}
    for match in GATE.finditer(text):
        statement = text[match.end() - 1:matching(text, match.end() - 1) + 1]
        enable = connection(statement, "enable")
        clock = connection(statement, "gated_clk")
        base = re.match(r"(\w+)(\[\w+\])?$", clock)
        gates.setdefault(base.group(1), set()).add(template(base.group(2), enable))
        gates[(match.group(1), base.group(1))] = enable

    checked = 0
    for net, enables in [(key, value) for key, value in gates.items() if isinstance(key, str)]:
        uses = 0

        # REGISTERS
        for always in ALWAYS.finditer(text):
            if always.group(1) != net:
                continue
            uses += 1
            start = re.compile(r"\s*").match(text, always.end()).end()
            inner = start
            end = block_end(text, start)
            if text.startswith("begin", start):
                inner = re.compile(r"begin\s*").match(text, start).end()
                end = end - len("end")
            condition, after = split_if(text, inner)
            rest = text[after:end].strip()
            if condition is None or template(always.group(2), condition) not in enables:
                problems.append(f"{path}: registers on {net}{always.group(2) or ''} load on "
                                f"'{condition}', the gate opens on {sorted(enables)}")
            elif rest:
                problems.append(f"{path}: registers on {net} do more than their if: '{rest[:60]}'")
            else:
                checked += 1

        # SRAM PORTS
        for pin in MACRO_PIN.finditer(text):
            if pin.group(2) != net:
                continue
            uses += 1
            select = re.search(r"\.csb" + pin.group(1) + r"\s*\(\s*(\w+)\s*\)", text).group(1)
            driver = re.search(r"\b" + select + r"\s*=\s*([^;]+);", text).group(1)
            if not any(re.fullmatch(r"!\(\s*" + re.escape(enable) + r"\s*&&\s*!scan_en\s*\)", driver.strip())
                       for enable in enables):
                problems.append(f"{path}: SRAM port {pin.group(1)} on {net} is selected by '{driver.strip()}'")
            else:
                checked += 1

        others = len(re.findall(r"\b" + net + r"\b", text)) - uses
        declared = len(re.findall(r"\bwire\b[^;]*\b" + net + r"\b", text))
        declared += len(re.findall(r"\bassign\s+" + net + r"\s*=\s*\w+_clk\s*;", text))
        gated = sum(1 for key in gates if isinstance(key, tuple) and key[1] == net)
        if others != declared + gated:
            problems.append(f"{path}: {net} has {others - declared - gated} uses besides clocks")
        if uses == 0:
            problems.append(f"{path}: {net} clocks nothing")
    return checked


def main():
    if len(sys.argv) < 2:
        sys.exit("usage: lp_gate_enables.py RTL_FILE...")
    problems = []
    total = 0
    for path in sys.argv[1:]:
        count = check_file(path, problems)
        if count:
            print(f"{path}: {count} gated register blocks and SRAM ports load on their gate's enable")
        total += count
    for problem in problems:
        print(problem)
    if problems or total == 0:
        print("gate enables: FAIL")
        sys.exit(1)
    print(f"gate enables: pass, {total} blocks and ports")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
import json
import sys


def main():
    if len(sys.argv) < 3 or sys.argv[1] not in ("runs", "files", "period"):
        sys.exit("usage: bench_runs.py runs DESIGN_JSON [FIRST_RUN] | files DESIGN_JSON SOURCES | period DESIGN_JSON")
    what, design = sys.argv[1], json.load(open(sys.argv[2]))

    # RUNS
    # In the description's order, the run named first (if given) ahead of the rest.
    if what == "runs":
        runs = design["bench"]["plusargs"]
        first = sys.argv[3] if len(sys.argv) > 3 else ""
        lines = sorted(runs, key=lambda run: run != first)

    # FILES
    # Relative to the source folder, since the bench runs inside a copy of it.
    elif what == "files":
        prefix = "" if sys.argv[3].rstrip("/") in ("", ".") else sys.argv[3].rstrip("/") + "/"
        lines = []
        for path in design["files"] + design["bench"]["files"]:
            if not path.startswith(prefix):
                sys.exit(f"{path} is not under {prefix}")
            lines.append(path[len(prefix):])

    else:
        lines = [str(design["clocks"][0]["period_ns"])]

    if not lines:
        sys.exit(f"no {what} in {sys.argv[2]}")
    print("\n".join(lines))


if __name__ == "__main__":
    main()

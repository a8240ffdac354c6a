#!/usr/bin/env bash
# Runs the testbench on a copy of the patched sources, first as it is and then with each mutant
# applied, until one run fails. Exits 1 if the clean copy fails a run or any mutant survives.
# SIMULATE holds the simulator's command line without files, top or run arguments.
# Usage: run_mutants.sh SOURCES DESIGN_JSON RUN_FOLDER PATCH...
set -u
sources=$1
design=$2
out=$3
shift 3
: "${SIMULATE:?SIMULATE is not set}"

# RUNS AND FILES
# Runs come in the order of the design description, the run named first_run (if given) first.
mapfile -t runs < <(scripts/bench_runs.py runs "$design" "${FIRST_RUN:-}")
mapfile -t files < <(scripts/bench_runs.py files "$design" "$sources")
period=$(scripts/bench_runs.py period "$design")
if [ ${#runs[@]} -eq 0 ] || [ ${#files[@]} -eq 0 ] || [ -z "$period" ]; then
    echo "no runs, files or period in $design"
    exit 1
fi

# Prints the first run that fails, or nothing when every run passes.
first_failure() {
    local copy=$1
    local index=0
    for run in "${runs[@]}"; do
        index=$((index + 1))
        (cd "$copy" && $SIMULATE "${files[@]}" --top conon_fex_tb $run +period_ns=$period) \
            > "$copy/run$index.log" 2>&1
        if ! grep -q "^BENCH PASS" "$copy/run$index.log" || grep -q "^BENCH FAIL" "$copy/run$index.log"; then
            echo "$run"
            return
        fi
    done
}

rm -rf "$out"
mkdir -p "$out"

# CLEAN COPY
cp -r "$sources" "$out/clean"
failed=$(first_failure "$out/clean")
if [ -n "$failed" ]; then
    echo "without a mutant, run '$failed' fails: see $out/clean"
    exit 1
fi
echo "without a mutant: all ${#runs[@]} runs pass"

# MUTANTS
survivors=0
for patch in "$@"; do
    name=$(basename "$patch" .patch)
    copy="$out/$name"
    cp -r "$sources" "$copy"
    if ! patch -s -p1 -d "$copy" < "$patch"; then
        echo "$name: does not apply"
        survivors=$((survivors + 1))
        continue
    fi
    failed=$(first_failure "$copy")
    if [ -n "$failed" ]; then
        echo "$name: caught by '$failed'"
    else
        echo "$name: survived"
        survivors=$((survivors + 1))
    fi
done
echo "$# mutants, $survivors survived"
exit $((survivors > 0))

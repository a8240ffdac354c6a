#!/usr/bin/env bash
# Usage: bench_periods.sh SOURCES DESIGN_JSON RUN_FOLDER PCLK_PERIOD
set -u
sources=$1
design=$2
out=$3
fast_period=$4
: "${SIMULATE:?SIMULATE is not set}"

# RUNS AND FILES
mapfile -t runs < <(python3 -c "import json,sys; print('\n'.join(json.load(open(sys.argv[1]))['bench']['plusargs']))" "$design")
mapfile -t files < <(python3 - "$design" "$sources" <<'PY'
import json, sys
design = json.load(open(sys.argv[1]))
prefix = sys.argv[2].rstrip("/") + "/"
for path in design["files"] + design["bench"]["files"]:
    if not path.startswith(prefix):
        sys.exit(f"{path} is not under {prefix}")
    print(path[len(prefix):])
PY
)
if [ ${#runs[@]} -eq 0 ] || [ ${#files[@]} -eq 0 ]; then
    echo "bench_periods: no runs or no files in $design"
    exit 1
fi
period=$(python3 -c "import json,sys; print(json.load(open(sys.argv[1]))['clocks'][0]['period_ns'])" "$design")

# COPIES
# The second copy runs pclk at the given period, the only line that differs.
rm -rf "$out"
mkdir -p "$out"
cp -r "$sources" "$out/locked"
cp -r "$sources" "$out/fast"
scripts/bench_copy.sh "$sources/tb/conon_fex_tb.sv" "$out/fast/tb/conon_fex_tb.sv" "$fast_period" || exit 1

# RUNS
# Both copies run side by side, each run in turn.
run_copy() {
    local copy=$1
    local index=0
    for run in "${runs[@]}"; do
        index=$((index + 1))
        (cd "$out/$copy" && $SIMULATE "${files[@]}" --top conon_fex_tb $run +period_ns=$period) \
            > "$out/$copy/run$index.log" 2>&1
    done
}
run_copy locked &
run_copy fast &
wait

# RESULTS
status=0
printf "%-32s %-12s %-12s %-12s %-12s\n" run "11.764 ns" "" "$fast_period ns" ""
printf "%-32s %-12s %-12s %-12s %-12s\n" "" latency interval latency interval
index=0
for run in "${runs[@]}"; do
    index=$((index + 1))
    line=$(printf "%-32s" "$run")
    for copy in locked fast; do
        log=$out/$copy/run$index.log
        if ! grep -q "^BENCH PASS" "$log" || grep -q "^BENCH FAIL" "$log"; then
            line="$line $(printf "%-25s" FAIL)"
            status=1
            continue
        fi
        latency=$(sed -n 's/^FIGURE window_latency_cycles //p' "$log" | tail -n 1)
        interval=$(sed -n 's/^FIGURE accept_interval_cycles //p' "$log" | tail -n 1)
        line="$line $(printf "%-12s %-12s" "${latency:--}" "${interval:--}")"
    done
    echo "$line"
done
if [ $status -ne 0 ]; then
    echo "bench-periods: FAIL, see $out/*/run*.log"
    exit 1
fi
echo "bench-periods: pass, all ${#runs[@]} runs at both periods"

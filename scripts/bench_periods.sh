#!/usr/bin/env bash
# Usage: bench_periods.sh SOURCES DESIGN_JSON RUN_FOLDER PCLK_PERIOD...
set -u
sources=$1
design=$2
out=$3
shift 3
periods=("$@")
: "${SIMULATE:?SIMULATE is not set}"

# RUNS AND FILES
# A pclk period that the description's runs give is dropped, since each column sets its own.
mapfile -t runs < <(scripts/bench_runs.py runs "$design" | sed -E 's/ *\+pclk_period_ns=[^ ]*//g')
mapfile -t files < <(scripts/bench_runs.py files "$design" "$sources")
period=$(scripts/bench_runs.py period "$design")
if [ ${#runs[@]} -eq 0 ] || [ ${#files[@]} -eq 0 ] || [ -z "$period" ] || [ ${#periods[@]} -eq 0 ]; then
    echo "bench-periods: no runs, files, sclk period or pclk period for $design"
    exit 1
fi

# RUNS
# Each pclk period runs in a copy of its own, side by side.
rm -rf "$out"
mkdir -p "$out"
run_period() {
    local pclk=$1
    local index=0
    local run
    cp -r "$sources" "$out/$pclk"
    for run in "${runs[@]}"; do
        index=$((index + 1))
        (cd "$out/$pclk" && $SIMULATE "${files[@]}" --top conon_fex_tb $run +pclk_period_ns=$pclk \
            +period_ns=$period) > "$out/$pclk/run$index.log" 2>&1
    done
}
for pclk in "${periods[@]}"; do
    run_period "$pclk" &
done
wait

# RESULTS
# A run counts only if its opening note gives the period asked for.
status=0
header=$(printf "%-40s" run)
columns=$(printf "%-40s" "")
for pclk in "${periods[@]}"; do
    header="$header $(printf "%-22s" "pclk $pclk ns")"
    columns="$columns $(printf "%-10s %-11s" latency interval)"
done
echo "$header"
echo "$columns"
index=0
for run in "${runs[@]}"; do
    index=$((index + 1))
    line=$(printf "%-40s" "$run")
    for pclk in "${periods[@]}"; do
        log=$out/$pclk/run$index.log
        applied=$(printf "pclk period %0.3f ns" "$pclk")
        if ! grep -q "^BENCH PASS" "$log" || grep -q "^BENCH FAIL" "$log" || ! grep -qF "$applied" "$log"; then
            line="$line $(printf "%-22s" FAIL)"
            status=1
            continue
        fi
        latency=$(sed -n 's/^FIGURE window_latency_cycles //p' "$log" | tail -n 1)
        interval=$(sed -n 's/^FIGURE accept_interval_cycles //p' "$log" | tail -n 1)
        line="$line $(printf "%-10s %-11s" "${latency:--}" "${interval:--}")"
    done
    echo "$line"
done
if [ $status -ne 0 ]; then
    echo "bench-periods: FAIL, see $out/*/run*.log"
    exit 1
fi
echo "bench-periods: pass, all ${#runs[@]} runs at pclk ${periods[*]} ns"

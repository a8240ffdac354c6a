#!/usr/bin/env bash
# Landing check: sign-off front end, flow to placement, equivalence,
# early sign-off, floorplan check, scan flush and four-state run, the
# ECO's patched sources through the sign-off front end with the release 1.1
# bench, and for the compact derivative and the 100 MHz grade their lock
# and design checks, flow to placement, equivalence, early sign-off and
# floorplan check. The grade also checks its generated constraints and runs
# the bench with pclk at 10 ns. Revision B gets the same, with its own check of the spare cells, and
# revision C the same again, with its gate report and the check of its gates' enables.
set -u
cd "$(dirname "$0")/.."
threads="${CI_THREADS:-8}"
passed=0
failed=0
failures=""

step() {
    local name="$1"
    shift
    echo "=== $name"
    if "$@"; then
        passed=$((passed + 1))
        echo "=== $name: pass"
    else
        failed=$((failed + 1))
        failures="$failures $name"
        echo "=== $name: FAIL"
    fi
}

# A run that ends without a verdict line, or with FAIL or ERROR, fails.
signoff_step() {
    local config="$1"
    local out="$2"
    shift 2
    signoff run "$config" "$@" -j "$threads" --out "$out" > "$out.log" 2>&1
    local status=$?
    grep -vE "^\s+pass" "$out.log" | tail -40
    [ $status -eq 0 ] && tail -1 "$out.log" | grep -qE "^SIGNOFF (PASS|OPEN|PARTIAL)"
}

mkdir -p build/ci

# SIGN-OFF FRONT END
step signoff-front signoff_step signoff/conon_fex.toml build/ci/front --only lock,design,bench,coverage,mutants

# FLOW TO PLACEMENT
step flow make -s NUM_CORES="$threads" ci-place
step equivalence make -s equivalence
step signoff-early signoff_step signoff/conon_fex.toml build/ci/early --early build/flow/results/3_place.def
step floorplan-check make -s check-floorplan
step scan-sim make -s scan-sim
step four-state make -s four-state

# ECO 1: THE PATCHED SOURCES
step eco-sources make -s eco-src
step eco-signoff-front signoff_step signoff/conon_fex-eco1.toml build/ci/eco1-front --only lock,design,bench

# COMPACT DERIVATIVE: THE RELEASE 1.1 SOURCES IN THE SMALLER OUTLINE
# The release 1.1 bench runs once, in the ECO's front end above.
step compact-signoff-front signoff_step signoff/conon_fex-compact.toml build/ci/compact-front --only lock,design
step compact-flow make -s NUM_CORES="$threads" compact-ci-place
step compact-equivalence make -s compact-equivalence
step compact-signoff-early signoff_step signoff/conon_fex-compact.toml build/ci/compact-early \
    --early build/compact/results/3_place.def
step compact-floorplan-check make -s compact-check-floorplan

# 100 MHZ GRADE: THE RELEASE 1.1 SOURCES WITH PCLK AT 10 NS IN THE RELEASE 1.0 OUTLINE
step fast-constraints make -s fast-sdc-check
step fast-signoff-front signoff_step signoff/conon_fex-fast.toml build/ci/fast-front --only lock,design,bench
step fast-flow make -s NUM_CORES="$threads" fast-ci-place
step fast-equivalence make -s fast-equivalence
step fast-signoff-early signoff_step signoff/conon_fex-fast.toml build/ci/fast-early \
    --early build/fast/results/3_place.def
step fast-floorplan-check make -s fast-check-floorplan

# REVISION B: RELEASE 1.0 WITH SPARE CELLS, AND ECO 1 IN METAL ALONE ON IT
# The metal-only ECO needs the routed revision B, so only its lock and design checks run here.
step spare-signoff-front signoff_step signoff/conon_fex-spare.toml build/ci/spare-front --only lock,design
step spare-flow make -s NUM_CORES="$threads" spare-ci-place
step spare-equivalence make -s spare-equivalence
step spare-signoff-early signoff_step signoff/conon_fex-spare.toml build/ci/spare-early \
    --early build/spare/results/3_place.def
step spare-floorplan-check make -s spare-check-floorplan
step spare-cells make -s spare-check-spares SPARES_DEF=build/spare/results/3_place.def
step spare-eco1-signoff-front signoff_step signoff/conon_fex-spare-eco1.toml build/ci/spare-eco1-front \
    --only lock,design

# REVISION C: THE RELEASE 1.1 FUNCTION WITH LOCAL CLOCK GATES, IN REVISION B'S FLOORPLAN
# The release 1.1 bench runs once, in the ECO's front end above; the gate report runs it on
# revision C's RTL with its gates counted.
step lp-signoff-front signoff_step signoff/conon_fex-lp.toml build/ci/lp-front --only lock,design
step lp-gate-report make -s lp-gate-report
step lp-gate-enables make -s lp-gate-enables
step lp-flow make -s NUM_CORES="$threads" lp-ci-place
step lp-equivalence make -s lp-equivalence
step lp-signoff-early signoff_step signoff/conon_fex-lp.toml build/ci/lp-early \
    --early build/lp/results/3_place.def
step lp-floorplan-check make -s lp-check-floorplan
step lp-spare-cells make -s lp-check-spares SPARES_DEF=build/lp/results/3_place.def

echo "$passed passed, $failed failed"
if [ "$failed" -ne 0 ]; then
    echo "failed:$failures"
    exit 1
fi

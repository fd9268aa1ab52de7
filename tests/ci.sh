#!/usr/bin/env bash
# Landing checks: model, bench, mutants and coverage, own checks, the partition through global placement, early sign-off, floorplan
set -u
cd "$(dirname "$0")/.."
mkdir -p build/ci
passed=0
failed=0
failures=()

step() {
    local name=$1
    shift
    local log=build/ci/$name.log
    local start=$SECONDS
    echo "== $name: $*"
    if "$@" >"$log" 2>&1; then
        passed=$((passed + 1))
        echo "   pass ($((SECONDS - start)) s)"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "   FAIL ($((SECONDS - start)) s), last lines of $log:"
        tail -n 25 "$log" | sed 's/^/   | /'
    fi
}

verdict() {
    local report=$1
    local want=$2
    grep -q "\"verdict\": *\"$want\"" "$report"
}

# MODEL AND CASES
step model python3 model/test_model.py
step cases bash -c 'python3 model/make_cases.py --out build/ci/cases &&
    for file in build/ci/cases/*.hex; do cmp "$file" "tests/cases/${file##*/}" || exit 1; done'

# BENCH AND MUTANTS
step bench_det_tile signoff run signoff/det_tile.toml -j 4 --only lock,design,bench,mutants,coverage --out build/ci/signoff_det_tile
step bench_mimo_detector signoff run signoff/mimo_detector.toml -j 4 --only lock,design,bench,mutants,coverage --out build/ci/signoff_mimo_detector

# OWN CHECKS ON THEIR BAD INPUTS, SCAN SHIFT AND FOUR-STATE SIMULATION
# The four-state run takes the elaborated form here: Icarus rejects the RTL
# as written (a listed miss), and make xcheck runs both forms.
step own_checks_bad make own-checks-bad
step scan_cases make scan-sim-case scan-sim-bad
step spine_rule make spine-rule-bad spine-rule-good
step xcheck make xcheck XCHECK_FORMS=elaborated

# PARTITION THROUGH GLOBAL PLACEMENT
placed=build/det_tile/results/3_3_place_gp.odb
step flow_det_tile make det_tile-ci
step early_det_tile signoff run signoff/det_tile.toml -j 4 --early $placed --out build/ci/early_det_tile
step floorplan_det_tile openroad -python -no_init -exit flow/check_floorplan.py --level partition \
    --settings flow/det_tile/config.mk --odb $placed
step floorplan_bad_inputs make check-floorplan-bad

# TOP ON ITS SYNTHESIZED NETLIST
step views_det_tile make det_tile-abstract DET_TILE_VIEW_ODB=$placed
step synth_mimo_detector make mimo_detector-synth
step early_mimo_detector signoff run signoff/mimo_detector.toml -j 4 --early build/mimo_detector/results/1_2_yosys.v \
    --out build/ci/early_mimo_detector

echo "ci: ${passed} passed, ${failed} failed"
if [ "$failed" -ne 0 ]; then
    echo "failed: ${failures[*]}"
    exit 1
fi

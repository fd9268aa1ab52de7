#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/.."
CI=build/ci
rm -rf "$CI"
mkdir -p "$CI"
begin=$SECONDS

# STEP WITH ITS LOG AND EXIT STATUS
step() {
    local name=$1
    shift
    local start=$SECONDS
    "$@" >"$CI/$name.log" 2>&1
    local status=$?
    echo "$status" >"$CI/$name.status"
    if [ "$status" -eq 0 ]; then
        echo "   pass $name ($((SECONDS - start)) s)"
    else
        echo "   FAIL $name ($((SECONDS - start)) s, exit status $status)"
    fi
    return "$status"
}

# A step whose input comes from a failed step cannot run, so it fails without starting.
after() {
    local needed=$1
    local name=$2
    if [ "$(cat "$CI/$needed.status" 2>/dev/null)" = 0 ]; then
        step "${@:2}"
        return
    fi
    echo "not run: $needed did not pass" >"$CI/$name.log"
    echo 1 >"$CI/$name.status"
    echo "   FAIL $name (not run, $needed did not pass)"
    return 1
}

# PARTITION THROUGH GLOBAL PLACEMENT, THEN THE TOP ON ITS SYNTHESIZED NETLIST
# The flow has a build folder of its own, so CI never overwrites build/det_tile or build/mimo_detector.
# Once it is through, the partition's early sign-off takes 4 of its threads, and the views, the top's
# synthesis and the top's early sign-off the other 4.
FLOW="$CI/flow"
placed="$FLOW/det_tile/results/3_3_place_gp.odb"

flow_lane() {
    step flow_det_tile make det_tile-ci BUILD="$FLOW" THREADS=8

    after flow_det_tile early_det_tile signoff run signoff/det_tile.toml -j 4 --early "$placed" \
        --out "$CI/early_det_tile" &

    after flow_det_tile floorplan_det_tile openroad -python -no_init -exit flow/check_floorplan.py \
        --level partition --settings flow/det_tile/config.mk --odb "$placed"
    after flow_det_tile views_det_tile make det_tile-abstract BUILD="$FLOW" THREADS=4 \
        DET_TILE_VIEW_ODB="$placed"
    after views_det_tile synth_mimo_detector make mimo_detector-synth BUILD="$FLOW" THREADS=4
    after synth_mimo_detector scan_links_mimo_detector python3 flow/check_scan_links.py \
        --netlist "$FLOW/mimo_detector/results/1_2_yosys.v"
    after synth_mimo_detector early_mimo_detector signoff run signoff/mimo_detector.toml -j 4 \
        -D tile_views="$FLOW/det_tile/views" -D top_results="$FLOW/mimo_detector/results" \
        --early "$FLOW/mimo_detector/results/1_2_yosys.v" --out "$CI/early_mimo_detector"
    wait
}

# SHORT CHECKS
# One thread throughout, and each make target in a build folder of its own.
short_lane() {
    step model env OMP_NUM_THREADS=1 OPENBLAS_NUM_THREADS=1 python3 model/test_model.py
    step cases env OMP_NUM_THREADS=1 OPENBLAS_NUM_THREADS=1 bash -c '
        python3 model/make_cases.py --out "$1" &&
        for file in "$1"/*.hex; do cmp "$file" "tests/cases/${file##*/}" || exit 1; done' cases "$CI/cases"

    step bench_det_tile signoff run signoff/det_tile.toml -j 1 --only lock,design,bench \
        --out "$CI/bench_det_tile"
    step bench_mimo_detector signoff run signoff/mimo_detector.toml -j 1 --only lock,design,bench \
        --out "$CI/bench_mimo_detector"

    step own_checks_bad make own-checks-bad BUILD="$CI/own_checks_bad"
    step scan_cases make scan-sim-case scan-sim-bad BUILD="$CI/scan_cases" SCAN_THREADS=1
    step spine_rule make spine-rule-bad spine-rule-good BUILD="$CI/spine_rule" SPINE_RULE_THREADS=1
    step xcheck make xcheck BUILD="$CI/xcheck"
    step floorplan_bad_inputs make check-floorplan-bad BUILD="$CI/floorplan_bad_inputs"
}

# MUTANT DRAWS AND COVERAGE
# The partition's draw ends about halfway through the flow, so coverage follows it on the same 2 threads.
partition_mutants_lane() {
    step mutants_det_tile signoff run signoff/det_tile.toml -j 2 --only mutants --out "$CI/mutants_det_tile"
    step coverage_det_tile signoff run signoff/det_tile.toml -j 2 --only coverage \
        --out "$CI/coverage_det_tile"
    step coverage_mimo_detector signoff run signoff/mimo_detector.toml -j 2 --only coverage \
        --out "$CI/coverage_mimo_detector"
}

# LANES
# The flow lane takes 8 threads, the top's mutant draw 4, the partition's draw and coverage 2 and the
# short checks 1, which is 15 in all. The top's draw is the longest check besides the flow, so it gets the
# larger share of the 6 threads for mutants.
STEPS=(flow_det_tile early_det_tile floorplan_det_tile views_det_tile synth_mimo_detector
    scan_links_mimo_detector early_mimo_detector
    mutants_mimo_detector
    mutants_det_tile coverage_det_tile coverage_mimo_detector
    model cases bench_det_tile bench_mimo_detector own_checks_bad scan_cases spine_rule xcheck
    floorplan_bad_inputs)

echo "ci: ${#STEPS[@]} steps in four lanes, logs in $CI"
flow_lane &
step mutants_mimo_detector signoff run signoff/mimo_detector.toml -j 4 --only mutants \
    --out "$CI/mutants_mimo_detector" &
partition_mutants_lane &
short_lane &
wait

# VERDICT
# A step without an exit status did not finish, and fails.
passed=0
failures=()
for name in "${STEPS[@]}"; do
    if [ "$(cat "$CI/$name.status" 2>/dev/null)" = 0 ]; then
        passed=$((passed + 1))
        continue
    fi
    failures+=("$name")
    echo
    if [ -e "$CI/$name.status" ]; then
        echo "FAIL $name, last lines of $CI/$name.log:"
        tail -n 25 "$CI/$name.log" | sed 's/^/   | /'
    else
        echo "FAIL $name: no exit status, the step did not finish"
    fi
done

echo
elapsed=$((SECONDS - begin))
echo "ci: ${passed} passed, ${#failures[@]} failed, $((elapsed / 60)) min $((elapsed % 60)) s"
if [ ${#failures[@]} -ne 0 ]; then
    echo "failed: ${failures[*]}"
    exit 1
fi

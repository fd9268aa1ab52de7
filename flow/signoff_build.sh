#!/usr/bin/env bash
# Sign-off build: both levels from their sources to GDS with their ECOs, the partition's views, the
# sign-off at both levels, flat timing, the hand-off views and the project's own checks (make signoff).
#
# Work that waits on nothing beside it runs beside it: the partition's sign-off and scan simulation
# beside the top's flow, and the top's checks beside the top's sign-off. The flows keep THREADS, so
# that they repeat the recorded runs; the sign-off runs beside a flow take 4. Each step writes
# $BUILD/signoff_build/NAME.log and NAME.status; a step whose input failed is not run and fails. The
# build fails at the end if any step failed.
set -u
BUILD=${BUILD:-build}
THREADS=${THREADS:-8}
OUT=$BUILD/signoff_build
rm -rf "$OUT"
mkdir -p "$OUT"
begin=$SECONDS

step() {
    local name=$1
    shift
    local start=$SECONDS
    echo "$(date -u +%H:%M:%S) start $name"
    "$@" >"$OUT/$name.log" 2>&1
    local status=$?
    echo "$status" >"$OUT/$name.status"
    echo "$name $((SECONDS - start))" >>"$OUT/times.txt"
    echo "$(date -u +%H:%M:%S) $([ "$status" -eq 0 ] && echo pass || echo FAIL) $name ($((SECONDS - start)) s)"
    return "$status"
}

# A step runs only if every step it needs passed.
after() {
    local needed=$1
    shift
    local name=$1
    for one in ${needed//,/ }; do
        if [ "$(cat "$OUT/$one.status" 2>/dev/null)" != 0 ]; then
            echo "not run: $one did not pass" >"$OUT/$name.log"
            echo 1 >"$OUT/$name.status"
            echo "$(date -u +%H:%M:%S) FAIL $name (not run, $one did not pass)"
            return 1
        fi
    done
    step "$@"
}

# PARTITION FLOW
previous=""
for target in det_tile-place det_tile-gds det_tile-eco det_tile-eco2 det_tile-eco-vt det_tile-views; do
    if [ -z "$previous" ]; then
        step "$target" make --no-print-directory "$target" THREADS="$THREADS"
    else
        after "$previous" "$target" make --no-print-directory "$target" THREADS="$THREADS"
    fi
    previous=$target
done

# TOP FLOW, BESIDE THE PARTITION'S SIGN-OFF AND SCAN SIMULATION
partition_lane() {
    after det_tile-eco-vt signoff_det_tile signoff run signoff/det_tile.toml -j 4
    after det_tile-eco-vt scan-sim-det_tile make --no-print-directory scan-sim-det_tile
}
top_flow_lane() {
    after det_tile-views mimo_detector-place make --no-print-directory mimo_detector-place THREADS="$THREADS"
    after mimo_detector-place mimo_detector-gds make --no-print-directory mimo_detector-gds THREADS="$THREADS"
    after mimo_detector-gds mimo_detector-eco make --no-print-directory mimo_detector-eco THREADS="$THREADS"
}
partition_lane &
top_flow_lane
wait

# TOP SIGN-OFF, BESIDE FLAT TIMING, HAND-OFF AND OWN CHECKS
checks_lane() {
    after mimo_detector-eco scan-sim-mimo_detector make --no-print-directory scan-sim-mimo_detector
    after mimo_detector-eco flat-timing make --no-print-directory flat-timing
    after mimo_detector-eco handoff make --no-print-directory handoff
    after handoff handoff-lef-check make --no-print-directory handoff-lef-check
    after mimo_detector-eco own-checks make --no-print-directory own-checks
}
checks_lane &
after mimo_detector-eco signoff_mimo_detector signoff run signoff/mimo_detector.toml -j "$THREADS"
wait

# VERDICT
# A step without an exit status did not finish, and fails.
STEPS=(det_tile-place det_tile-gds det_tile-eco det_tile-eco2 det_tile-eco-vt det_tile-views
    signoff_det_tile scan-sim-det_tile mimo_detector-place mimo_detector-gds mimo_detector-eco
    scan-sim-mimo_detector flat-timing handoff handoff-lef-check own-checks signoff_mimo_detector)
failed=()
for name in "${STEPS[@]}"; do
    [ "$(cat "$OUT/$name.status" 2>/dev/null)" = 0 ] || failed+=("$name")
done
echo "signoff build: ${#STEPS[@]} steps in $((SECONDS - begin)) s, logs in $OUT"
if [ ${#failed[@]} -ne 0 ]; then
    echo "signoff build: failed: ${failed[*]}"
    exit 1
fi
echo "signoff build: every step passed"

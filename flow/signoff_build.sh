#!/usr/bin/env bash
# Sign-off build: both levels from their sources to GDS with their ECOs, the partition's views, the
# sign-off at both levels, flat timing, the hand-off views and the project's own checks (make signoff).
#
# The partition runs alone to its routed GDS. Its ECO rounds then run beside the top's flow up to the
# top's GDS, which takes the views of the routed partition before the rounds; the top's ECO takes the
# final views, and its slew stage buffers any net that the round left over its slew limit. The
# partition's sign-off and scan simulation run beside the top's ECO, and the top's checks beside the
# top's sign-off. Each lane's thread count is fixed, so that its runs repeat, and lanes side by side
# stay within 15 cores and the memory (the partition's detailed route peaks near 33 GB, the top's near
# 10 GB at 4 threads). Each step writes $BUILD/signoff_build/NAME.log and NAME.status; a step whose
# input failed is not run and fails. The build fails at the end if any step failed. Both sign-offs
# record their figures in runs/signoff.csv. The sign-off refuses the release bars in a run that
# records, since a release compares its figures with the record: commit the record, then run 'signoff
# run --release' at both levels.
set -u
BUILD=${BUILD:-build}
SOLO_THREADS=${SOLO_THREADS:-12}
ECO_THREADS=${ECO_THREADS:-8}
TOP_EARLY_THREADS=${TOP_EARLY_THREADS:-4}
TOP_THREADS=${TOP_THREADS:-8}
SIGNOFF_TILE_CORES=${SIGNOFF_TILE_CORES:-4}
SIGNOFF_TOP_CORES=${SIGNOFF_TOP_CORES:-12}
SIGNOFF_ARGS=${SIGNOFF_ARGS:---record}
OUT=$BUILD/signoff_build
rm -rf "$OUT"
mkdir -p "$OUT"
begin=$SECONDS
echo "$(date -u +%H:%M:%S) signoff build at $(git rev-parse --short HEAD 2>/dev/null || echo unknown), build in $BUILD"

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

# PARTITION TO ITS ROUTED GDS
step det_tile-place make --no-print-directory det_tile-place THREADS="$SOLO_THREADS"
after det_tile-place det_tile-gds make --no-print-directory det_tile-gds THREADS="$SOLO_THREADS"

# PARTITION ECO ROUNDS, BESIDE THE TOP'S FLOW ON THE ROUTED PARTITION'S VIEWS
partition_lane() {
    local previous=det_tile-gds
    for target in det_tile-eco det_tile-eco2 det_tile-eco-vt det_tile-views; do
        after "$previous" "$target" make --no-print-directory "$target" THREADS="$ECO_THREADS"
        previous=$target
    done
}
top_early_lane() {
    local early=$BUILD/det_tile_early/views
    after det_tile-gds det_tile-views-early make --no-print-directory det_tile-views-early THREADS="$TOP_EARLY_THREADS"
    after det_tile-views-early mimo_detector-place make --no-print-directory mimo_detector-place \
        THREADS="$TOP_EARLY_THREADS" DET_TILE_VIEWS="$early"
    after mimo_detector-place mimo_detector-gds make --no-print-directory mimo_detector-gds \
        THREADS="$TOP_EARLY_THREADS" DET_TILE_VIEWS="$early"
}
partition_lane &
top_early_lane
wait

# TOP ECO ON THE FINAL VIEWS, BESIDE THE PARTITION'S SIGN-OFF AND SCAN SIMULATION
partition_checks_lane() {
    after det_tile-views det_tile-views-same make --no-print-directory det_tile-views-same
    after det_tile-views det_tile-clock-leaves make --no-print-directory det_tile-clock-leaves THREADS=2
    after det_tile-views signoff_det_tile signoff run signoff/det_tile.toml -j "$SIGNOFF_TILE_CORES" $SIGNOFF_ARGS
    after det_tile-views scan-sim-det_tile make --no-print-directory scan-sim-det_tile
}
partition_checks_lane &
after det_tile-views,mimo_detector-gds mimo_detector-eco make --no-print-directory mimo_detector-eco THREADS="$TOP_THREADS"
after mimo_detector-eco mimo_detector-eco-slew make --no-print-directory mimo_detector-eco-slew THREADS="$TOP_THREADS"
wait

# TOP SIGN-OFF, BESIDE FLAT TIMING, HAND-OFF AND OWN CHECKS
checks_lane() {
    after mimo_detector-eco-slew scan-sim-mimo_detector make --no-print-directory scan-sim-mimo_detector
    after mimo_detector-eco-slew flat-timing make --no-print-directory flat-timing
    after mimo_detector-eco-slew handoff make --no-print-directory handoff
    after handoff handoff-lef-check make --no-print-directory handoff-lef-check
    after handoff handoff-compare make --no-print-directory handoff-compare
    after mimo_detector-eco-slew own-checks make --no-print-directory own-checks
}
checks_lane &
after mimo_detector-eco-slew signoff_mimo_detector signoff run signoff/mimo_detector.toml -j "$SIGNOFF_TOP_CORES" $SIGNOFF_ARGS
wait

# VERDICT
# A step without an exit status did not finish, and fails.
STEPS=(det_tile-place det_tile-gds det_tile-eco det_tile-eco2 det_tile-eco-vt det_tile-views
    det_tile-views-early det_tile-views-same det_tile-clock-leaves signoff_det_tile scan-sim-det_tile
    mimo_detector-place mimo_detector-gds mimo_detector-eco mimo_detector-eco-slew
    scan-sim-mimo_detector flat-timing handoff handoff-lef-check handoff-compare own-checks signoff_mimo_detector)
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

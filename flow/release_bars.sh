#!/usr/bin/env bash
# Release bars at both levels on the build in $BUILD (make release).
#
# The partition's run empties build/signoff/det_tile, and the top's levels check reads that folder, so
# the top runs only once the partition's run has ended. Both compare their figures with the committed
# record, so the script stops if runs/signoff.csv or signoff/pending differs from the commit.
set -u
BUILD=${BUILD:-build}
TILE_CORES=${RELEASE_TILE_CORES:-8}
TOP_CORES=${RELEASE_TOP_CORES:-12}
OUT=$BUILD/release_bars
mkdir -p "$OUT"

# COMMITTED RECORD
for file in runs/signoff.csv signoff/pending; do
    if ! git ls-files --error-unmatch "$file" >/dev/null 2>&1; then
        echo "release bars: $file is not committed"
        exit 1
    fi
    if ! git diff --quiet HEAD -- "$file"; then
        echo "release bars: $file differs from the commit $(git rev-parse --short HEAD)"
        exit 1
    fi
done
echo "$(date -u +%H:%M:%S) release bars at $(git rev-parse --short HEAD)"

# PARTITION, THEN TOP
status=0
for level in det_tile mimo_detector; do
    cores=$TILE_CORES
    [ "$level" = mimo_detector ] && cores=$TOP_CORES
    start=$SECONDS
    signoff run "signoff/$level.toml" --release -j "$cores" >"$OUT/$level.log" 2>&1
    code=$?
    echo "$(date -u +%H:%M:%S) $level: $(tail -1 "$OUT/$level.log") (exit $code, $((SECONDS - start)) s)"
    [ "$code" -eq 0 ] && grep -q "^SIGNOFF PASS" "$OUT/$level.log" || status=1
done
exit $status

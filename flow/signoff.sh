#!/usr/bin/env bash
# Sign-off of both levels and the project's own checks
# Runs signoff on the tile and then on the top, and each of the project's own
# scripts, whatever the result of the others; the summary lists each part.
# With SIGNOFF_RECORD=1 both levels' figures are written to runs/signoff.csv
# (after a change that moves them), and the record check compares nothing.
# With SIGNOFF_RELEASE=1 both levels are judged at the release bars
# (signoff run --release), where nothing may stand open, so a clean run can
# be the release run without a second sign-off of each level.
# Parts that read different files run side by side: the two levels'
# sign-off (the top reads the tile's views, not the tile's sign-off), the
# scan and reset simulations beside them, and flat timing after both
# levels' sign-off, whose netlists and parasitics it reads. The top's run,
# whose drc deck takes most of its time, gets the larger share of cores.
set -uo pipefail
cd "$(dirname "$0")/.."
mkdir -p build/signoff
summary=build/signoff/summary.txt
results=build/signoff/parts
rm -rf "$results"
mkdir -p "$results"

# run one named part in the background, its result in a file of its own
part() {
  local name=$1
  local log=build/signoff/$2.log
  shift 2
  echo "signoff.sh: starting $name"
  (
    if "$@" > "$log" 2>&1; then
      printf '%-28s passed  (%s)\n' "$name" "$log"
    else
      printf '%-28s FAILED  (%s)\n' "$name" "$log"
    fi > "$results/$(basename "$log" .log)"
  ) &
}

# run signoff on one level and keep its verdict line
verdict() {
  local config=$1
  local name=$2
  local cores=$3
  local log=build/signoff/$name.log
  echo "signoff.sh: signoff run $config -j $cores${SIGNOFF_RECORD:+ --record}${SIGNOFF_RELEASE:+ --release}"
  signoff run "$config" -j "$cores" ${SIGNOFF_RECORD:+--record} ${SIGNOFF_RELEASE:+--release} > "$log" 2>&1
  local line
  line=$(tail -n 1 "$log")
  case $line in
    "SIGNOFF PASS"*|"SIGNOFF OPEN"*) printf '%-28s %s  (%s)\n' "signoff $name" "$line" "$log" ;;
    *) printf '%-28s FAILED: %s  (%s)\n' "signoff $name" "$line" "$log" ;;
  esac > "$results/signoff-$name"
}

part "tile slice sites" check-slices make tile-check-slices
part "top floorplan and scan" check-floorplan make dpd-check-final
part "tile scan shift" scan-shift-tile make scan-shift-tile
part "top scan shift" scan-shift-dpd make scan-shift-dpd
part "four-state reset" reset-x make reset-x
part "random-start reset" reset-random make reset-random
verdict signoff/tile.toml tile "${SIGNOFF_TILE_CORES:-4}" &
verdict signoff/dpd.toml dpd "${SIGNOFF_TOP_CORES:-10}" &
wait
part "flat timing" flat-timing make flat-timing
part "SLVT share" vt-share make vt-share
wait

cat "$results"/* | tee "$summary"
failed=$(grep -c -E "FAILED" "$summary")
echo "signoff.sh: $failed part(s) failed; summary in $summary"
test "$failed" -eq 0

#!/usr/bin/env bash
# Sign-off of both levels and the project's own checks
# Runs signoff on the tile and then on the top, and each of the project's own
# scripts, whatever the result of the others; the summary lists each part.
# With SIGNOFF_RECORD=1 both levels' figures are written to runs/signoff.csv
# (after a change that moves them), and the record check compares nothing.
# With SIGNOFF_RELEASE=1 both levels are judged at the release bars
# (signoff run --release), where nothing may stand open, so a clean run can
# be the release run without a second sign-off of each level.
# Two phases, "tile" and "top", or both in turn without an argument. make
# runs the tile's phase (its sign-off, slice sites, tile scan shift and the
# reset simulations) as soon as the tile's views exist, beside the top's
# routing, and the top's phase once the top's database and GDS exist: the
# top's sign-off reads the tile's views, not the tile's sign-off. The top's
# run, whose drc deck takes most of its time, then has 14 of the 15 cores;
# its scan shift (one core), floorplan check and final reports (one core
# each, for the first minutes) run beside it. Flat timing follows both
# levels' sign-off, whose netlists and parasitics it reads.
set -uo pipefail
cd "$(dirname "$0")/.."
mkdir -p build/signoff
summary=build/signoff/summary.txt
phase=${1:-both}
case $phase in
  tile|top|both) ;;
  *) echo "signoff.sh: unknown phase '$phase' (tile, top or none)" >&2; exit 2 ;;
esac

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

# the tile's phase: its sign-off and the checks that read only the tile or RTL
tile_phase() {
  results=build/signoff/parts-tile
  rm -rf "$results"
  mkdir -p "$results"
  part "tile slice sites" check-slices make tile-check-slices
  part "tile scan shift" scan-shift-tile make scan-shift-tile
  part "four-state reset" reset-x make reset-x
  part "random-start reset" reset-random make reset-random
  verdict signoff/tile.toml tile "${SIGNOFF_TILE_CORES:-6}" &
  wait
}

# the top's phase: its sign-off, then flat timing on both levels' sign-off
top_phase() {
  results=build/signoff/parts-top
  rm -rf "$results"
  mkdir -p "$results"
  part "top final reports" final-reports make dpd-final-reports
  part "top floorplan and scan" check-floorplan make dpd-check-final
  part "top scan shift" scan-shift-dpd make scan-shift-dpd
  verdict signoff/dpd.toml dpd "${SIGNOFF_TOP_CORES:-14}" &
  wait
  part "flat timing" flat-timing make flat-timing
  part "SLVT share" vt-share make vt-share
  wait
}

case $phase in
  tile) tile_phase; exit 0 ;;
  top) top_phase ;;
  both) tile_phase; top_phase ;;
esac

# the summary of both phases; a phase that has not run is a failed part
{
  for dir in build/signoff/parts-tile build/signoff/parts-top; do
    if compgen -G "$dir/*" > /dev/null; then
      cat "$dir"/*
    else
      printf '%-28s FAILED  (no results in %s)\n' "$(basename "$dir")" "$dir"
    fi
  done
} | tee "$summary"
failed=$(grep -c -E "FAILED" "$summary")
echo "signoff.sh: $failed part(s) failed; summary in $summary"
test "$failed" -eq 0

#!/usr/bin/env bash
# Feldkirch-DPD checks run on every landing
set -euo pipefail
cd "$(dirname "$0")/.."
mkdir -p build
results=build/ci-results
rm -rf "$results"
mkdir -p "$results"
started=$(date +%s)

# checks in the order of the summary
keys=(model tile-function dpd-function tile-flow tile-early dpd-synth dpd-early tile-floorplan dpd-floorplan)

# run one named check into its own log and record its result
# Checks run side by side, so each log is printed whole when its check ends.
check() {
  local key=$1 name=$2
  shift 2
  local log=build/ci-$key.log
  local begin=$(date +%s)
  local result=FAILED
  echo "ci: $name started, log $log"
  if "$@" > "$log" 2>&1; then
    result=passed
  fi
  local seconds=$(($(date +%s) - begin))
  printf '%s %s %s\n' "$result" "$seconds" "$name" > "$results/$key"
  {
    flock 9
    echo "ci: $name"
    cat "$log"
    echo "ci: $name $result in $seconds s"
  } 9> "$results.lock"
}

# sign-off's verdict must be PARTIAL with every selected check passed
signoff_partial() {
  signoff run "$@" 2>&1 | awk '{ print; last = $0 } END { exit last !~ /^SIGNOFF PARTIAL/ }'
}

# start the top's function checks beside the tile's flow
# The flow takes 8 threads and each sign-off 6, so at most 14 are busy at once.
check dpd-function "function checks of the top" signoff_partial \
  signoff/dpd.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci-dpd -j 6 &
top_function=$!
check tile-flow "tile flow through global placement" make tile-global-check THREADS=8

# check the tile's function and its placed database
(
  check tile-function "function checks of the tile" signoff_partial \
    signoff/tile.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci-tile -j 6
  check tile-early "early sign-off of the placed tile" signoff_partial \
    signoff/tile.toml --early build/tile/4_2_global.odb --out build/signoff/ci-tile-early -j 6
  check model "model and schedule" make model-check
) &
tile_lane=$!

# build the top's front end, one make at a time
# Two makes never run together, since after a failed stage both would
# rebuild the same databases. These steps are mostly single-threaded.
check tile-floorplan "floorplan and scan targets of the tile" make tile-check-floorplan TILE_THREADS=2
check dpd-synth "top synthesis and the tile's views" make dpd-synth tile-abstract TILE_VIEW_STAGE=4_place THREADS=2 TILE_THREADS=2
check dpd-floorplan "floorplan and grid targets of the top" make dpd-check-floorplan THREADS=2 &
flow_lane=$!

# check the top's netlist once its function checks are done
wait "$top_function" || true
check dpd-early "early sign-off of the top's netlist" signoff_partial \
  signoff/dpd.toml --early build/dpd/1_synth.v --out build/signoff/ci-dpd-early -j 6
wait "$tile_lane" "$flow_lane" || true

# count the results
# A check without a result did not finish, and one left out of the list
# could fail unseen, so both count as failed.
passed=0
failed=0
echo "ci: results"
for key in "${keys[@]}"; do
  if [ -s "$results/$key" ]; then
    read -r result seconds name < "$results/$key"
  else
    result=FAILED
    seconds=-
    name="$key (no result)"
  fi
  printf 'ci:   %-7s %5s s  %s\n' "$result" "$seconds" "$name"
  if [ "$result" = passed ]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
  fi
done
shopt -s nullglob
for file in "$results"/*; do
  if [[ " ${keys[*]} " != *" ${file##*/} "* ]]; then
    echo "ci:   FAILED, ${file##*/} is not in the list of checks"
    failed=$((failed + 1))
  fi
done
echo "ci: $(($(date +%s) - started)) s in all"
echo "$passed passed, $failed failed"
test "$failed" -eq 0

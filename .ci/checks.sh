#!/usr/bin/env bash
# Feldkirch-DPD checks run on every landing
set -euo pipefail
cd "$(dirname "$0")/.."
mkdir -p build
passed=0
failed=0

# run one named check and count it
check() {
  local name=$1
  shift
  echo "ci: $name"
  if "$@"; then
    echo "ci: $name passed"
    passed=$((passed + 1))
  else
    echo "ci: $name FAILED"
    failed=$((failed + 1))
  fi
}

# sign-off's verdict must be PARTIAL with every selected check passed
signoff_partial() {
  local log=$1
  shift
  signoff run "$@" 2>&1 | tee "$log"
  tail -n 1 "$log" | grep -q "^SIGNOFF PARTIAL"
}

check "model and schedule" make model-check
check "function checks of the tile" signoff_partial build/ci-tile-function.log \
  signoff/tile.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci-tile -j 6
check "function checks of the top" signoff_partial build/ci-dpd-function.log \
  signoff/dpd.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci-dpd -j 6
check "tile flow through global placement" make tile-global-check THREADS=8
check "early sign-off of the placed tile" signoff_partial build/ci-tile-early.log \
  signoff/tile.toml --early build/tile/4_2_global.odb --out build/signoff/ci-tile-early -j 6
check "top synthesis and the tile's views" make dpd-synth tile-abstract TILE_VIEW_STAGE=4_place
check "early sign-off of the top's netlist" signoff_partial build/ci-dpd-early.log \
  signoff/dpd.toml --early build/dpd/1_synth.v --out build/signoff/ci-dpd-early -j 6
check "floorplan and scan targets of the tile" make tile-check-floorplan

echo "$passed passed, $failed failed"
test "$failed" -eq 0

#!/bin/bash
# every landing: sign-off of the sources, release 1.4's base and the metal-only change with the top's ring corrections at full size, early sign-off, equivalence, the floorplan checks, the pin order table, the change's GDS comparison and the bad inputs
set -uo pipefail
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  echo "=== $name"
  local start=$SECONDS
  if "$@"; then
    passed=$((passed + 1))
    echo "--- $name: pass ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "--- $name: FAIL ($((SECONDS - start)) s)"
  fi
}

signoff_only() {
  local level=$1 groups=$2
  signoff run "signoff/$level.toml" --only "$groups" --out "build/ci-signoff/$level" | tail -25
  grep -q '"verdict": *"\(PARTIAL\|OPEN\|PASS\)"' "build/ci-signoff/$level/report.json"
}

early() {
  local level=$1
  make --no-print-directory early LEVEL="$level" | tail -25
}

step "lock" signoff lock
step "model unit tests" python3 -m pytest -q model
step "restart spacing bench" make --no-print-directory restart-spacing
step "restart spacing bench rejects a write inside the spacing" make --no-print-directory restart-spacing-bad
step "electrode sources: lock, design, bench, coverage, mutants" signoff_only electrode lock,design,bench,coverage,mutants
step "bpm_chip sources: lock, design, bench, coverage, mutants" signoff_only bpm_chip lock,design,bench,coverage,mutants
for level in electrode bpm_chip; do
  stage=$(sed -n "s/^$level *//p" scripts/ci_stages)
  check=$stage
  if [ "$stage" = final ]; then
    check=route
  fi
  step "$level flow to $stage" make --no-print-directory "$stage" LEVEL="$level"
  step "$level flow checks at $stage" make --no-print-directory flow-check LEVEL="$level" CI_STAGE="$check"
  step "$level early sign-off" early "$level"
  step "$level equivalence" make --no-print-directory equiv LEVEL="$level" CHECK_STAGE="$stage"
done
step "flow check rejects an endpoint that signoff/pending does not list" make --no-print-directory flow-check-bad LEVEL=bpm_chip CI_STAGE="$check"
step "electrode floorplan check" make --no-print-directory check-floorplan LEVEL=electrode
step "floorplan check rejects a bad floorplan" make --no-print-directory check-floorplan-bad LEVEL=electrode
step "bpm_chip floorplan check" make --no-print-directory check-floorplan LEVEL=bpm_chip
step "floorplan check rejects a bad top floorplan" make --no-print-directory check-floorplan-bad LEVEL=bpm_chip
step "pin order table and document match the final layout" make --no-print-directory pin-order-check LEVEL=bpm_chip
step "pin order check rejects two swapped pads" make --no-print-directory pin-order-check-bad LEVEL=bpm_chip
step "SPEF scaling rejects a bad SPEF" make --no-print-directory spef-scale-bad
step "power breakdown rejects a bad power table" make --no-print-directory power-breakdown-bad
step "patch table check rejects a net that reaches Metal4" make --no-print-directory eco-table-bad LEVEL=electrode
for level in electrode bpm_chip; do
  step "$level held-wire check rejects a moved and a raised net" make --no-print-directory eco-wires-bad LEVEL="$level"
  step "$level GDS against release 1.4's, layer by layer" make --no-print-directory gds-compare LEVEL="$level"
done
step "GDS comparison rejects a moved Activ fill shape" make --no-print-directory gds-compare-bad LEVEL=electrode
step "GDS comparison rejects a TopMetal2 square outside the ring corrections" make --no-print-directory gds-compare-areas-bad LEVEL=bpm_chip

for name in "${failures[@]}"; do
  echo "failed: $name"
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
